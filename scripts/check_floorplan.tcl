source flow/config.tcl

set odb_file $::env(CHECK_ODB)
set stage $::env(CHECK_STAGE)
set report_file $::env(CHECK_REPORT)
read_db $odb_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set report [open $report_file w]

proc result {ok text} {
  global failures report
  if {!$ok} {
    incr failures
  }
  set line [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  puts $report $line
  puts $line
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# flow settings
result [expr {abs($utilization - 0.52) < 1e-6}] "flow utilization setting $utilization (0.52)"
result [expr {abs($aspect_ratio - 1.5) < 1e-6}] "flow aspect ratio setting $aspect_ratio (1.5)"
result [expr {$channel >= 40.0}] "flow channel setting $channel um (at least 40)"
# The kit's n-well space (NW.b1, 1.8 um) holds between a macro's n-well, 0.23 um outside it, and
# a row's n-well, 0.16 um outside the row, with a halo of at least 2.4 um.
result [expr {$macro_halo >= 2.4}] "flow macro halo $macro_halo um (at least 2.4)"
result [expr {$route_layers eq "Metal2-Metal5"}] "flow routing layers $route_layers (Metal2-Metal5)"
result [expr {$scan_chains_core == 7 && $scan_chains_reg == 1}] "flow scan chains $scan_chains_core on clk_core, $scan_chains_reg on clk_reg (7 and 1)"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_width / $die_height}]
result [expr {abs($ratio - 1.5) < 0.01}] [format "die %.2f x %.2f um, aspect %.3f (3:2 within 1%%)" $die_width $die_height $ratio]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start_utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
  result [expr {abs($start_utilization - 0.52) < 0.01}] [format "starting utilization %.1f%% (52%% within 1 point)" [expr {100 * $start_utilization}]]
} else {
  puts $report [format "note utilization %.1f%% after placement repair (not held to 52%%)" [expr {100 * $start_utilization}]]
}

# macros
set expected_orientation [dict create]
foreach name $macro_column {
  dict set expected_orientation $name R90
}
foreach name [concat $macro_profile $macro_magnitude [list $macro_accumulated]] {
  dict set expected_orientation $name MX
}
dict set expected_orientation $macro_calibration R0
result [expr {[llength $macros] == 10}] "[llength $macros] macros (10)"

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result $inside "$name inside the core"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name placement fixed ([$inst getPlacementStatus])"
  if {[dict exists $expected_orientation $name]} {
    set want [dict get $expected_orientation $name]
    result [expr {[$inst getOrient] eq $want}] "$name orientation [$inst getOrient] ($want)"
  } else {
    result 0 "$name is not a macro of the floorplan"
  }
}

# The pins of every macro lie on one long edge. The channel in front of that edge, as deep as the
# flow's channel setting, must hold no other macro.
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {([tcl::mathop::+ {*}$xs]) / double([llength $xs])}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / double([llength $ys])}]
  set distances [dict create \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set side west
  dict for {name distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $name
    }
  }
  return $side
}

set depth [expr {round($channel * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  switch $side {
    north {set channel_box [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]}
    south {set channel_box [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]}
    east {set channel_box [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]}
    west {set channel_box [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]}
  }
  lassign $channel_box cx0 cy0 cx1 cy1
  set blocked {}
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < $cx1 && [$obox xMax] > $cx0 && [$obox yMin] < $cy1 && [$obox yMax] > $cy0} {
      lappend blocked [$other getName]
    }
  }
  set inside [expr {$cx0 >= [$core xMin] && $cy0 >= [$core yMin] && $cx1 <= [$core xMax] && $cy1 <= [$core yMax]}]
  result [expr {[llength $blocked] == 0 && $inside}] "[$inst getName] pins face $side, $channel um channel clear [join $blocked {, }]"
}

# macro spacing
# Abutted macros break the Metal1 space rule at their edges, so every pair stands a halo apart.
set halo [expr {round($macro_halo * $dbu)}]
set close {}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($dx, $dy) < $halo} {
      lappend close "[$first getName] and [$second getName] [format %.2f [microns [expr {max($dx, $dy)}]]] um"
    }
  }
}
result [expr {[llength $close] == 0}] "[llength $close] macro pairs closer than the $macro_halo um halo [join $close {, }]"

# The rest needs placed cells, pins, the grid and stitched chains.
if {$stage eq "floorplan"} {
  close $report
  if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
  }
  puts "floorplan check: all passed"
  exit 0
}

