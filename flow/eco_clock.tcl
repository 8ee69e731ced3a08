# clk_core delay cells above late sinks, and above early ones
# The tree is balanced on global routes, and the detailed route moves sinks by up to 0.17 ns from
# their global-route arrivals, its latest sinks most, since they sit behind the longest wires. Here
# the routed tree is read at the slow corner with the sign-off capacitance and without derates.
# Buffers above sinks later than eco_clock_latest go up a size, delay cells are taken out of the
# chains above them, and branches whose earliest sink comes before eco_clock_early_floor get delay
# cells at their top.
# The limits are met with the func constraints' 5% derates, under which a sink's late arrival is
# 1.05 times its late arrival here and its early one 0.95 times its early arrival here, which the
# Liberty's pin capacitance ranges put 0.04 to 0.10 ns under the late one. With the sinks between an
# early arrival of 2.51 ns and a late one of 2.79 ns, the insertion delay is 2.93 ns and the skew
# 0.55 ns less the 0.02 ns of pessimism at the pin's buffer. Release 1.1's routed tree read 2.437
# to 2.834 ns here, and 0.635 ns of skew on its final database.
source flow/clock_tree.tcl
set eco_clock_latest 2.79
set eco_clock_early_floor 2.51

# delay of an sg13g2_buf_1 at the slow corner for the pin capacitance that it drives, with a few
# fF of wire
proc delay_cell_delay {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set lib_pin [lindex [get_lib_pins -quiet */[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]] 0]
  set capacitance 0.016
  if {$lib_pin ne ""} {
    set capacitance [get_property $lib_pin capacitance]
  }
  expr {0.115 + 4.6 * ($capacitance + 0.002)}
}

unset_timing_derate
set clock_root_net [[[$block findInst u_gate_root.u_cell] findITerm CLK] getNet]
while {[net_driver $clock_root_net] ne "NULL" && [tree_output [[net_driver $clock_root_net] getInst]] ne "NULL"} {
  set clock_root_net [[tree_input [[net_driver $clock_root_net] getInst]] getNet]
}
lassign [sink_range $clock_root_net] clock_earliest clock_latest
puts "eco clock: clk_core sinks $clock_earliest $clock_latest ns before"

# Buffers of the trees that run alike at every load go down a size where they have room.
# The partial-load figure is partial over full load, and only power that does not follow the load
# lowers it. The gates of the correlator and of the capture unit run with the load (in 100% and 34%
# of cycles at full and partial load for the correlator on rel-1.2a, 14.3% and 6.1% for the capture
# unit). Every other part of the clk_core tree runs alike at both loads: the port's tree and the
# root gate's in every cycle, the FIR, magnitude, search, queue and memory trees at the step rate.
# On the ECO of trial e9 those trees' buffers drew 3.2 mW at both loads, as much at partial load as
# at full. A buffer in them goes one size down, to sg13g2_buf_2 at the smallest, where its loads
# stay under fixed_tree_slew at the slow corner with the sign-off capacitance and the latest sink
# below it stays eco_clock_latest less 0.03 ns or earlier. Leaves are taken first, then the buffers
# above them. The trees of the correlator and capture gates keep their sizes: there a smaller
# buffer saves full-load power but raises the partial-load figure.
# The step runs in the first round only. On trial p1 a second round took 59 buffers down again,
# 43 of them a second size, and undid five of the first round's late-branch upsizings. The walk
# must reach both stops, since a renamed gate would otherwise let the step take its tree down.
set fixed_tree_slew 0.20
set fixed_tree_stops {u_gate_corr.u_cell u_gate_capture.u_cell}
# height of a tree cell: 0 where it drives sinks alone, else one more than the highest cell below it
set fixed_tree_height [dict create]
proc fixed_tree_walk {net} {
  global fixed_tree_height fixed_tree_stops fixed_tree_reached
  set height -1
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[$inst getName] in $fixed_tree_stops} {
      dict set fixed_tree_reached [$inst getName] 1
    }
    set output [tree_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[$inst getName] in $fixed_tree_stops} {
      set below 99
    } else {
      set below [fixed_tree_walk [$output getNet]]
      if {[[$inst getMaster] getName] in {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
        dict lappend fixed_tree_height $below $inst
      }
    }
    set height [expr {max($height, $below + 1)}]
  }
  return [expr {max($height, 0)}]
}
set downsized 0
set fixed_tree_count 0
set saved_sizes [dict create]
if {$eco_input ni {routed eco}} {
  error "eco clock: ECO input $eco_input is neither routed nor eco"
}
if {$eco_input eq "routed"} {
  foreach stop $fixed_tree_stops {
    if {[$block findInst $stop] eq "NULL"} {
      error "eco clock: stop $stop is not in the design"
    }
  }
  set fixed_tree_reached [dict create]
  fixed_tree_walk $clock_root_net
  foreach stop $fixed_tree_stops {
    if {![dict exists $fixed_tree_reached $stop]} {
      error "eco clock: the walk of the clk_core tree did not reach $stop"
    }
  }
  puts "eco clock: walk of the clk_core tree reached [join $fixed_tree_stops {, }]"
  # Each height is taken in one batch, timed once, and a buffer whose loads or latest sink break the
  # bounds goes back to its size.
  foreach height [lsort -integer [dict keys $fixed_tree_height]] {
    set trial {}
    foreach inst [dict get $fixed_tree_height $height] {
      incr fixed_tree_count
      set net [[tree_output $inst] getNet]
      if {[lindex [sink_range $net] 1] > $eco_clock_latest - 0.06} {
        continue
      }
      set master [$inst getMaster]
      set index [lsearch -exact $clock_buffer_sizes [$master getName]]
      $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffer_sizes [expr {$index - 1}]]]
      lappend trial [list $inst $master]
    }
    set arrivals [dict create]
    foreach entry $trial {
      lassign $entry inst master
      set net [[tree_output $inst] getNet]
      if {[load_slew $net] > $fixed_tree_slew || [lindex [sink_range $net] 1] > $eco_clock_latest - 0.03} {
        $inst swapMaster $master
      } else {
        incr downsized
        dict incr saved_sizes [$master getName]
      }
    }
    set arrivals [dict create]
  }
} else {
  puts "eco clock: buffers of the trees that run alike at every load keep their sizes after the first round"
}
lassign [sink_range $clock_root_net] clock_earliest clock_latest
puts "eco clock: $downsized of $fixed_tree_count buffers of the trees that run alike at every load one size down ($saved_sizes), sinks $clock_earliest $clock_latest ns"

