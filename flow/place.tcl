source flow/load.tcl
source flow/scan.tcl
source flow/pins.tcl
load_design grid

set block [ord::get_db_block]
set_dont_use $resizer_dont_use
set_estimate_rc
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ports
buffer_ports -inputs -outputs

# global placement without pins, then chains and pins by location
global_placement -skip_io -density $place_density -pad_left $cell_padding -pad_right $cell_padding
stitch_scan_chains
place_block_pins false

# global placement
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding -routability_driven
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# read-data registers beside their macros
# Each register that a macro's output pin drives is put at that pin, outside the macro's halo, and
# legalization below finds its site. On the make signoff of 1d150a3 the REF read-data registers
# stood up to 324 um from their pins, and REF A's A_DOUT[4] drove 75.6 fF against the macro's
# 64 fF at the slow corner. Global placement is not asked to hold them to a region, because with
# one region per macro the routability-driven placement diverged (GPL-0307).
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set step [expr {$halo + round($row_height * $dbu)}]
set rdata_banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - [$box xMax]) < $dbu} {
      set x [expr {$x + $step}]
    } elseif {abs($x - [$box xMin]) < $dbu} {
      set x [expr {$x - $step - 15 * $dbu}]
    } elseif {abs($y - [$box yMax]) < $dbu} {
      set y [expr {$y + $step}]
    } elseif {abs($y - [$box yMin]) < $dbu} {
      set y [expr {$y - $step - round($row_height * $dbu)}]
    } else {
      error "place: output pin [[$iterm getMTerm] getName] of [$inst getName] is not on a face of its macro"
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[$load isInputSignal] && [[$register getMaster] isSequential]} {
        $register setLocation $x $y
        incr count
      }
    }
  }
  if {$count} {
    lappend rdata_banks $inst
    puts "place: [$inst getName], $count read-data registers at its pins"
  }
}

# macro input drivers
# Every macro input that logic drives gets a buffer of its own at the macro's pin, and the net from
# the buffer to the pin is kept from repair, which then leaves the buffer's size alone too. The
# enables, which close the search loop's setup at ACC's B_MEN, get sg13g2_buf_4: sg13g2_buf_2 took
# 0.17 ns there on the trial of 939ce40. Hold delay for the macros' input hold (up to 0.85 ns at the fast
# corner) then goes in front of the buffer, and no delay cell drives a macro pin: on the make
# signoff of 1d150a3 the ECO's hold cells drove REF A's A_DIN[5] at 0.647 ns against 0.595 ns.
set macro_drivers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK* [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[[$other getInst] getMaster] getName]
      }
    }
    if {$driver eq "" || $driver in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
      continue
    }
    dict lappend pins [$net getName] $iterm
  }
  # Liberty limits every net to a fanout of 8, so a net that reaches more pins of one macro (a bit
  # mask, say) gets a buffer for each 8 pins along the face.
  dict for {name iterms} $pins {
    set iterms [lsort -integer -index 1 [lmap iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      list $iterm [expr {$x + $y}]
    }]]
    for {set first 0} {$first < [llength $iterms]} {incr first 8} {
      set group [lmap entry [lrange $iterms $first [expr {$first + 7}]] {lindex $entry 0}]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set step [expr {$halo + 2 * $dbu}]
      if {abs($x - [$box xMax]) < $dbu} {
        set x [expr {$x + $step}]
      } elseif {abs($x - [$box xMin]) < $dbu} {
        set x [expr {$x - $step - 5 * $dbu}]
      } elseif {abs($y - [$box yMax]) < $dbu} {
        set y [expr {$y + $step}]
      } else {
        set y [expr {$y - $step - round($row_height * $dbu)}]
      }
      set buffer_name "macro_in_[incr macro_drivers]"
      set size [expr {[string match *EN* [[[lindex $group 0] getMTerm] getName]] ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size] $buffer_name]
      set output [odb::dbNet_create $block "${buffer_name}_net"]
      [$buffer findITerm A] connect [$block findNet $name]
      [$buffer findITerm X] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $output setDoNotTouch 1
    }
  }
}
puts "place: $macro_drivers macro input drivers"

# electrical repair
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# spares, after the tie repair so that their own tie cells keep their loads
source flow/spares.tcl
estimate_parasitics -placement
repair_design_all

# legal placement
detailed_placement

# setup repair
# Fanout repair builds trees of small buffers on the correlator's broadcast operands, so the
# worst paths are sized up here, at the slow corner with its derates.
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# largest distance from a macro's output pin to its read-data register
set record [open $build_dir/rdata.txt w]
foreach inst $rdata_banks {
  set farthest 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lassign [$load getAvgXY] found load_x load_y
        set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
      }
    }
  }
  puts $record [format "%-32s %7.1f um" [$inst getName] [expr {double($farthest) / $dbu}]]
}
close $record
puts [exec cat $build_dir/rdata.txt]

write_db $build_dir/placed.odb

# timing at the slow corner
estimate_parasitics -placement

set report $build_dir/placed_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# congestion estimate
global_route -congestion_report_file $build_dir/placed_congestion.rpt -allow_congestion

save_image -resolution 1.5 $build_dir/placed.png
save_image -resolution 1.5 -display_option {{Heat Maps/Routing Congestion} true} $build_dir/placed_congestion.png