# keep-outs: standard cells stay out of the macros' halos
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$box xMax] > [$mbox xMin] - $halo && [$box yMin] < [$mbox yMax] + $halo && [$box yMax] > [$mbox yMin] - $halo} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] "$intruders standard cells inside a macro or its $macro_halo um halo"

# read-data registers
# Each macro's read data is registered next to the macro. A register is reached from an output pin
# directly or through buffers that repair added, and its distance counts from that pin.
set rdata_limit 60.0
proc rdata_registers {net depth} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found $load
    } elseif {$depth < 3 && [string match sg13g2_buf_* [$master getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[rdata_registers [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
foreach macro $macros {
  set farthest -1
  set pins 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr pins
    lassign [$iterm getAvgXY] found x y
    foreach load [rdata_registers [$iterm getNet] 0] {
      lassign [$load getAvgXY] found load_x load_y
      set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
    }
  }
  if {$pins && $farthest < 0} {
    result 0 "[$macro getName]: no read-data register found on its $pins output pins"
  } elseif {$pins} {
    result [expr {$farthest <= $rdata_limit * $dbu}] [format "%s: read-data register at most %.1f um from its pin (at most %.0f)" [$macro getName] [microns $farthest] $rdata_limit]
  }
}

# pin sides
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side west
  dict for {name distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $name
    }
  }
  return $side
}

set wanted_sides [list west $pins_west east $pins_east south [concat $pins_south_test $pins_south_clock]]
set misplaced {}
set unplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {side patterns} $wanted_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  incr counted
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  if {$want eq "" || [edge_of $bterm] ne $want} {
    lappend misplaced "$name:[edge_of $bterm]"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend misplaced "$name:$layer"
      }
    }
  }
}
result [expr {[llength $unplaced] == 0}] "$counted signal pins, unplaced: [join [lrange $unplaced 0 9] { }]"
result [expr {[llength $misplaced] == 0}] "signal pins on their edges and on Metal2 to Metal5 [join [lrange $misplaced 0 9] { }]"

# supply taps
foreach net_name {VDD VSS} offset [list 0.0 $ground_offset] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  set taps {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend taps [list [expr {0.5 * [microns [expr {[$box xMin] + [$box xMax]}]]}] [expr {0.5 * [microns [expr {[$box yMin] + [$box yMax]}]]}]]
        }
      }
    }
  }
  set matched 0
  foreach fraction $supply_taps {
    set x [expr {$fraction * $die_width + $offset}]
    foreach edge [list 0.0 $die_height] {
      foreach tap $taps {
        lassign $tap tx ty
        if {abs($tx - $x) < 5.0 && abs($ty - $edge) < $tap_depth + 5.0} {
          incr matched
          break
        }
      }
    }
  }
  result [expr {$matched == 10}] "$net_name: $matched of 10 TopMetal1 taps at 1/10, 3/10, 1/2, 7/10, 9/10 of the width, north and south"
}

# scan chains
set scan_report $build_dir/scan.txt
if {[file exists $scan_report]} {
  set chains {}
  set handle [open $scan_report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) (\S+)\s+(\d+) flops, ends on (\S+)} $line -> index clock count last]} {
      lappend chains [list $index $clock $count $last]
    } elseif {[string trim $line] ne ""} {
      result 0 "scan report line not understood: $line"
    }
  }
  close $handle
  result [expr {[llength $chains] == 8}] "[llength $chains] scan chains (8)"
  set core_counts {}
  foreach chain $chains {
    lassign $chain index clock count last
    set want [expr {$index < 7 ? "clk_core" : "clk_reg"}]
    result [expr {$clock eq $want}] "chain $index on $clock ($want)"
    result [expr {![string match $scan_sync_first_stage $last]}] "chain $index does not end on a synchronizer's first stage ($last)"
    if {$clock eq "clk_core"} {
      lappend core_counts $count
    }
  }
  if {[llength $core_counts] > 0} {
    set longest [tcl::mathfunc::max {*}$core_counts]
    set shortest [tcl::mathfunc::min {*}$core_counts]
    result [expr {$longest - $shortest <= 1}] "clk_core chains balanced: $shortest to $longest flops"
  }
} else {
  result 0 "scan report $scan_report missing"
}

# chains traced in the database
proc driver_master {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return port
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

proc tied {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm ne "NULL" && [driver_master [$iterm getNet]] in [list [lindex $::tie_low 0] [lindex $::tie_high 0]]}]
}