# Late branches that carry no delay cells to take out are made faster: every buffer between a sink
# later than eco_clock_latest and its clock gate goes up one size where a buffer of sg13g2_buf_4 or
# larger drives it, and drivers over the slew bound after that go up too. On release 1.1's routed tree the
# latest sinks (MBIST signature registers and the search unit's scale register, at 2.83 ns) sat on
# branches that the balancing had left without delay cells.
set late_buffers [dict create]
set pending [list $clock_root_net]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [net_loads $net] {
    set output [tree_output [$iterm getInst]]
    if {$output ne "NULL"} {
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
      continue
    }
    if {![is_sink $iterm] || [arrival $iterm] <= $eco_clock_latest} {
      continue
    }
    set pin $iterm
    while {1} {
      set driver [net_driver [$pin getNet]]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[tree_output $inst] eq "NULL" || [string match sg13g2_slgcp* $master]} {
        break
      }
      set feeder [net_driver [[tree_input $inst] getNet]]
      if {$master in {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} && $feeder ne "NULL"
          && [[[$feeder getInst] getMaster] getName] in {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
        dict set late_buffers [$inst getName] $inst
      }
      set pin [tree_input $inst]
    }
  }
}
dict for {name inst} $late_buffers {
  set index [lsearch -exact $clock_buffer_sizes [[$inst getMaster] getName]]
  $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffer_sizes [expr {$index + 1}]]]
}
puts "eco clock: [clock_slew_repair 0.24 2 {}] clock drivers upsized for slew after that"
set arrivals [dict create]
lassign [sink_range $clock_root_net] clock_earliest clock_latest
puts "eco clock: [dict size $late_buffers] buffers above late sinks one size up, sinks $clock_earliest $clock_latest ns"

# Early arrivals at the slow corner come from a session of their own, on this database with the
# buffers above as they are now and its extraction at that corner.
write_db $build_dir/eco_clock_input.odb
exec env EARLY_ODB=eco_clock_input EARLY_SPEF=$build_dir/eco_slow.spef EARLY_OUT=$build_dir/eco_clock_early.tsv \
  openroad -no_init -exit flow/eco_clock_early.tcl >@stdout 2>@1
set early_arrivals [dict create]
set channel [open $build_dir/eco_clock_early.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name early late
  dict set early_arrivals $name $early
}
close $channel
proc early_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set name [get_full_name [get_pins $name]]
  if {![dict exists $::early_arrivals $name]} {
    error "eco clock: no early arrival for $name"
  }
  dict get $::early_arrivals $name
}

# earliest early and latest late arrival of the sinks below a net
proc early_range {net} {
  set lo 1e9
  set hi -1e9
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [net_loads $net] {
      set output [tree_output [$iterm getInst]]
      if {$output ne "NULL"} {
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[is_sink $iterm]} {
        set lo [expr {min($lo, [early_arrival $iterm])}]
        set hi [expr {max($hi, [arrival $iterm])}]
      }
    }
  }
  return [list $lo $hi]
}