# A spare flop has its clock and scan enable tied low and belongs to no chain until an ECO takes it
# into the logic. Once either pin leaves its tie it counts as an ordinary flop and must be stitched.
set flops_total 0
set flops_on_chain 0
set plain_outside_tap {}
set tap_on_chain 0
set spares_set_aside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match *lgcp* [$master getName]]} {
    continue
  }
  if {[string match spare_*_flop_* [$inst getName]] && [tied $inst SCE] && [tied $inst CLK]} {
    incr spares_set_aside
    continue
  }
  set excluded [string match $scan_excluded [$inst getName]]
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL"} {
    if {!$excluded} {
      incr flops_total
      lappend plain_outside_tap [$inst getName]
    }
    continue
  }
  if {$excluded} {
    incr tap_on_chain
    continue
  }
  incr flops_total
  set driver [driver_master [$scd getNet]]
  if {$driver ne "" && ![string match *tie* $driver]} {
    incr flops_on_chain
  }
}
result [expr {$tap_on_chain == 0}] "$tap_on_chain TAP flops replaced by scan flops (0)"
result [expr {[llength $plain_outside_tap] == 0}] "[llength $plain_outside_tap] plain flops outside the TAP [join [lrange $plain_outside_tap 0 4] { }]"
result [expr {$flops_total > 0 && $flops_on_chain == $flops_total}] "$flops_on_chain of $flops_total flops outside the TAP on a chain, $spares_set_aside spare flops with SCE and CLK tied set aside"

# spare groups
# The flow settings give the make-up of a group, and this one stands in where they do not.
if {![info exists spare_group]} {
  set spare_group {
    {inv sg13g2_inv_1 2} {nand2 sg13g2_nand2_1 2} {nor2 sg13g2_nor2_1 2} {aoi21 sg13g2_a21oi_1 1}
    {oai21 sg13g2_o21ai_1 1} {mux2 sg13g2_mux2_1 1} {xor2 sg13g2_xor2_1 1} {buffer sg13g2_buf_2 1}
    {delay sg13g2_dlygate4sd3_1 1} {flop sg13g2_sdfrbpq_1 1}
  }
}
set spare_kinds {}
foreach {kind master count} [concat {*}$spare_group] {
  lappend spare_kinds $kind
}

set spares [dict create]
set spare_ties [dict create]
set groups 0
set misnamed {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
    continue
  }
  set groups [expr {max($groups, $group + 1)}]
  if {$kind eq "tie"} {
    dict set spare_ties $inst $group
  } elseif {$kind in $spare_kinds} {
    dict set spares $inst [list $group $kind]
  } else {
    lappend misnamed [$inst getName]
  }
}
result [expr {$groups > 0}] "$groups spare groups"
result [expr {[llength $misnamed] == 0}] "[llength $misnamed] spare cells of no known kind [join [lrange $misnamed 0 4] { }]"

# tie cells and their nets
set tie_nets [dict create]
set bad_ties {}
set most_loads 0
dict for {inst group} $spare_ties {
  set output [$inst findITerm [lindex $tie_low 1]]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  regexp {_(\d+)$} [$inst getName] -> index
  if {[[$inst getMaster] getName] ne [lindex $tie_low 0] || $net eq "NULL" || [$net getName] ne "spare_${group}_low_$index"} {
    lappend bad_ties [$inst getName]
    continue
  }
  dict set tie_nets $net $group
  set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  set most_loads [expr {max($most_loads, $loads)}]
}
result [expr {[llength $bad_ties] == 0}] "[dict size $spare_ties] spare tie cells, each a [lindex $tie_low 0] on its spare_<group>_low_<index> net [join [lrange $bad_ties 0 4] { }]"
result [expr {$most_loads <= 8}] "spare tie nets carry at most $most_loads loads (at most 8)"

# inputs on their own group's ties
# A spare with an input on a logic net has been taken into the design by an ECO. Its other inputs
# may stay on their ties, and it keeps its name. A spare flop on a clock net must be on a chain.
proc clock_net {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in {clk_core clk_reg tck}}]
    }
    set input ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
          set input [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          set input [$inst findITerm A]
        }
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set taken {}
set bad_inputs {}
set tied_inputs 0
set logic_inputs 0
set busy_outputs {}
set spare_flops 0
set clocked_flops 0
set unchained_flops {}
dict for {inst entry} $spares {
  lassign $entry group kind
  set on_logic 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      lappend bad_inputs "$pin open"
    } elseif {[dict exists $tie_nets $net]} {
      if {[dict get $tie_nets $net] == $group} {
        incr tied_inputs
      } else {
        lappend bad_inputs "$pin on [$net getName]"
      }
    } elseif {[driver_master $net] in [list "" [lindex $tie_low 0] [lindex $tie_high 0]]} {
      lappend bad_inputs "$pin on [$net getName], [expr {[driver_master $net] eq "" ? "undriven" : "a tie of the design"}]"
    } else {
      incr logic_inputs
      set on_logic 1
    }
  }
  if {$kind eq "flop"} {
    incr spare_flops
    if {[clock_net [[$inst findITerm CLK] getNet]]} {
      incr clocked_flops
      if {[tied $inst SCD]} {
        lappend unchained_flops [$inst getName]
      }
    }
  }
  if {$on_logic} {
    lappend taken [$inst getName]
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend busy_outputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $bad_inputs] == 0}] "$tied_inputs spare inputs on their group's tie nets, $logic_inputs on logic nets, [llength $bad_inputs] elsewhere [join [lrange $bad_inputs 0 4] {, }]"
puts $report "note [llength $taken] spares taken into the logic [join $taken { }]"
puts "note [llength $taken] spares taken into the logic [join $taken { }]"
result [expr {[llength $busy_outputs] == 0}] "[llength $busy_outputs] outputs of untaken spares drive a load or a scan chain [join [lrange $busy_outputs 0 4] { }]"
result [expr {[llength $unchained_flops] == 0}] "$clocked_flops of $spare_flops spare flops with CLK on a clock net, [llength $unchained_flops] of them on no scan chain [join [lrange $unchained_flops 0 4] { }]"

# count and spread of each kind
# Every row point must have a spare of each kind within the pitch, the bound from which the flow
# derives its group spacing. Rows are sampled every 5 um, so the largest distance can read up to
# 2.5 um short. Taken spares still count, so that an ECO database is held to its base layout.
set sample_step 5.0
if {![info exists spare_pitch]} {
  result 0 "flow settings give no spare_pitch"
  set spare_pitch 0.0
}
set row_points [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {0.5 * [microns [expr {[$box yMin] + [$box yMax]}]]}]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set xs {}
  for {set x $x0} {$x < $x1} {set x [expr {$x + $sample_step}]} {
    lappend xs $x
  }
  lappend xs $x1
  dict lappend row_points $y {*}$xs
}

proc farthest_point {places row_points} {
  set places [lsort -real -index 0 $places]
  set farthest 0.0
  dict for {y xs} $row_points {
    set left {}
    set best Inf
    foreach place $places {
      lassign $place px py
      set best [expr {min($best, abs($y - $py) - $px)}]
      lappend left $best
    }
    set right {}
    set best Inf
    foreach place [lreverse $places] {
      lassign $place px py
      set best [expr {min($best, abs($y - $py) + $px)}]
      lappend right $best
    }
    set right [lreverse $right]
    set count [llength $places]
    set index 0
    foreach x [lsort -real $xs] {
      while {$index < $count && [lindex $places $index 0] <= $x} {
        incr index
      }
      set distance Inf
      if {$index > 0} {
        set distance [expr {[lindex $left [expr {$index - 1}]] + $x}]
      }
      if {$index < $count} {
        set distance [expr {min($distance, [lindex $right $index] - $x)}]
      }
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  return $farthest
}

set line [format "%-6s %-20s %5s %8s %5s %13s" kind master count expected taken "farthest (um)"]
puts $report "     $line"
puts "     $line"
foreach {kind master count} [concat {*}$spare_group] {
  set found 0
  set places {}
  set wrong_master 0
  set per_group [dict create]
  dict for {inst spare} $spares {
    if {[lindex $spare 1] ne $kind} {
      continue
    }
    incr found
    dict incr per_group [lindex $spare 0]
    if {[[$inst getMaster] getName] ne $master} {
      incr wrong_master
    }
    set box [$inst getBBox]
    lappend places [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set short 0
  for {set group 0} {$group < $groups} {incr group} {
    if {![dict exists $per_group $group] || [dict get $per_group $group] != $count} {
      incr short
    }
  }
  set farthest [expr {[llength $places] ? [farthest_point $places $row_points] : Inf}]
  set taken_count [llength [lsearch -all -glob $taken spare_*_${kind}_*]]
  set ok [expr {$groups > 0 && $short == 0 && $wrong_master == 0 && $farthest <= $spare_pitch}]
  set text [format "%-6s %-20s %5d %8d %5d %13.1f" $kind $master $found [expr {$groups * $count}] $taken_count $farthest]
  if {$short} {
    append text ", short in $short of $groups groups"
  }
  if {$wrong_master} {
    append text ", $wrong_master of another master"
  }
  result $ok "$text (at most $spare_pitch)"
}

close $report
if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