# Chains are taken from the top. A chain's removal moves every sink below it, and chains further
# down read their sinks earlier by the same amount.
set shift [dict create]
set removal {}
set merged {}
foreach entry [lsort -real -index 0 [lmap chain [delay_chains clkdly_*] {list [arrival [tree_input [lindex $chain 0]]] $chain}]] {
  set chain [lindex $entry 1]
  set below [[tree_output [lindex $chain end]] getNet]
  set moved 0.0
  if {[dict exists $shift [$below getName]]} {
    set moved [dict get $shift [$below getName]]
  }
  lassign [sink_range $below] lo hi
  set excess [expr {$hi - $moved - $eco_clock_latest}]
  set budget [expr {[lindex [early_range $below] 0] - $moved - $eco_clock_early_floor}]
  if {$excess <= 0 || $budget <= 0} {
    continue
  }
  set cells [lsort -real -index 0 [lmap inst $chain {list [expr {[arrival [tree_output $inst]] - [arrival [tree_input $inst]]}] $inst}]]
  set taken {}
  set removed 0.0
  foreach cell $cells {
    if {[lindex $cell 0] >= $excess && [lindex $cell 0] <= $budget} {
      set taken [list [lindex $cell 1]]
      set removed [lindex $cell 0]
      break
    }
  }
  if {![llength $taken]} {
    foreach cell [lreverse $cells] {
      lassign $cell delay inst
      if {$removed + $delay <= $budget} {
        lappend taken $inst
        set removed [expr {$removed + $delay}]
      }
      if {$removed >= $excess} {
        break
      }
    }
  }
  # Without its last cell a chain's loads join the net above it, which stays within Liberty's
  # fanout of 8.
  if {[llength $taken] == [llength $chain]} {
    set above [llength [net_loads [[tree_input [lindex $chain 0]] getNet]]]
    if {$above - 1 + [llength [net_loads $below]] > 8} {
      set kept [lindex [lsort -real -index 0 [lmap inst $taken {list [expr {[arrival [tree_output $inst]] - [arrival [tree_input $inst]]}] $inst}]] 0]
      set taken [lsearch -all -inline -not -exact $taken [lindex $kept 1]]
      set removed [expr {$removed - [lindex $kept 0]}]
    }
  }
  if {![llength $taken]} {
    continue
  }
  puts [format "eco clock: %s sinks %.3f %.3f ns, %d of %d delay cells out, %.3f ns" \
    [[lindex $chain 0] getName] [expr {$lo - $moved}] [expr {$hi - $moved}] [llength $taken] [llength $chain] $removed]
  foreach name [dict keys [tree_nets $below]] {
    set earlier $removed
    if {[dict exists $shift $name]} {
      set earlier [expr {$earlier + [dict get $shift $name]}]
    }
    dict set shift $name $earlier
  }
  lappend removal {*}$taken
}

# Early branches get sg13g2_buf_1 cells at the highest pin whose earliest sink, by its early
# arrival, comes before eco_clock_early_floor, as many as their latest sink leaves room for under
# eco_clock_latest. A cell takes about 0.125 ns in a chain and 0.19 ns in front of an
# sg13g2_buf_16 at the slow corner. Clock gates are padded below, and early sinks that share a net
# with later ones are counted.
# Names continue from an earlier round's cells.
set padded 0
set pad_name 1
set early_left 0
proc eco_pad {net offset} {
  global shift eco_clock_early_floor eco_clock_latest padded early_left
  set moved 0.0
  if {[dict exists $shift [$net getName]]} {
    set moved [dict get $shift [$net getName]]
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set output [tree_output $inst]
    if {$output eq "NULL"} {
      if {[is_sink $iterm] && [early_arrival $iterm] - $moved + $offset < $eco_clock_early_floor} {
        incr early_left
      }
      continue
    }
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set below_moved 0.0
    if {[dict exists $shift [[$output getNet] getName]]} {
      set below_moved [dict get $shift [[$output getNet] getName]]
    }
    lassign [early_range [$output getNet]] lo hi
    if {$hi < -1e8} {
      continue
    }
    set lo [expr {$lo - $below_moved + $offset}]
    set hi [expr {$hi - $below_moved + $offset}]
    if {$lo >= $eco_clock_early_floor} {
      continue
    }
    set count 0
    set added 0.0
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      set last [delay_cell_delay $iterm]
      while {$lo + $added < $eco_clock_early_floor} {
        set step [expr {$count == 0 ? $last : 0.125}]
        if {$hi + $added + $step > $eco_clock_latest - 0.02} {
          break
        }
        set added [expr {$added + $step}]
        incr count
      }
    }
    if {$count > 0} {
      lassign [centre [list $iterm]] x y
      set input_net $net
      for {set index 0} {$index < $count} {incr index} {
        incr padded
        while {[[ord::get_db_block] findInst "eco_clkdly_$::pad_name"] ne "NULL"} {
          incr ::pad_name
        }
        set cell [new_buffer "eco_clkdly_$::pad_name" sg13g2_buf_1 $input_net $x $y]
        set input_net [[$cell findITerm X] getNet]
      }
      move_loads [list $iterm] $input_net
      if {$lo + $added >= $eco_clock_early_floor} {
        continue
      }
    }
    eco_pad [$output getNet] [expr {$offset + $added}]
  }
}
eco_pad $clock_root_net 0.0
puts "eco clock: $padded delay cells added above early branches, $early_left early sinks left on nets with later ones"

# A removed cell's loads join its input net, whose wire is routed again.
foreach inst $removal {
  set input_net [[tree_input $inst] getNet]
  remove_buffer $inst
  dict set merged [$input_net getName] $input_net
}
dict for {name net} $merged {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco clock: [llength $removal] delay cells taken out, [dict size $merged] clock nets routed again"

set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
