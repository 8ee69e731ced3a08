source flow/config.tcl

set odb_file $::env(CLOCK_ODB)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set spef_file $::env(CLOCK_SPEF)
set out_file $::env(CLOCK_OUT)
set_thread_count $::env(CLOCK_THREADS)

proc fail {message} {
  puts "CLOCK FAIL: $message"
  exit 1
}

# views of the corner
# The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs' -55 C view.
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $corner_views $corner] stdcell_view sram_view
set libs [list $stdcell_dir/lib/$stdcell_view.lib]
foreach macro $sram_macros {
  lappend libs $sram_dir/lib/${macro}_$sram_view.lib
}
set sdc flow/constraints/$mode.sdc
foreach file [concat [list $odb_file $sdc] $libs $spef_file] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

read_db $odb_file
foreach lib $libs {
  read_liberty $lib
}

# A clock-path slew limit only exists inside the timer once read. Each set_max_transition on a
# clock in the SDC is recorded on its way in, unless it is for data paths alone.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set values [lsearch -all -inline -not -regexp $args {^-}]
  if {[llength $values] == 2 && !("-data_path" in $args && "-clock_path" ni $args)} {
    lassign $values limit objects
    sta::parse_clk_cell_port_args $objects clocks cells ports
    set transitions {rise fall}
    if {"-rise" in $args && "-fall" ni $args} {
      set transitions rise
    } elseif {"-fall" in $args && "-rise" ni $args} {
      set transitions fall
    }
    foreach clock $clocks {
      foreach transition $transitions {
        dict set ::slew_limits [get_name $clock] $transition $limit
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
if {[catch {read_sdc $sdc} message]} {
  fail "$mode constraints do not load: $message"
}
set_propagated_clock [all_clocks]

# parasitics
set annotation_file $out_file.annotation
if {$spef_file ne ""} {
  if {[catch {read_spef $spef_file} message]} {
    fail "$spef_file not read: $message"
  }
  set parasitics "SPEF $spef_file"
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set parasitics "placement estimates, no SPEF given"
}
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set unannotated {}
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unknown driver $name in $annotation_file"
  }
  dict set unannotated [get_full_name $pin] 1
}
close $channel
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Clock pins whose instance passes the clock on (gates, buffers, muxes) are tree pins, the rest sinks.
# Each pin's parent is the pin that drives it, and the source ports hang from an empty root. The
# polarity is 1 where the pin's edge is the opposite of the port's (the TAP's inverter, the builder's
# dummy loads).
proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

proc trace_tree {clock} {
  set name [get_name $clock]
  set block [ord::get_db_block]
  set tree {}
  set nets {}
  set drivers {}
  set parents {}
  set polarity {}
  foreach source [get_property $clock sources] {
    lappend tree $source
    dict set parents [get_full_name $source] ""
    dict set polarity [get_full_name $source] 0
    lappend nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
    lappend drivers [get_full_name $source]
  }
  set sinks {}
  set seen {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set driver [lindex $drivers $index]
    foreach pin [get_pins -quiet -of_objects [get_nets [lindex $nets $index]] -filter "direction == input"] {
      if {$name ni [clock_names $pin]} {
        continue
      }
      lappend tree $pin
      dict set parents [get_full_name $pin] $driver
      dict set polarity [get_full_name $pin] [dict get $polarity $driver]
      set outputs {}
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {$name in [clock_names $output]} {
          lappend outputs $output
        }
      }
      if {$outputs eq "" && [get_property $pin is_clock]} {
        lappend sinks $pin
      }
      foreach output $outputs {
        set net [get_nets -quiet -of_objects $output]
        if {$net in {"" NULL}} {
          continue
        }
        if {[dict exists $seen [get_full_name $net]]} {
          fail "$name reaches [get_full_name $net] twice, so the tree has no single common path"
        }
        dict set seen [get_full_name $net] 1
        set flip 0
        foreach edge [get_timing_edges -from $pin -to $output] {
          switch -- [$edge sense] {
            positive_unate {}
            negative_unate { set flip 1 }
            default { fail "$name passes [get_full_name $pin] to [get_full_name $output] by a [$edge sense] arc" }
          }
        }
        lappend tree $output
        dict set parents [get_full_name $output] [get_full_name $pin]
        dict set polarity [get_full_name $output] [expr {[dict get $polarity [get_full_name $pin]] ^ $flip}]
        lappend nets [get_full_name $net]
        lappend drivers [get_full_name $output]
      }
    }
  }
  return [list $tree $sinks $parents $polarity]
}

# The edge that clocks a sink is the one its checks and clock-to-output arcs start from.
proc active_edge {pin} {
  global active_edges
  set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  if {![info exists active_edges($key)]} {
    set active_edges($key) rise
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {setup hold "Reg Clk to Q" "Latch En to Q"}} {
        set active_edges($key) [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
    $edges finish
  }
  return $active_edges($key)
}

# latency in ns of one edge of the clock at a pin, early or late
proc latency {pin clock edge port_edge side} {
  set name [get_name $clock]
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> path_clock mark] || $path_clock ne $name} {
      continue
    }
    if {($mark eq "^") != ($port_edge eq "rise")} {
      continue
    }
    set time [expr {1e9 * ([$path arrival] - [$clock time $port_edge])}]
    if {$found eq ""} {
      set found $time
    } else {
      set found [tcl::mathfunc::$side $found $time]
    }
  }
  $paths finish
  return $found
}

# trees and the pins they pass through
set results [open $out_file.tmp w]
puts $results "session\t$mode\t$corner\t$parasitics"
set trees {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set trees $name [trace_tree $clock]
  lassign [dict get $trees $name] tree sinks

  foreach pin $tree {
    if {[dict exists $unannotated [get_full_name $pin]]} {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
      if {$bterm ne "NULL"} {
        set net [get_nets -quiet [[$bterm getNet] getName]]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        fail "$name tree net [get_full_name $net] has no parasitics"
      }
    }
  }

  set kinds {}
  foreach pin $tree {
    if {[[ord::get_db_block] findBTerm [get_full_name $pin]] ne "NULL"} {
      dict incr kinds port
    } else {
      dict incr kinds [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
    }
  }
  dict for {kind count} $kinds {
    puts $results "pins\t$name\t$kind\t$count"
  }
}

# slew at every tree pin, against the clock-path limits where the constraints set them
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limits {}
  if {[dict exists $slew_limits $name]} {
    set limits [dict get $slew_limits $name]
  }
  set tree [lindex [dict get $trees $name] 0]
  set worst {0 - -}
  set over 0
  foreach pin $tree {
    set pin_over 0
    foreach transition {rise fall} {
      set slew [get_property $pin slew_max_$transition]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin] $transition]
      }
      if {[dict exists $limits $transition] && $slew > [dict get $limits $transition]} {
        set pin_over 1
        puts $results [format "slew_over\t%s\t%s\t%s\t%.4f\t%.4f" $name [get_full_name $pin] $transition $slew \
          [dict get $limits $transition]]
      }
    }
    incr over $pin_over
  }
  puts $results [format "slew\t%s\t%d\t%.4f\t%s\t%s\t%s\t%d" $name [llength $tree] {*}$worst \
    [expr {$limits eq "" ? "-" : $limits}] $over]
}

# insertion delay and skew, with the mode's derates and then without
# A pair's skew is the late arrival at one sink less the early arrival at the other, less the
# pessimism at the last pin that their paths share. As in the timer's pessimism removal, that is
# late less early arrival there, the smaller of the two where the sinks take opposite port edges.
# Every branching pin pairs the latest and earliest sinks of two different branches below it.
set opposite {rise fall fall rise}
set sink_list [open $out_file.sinks w]
foreach derates {ocv none} {
  if {$derates eq "none"} {
    unset_timing_derate
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
  }

  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [dict get $trees $name] tree sinks parents polarity

    set port_edges {}
    foreach sink $sinks {
      set edge [active_edge $sink]
      if {[dict get $polarity [get_full_name $sink]]} {
        set edge [dict get $opposite $edge]
      }
      dict set port_edges [get_full_name $sink] $edge
    }
    set used [lsort -unique [dict values $port_edges]]

    set arrivals {}
    foreach pin $tree {
      set full_name [get_full_name $pin]
      foreach port_edge $used {
        set edge [expr {[dict get $polarity $full_name] ? [dict get $opposite $port_edge] : $port_edge}]
        set early [latency $pin $clock $edge $port_edge min]
        set late [latency $pin $clock $edge $port_edge max]
        if {$early eq "" || $late eq ""} {
          fail "$name reaches [get_full_name $pin] but no arrival was found there"
        }
        dict set arrivals $full_name $port_edge [list $early $late]
      }
    }

    set earliest {0 -}
    set latest {0 -}
    set extremes {}
    dict for {pin port_edge} $port_edges {
      lassign [dict get $arrivals $pin $port_edge] early late
      puts $sink_list [format "%s\t%s\t%s\t%s\t%.4f\t%.4f" $name $derates $pin $port_edge $early $late]
      if {[lindex $earliest 1] eq "-" || $early < [lindex $earliest 0]} {
        set earliest [list $early $pin]
      }
      if {[lindex $latest 1] eq "-" || $late > [lindex $latest 0]} {
        set latest [list $late $pin]
      }
      dict set extremes $pin $port_edge [list $late $pin $early $pin]
    }

    set children {}
    dict for {pin parent} $parents {
      dict lappend children $parent $pin
    }
    set worst {0 - - -}
    foreach pin [lreverse [concat [list ""] [dict keys $parents]]] {
      if {![dict exists $children $pin]} {
        continue
      }
      set branches {}
      foreach child [dict get $children $pin] {
        if {[dict exists $extremes $child]} {
          lappend branches $child [dict get $extremes $child]
        }
      }
      foreach port_edge $used {
        set late_side {}
        set early_side {}
        dict for {child values} $branches {
          if {[dict exists $values $port_edge]} {
            lassign [dict get $values $port_edge] late late_pin early early_pin
            lappend late_side [list $late $late_pin $child]
            lappend early_side [list $early $early_pin $child]
          }
        }
        if {$late_side ne ""} {
          set late_best [lindex [lsort -real -decreasing -index 0 $late_side] 0]
          set early_best [lindex [lsort -real -increasing -index 0 $early_side] 0]
          dict set extremes $pin $port_edge [concat [lrange $late_best 0 1] [lrange $early_best 0 1]]
        }
        dict set late_sides $port_edge [lrange [lsort -real -decreasing -index 0 $late_side] 0 1]
        dict set early_sides $port_edge [lrange [lsort -real -increasing -index 0 $early_side] 0 1]
      }
      if {[dict size $branches] < 2} {
        continue
      }

      foreach late_edge $used {
        foreach early_edge $used {
          lassign [dict get $late_sides $late_edge] late_first late_second
          lassign [dict get $early_sides $early_edge] early_first early_second
          if {$late_first eq "" || $early_first eq ""} {
            continue
          }
          set pairs {}
          if {[lindex $late_first 2] ne [lindex $early_first 2]} {
            lappend pairs [list $late_first $early_first]
          } else {
            if {$early_second ne ""} {
              lappend pairs [list $late_first $early_second]
            }
            if {$late_second ne ""} {
              lappend pairs [list $late_second $early_first]
            }
          }
          set pessimism 0.0
          if {$pin ne ""} {
            lassign [dict get $arrivals $pin $late_edge] early late
            set pessimism [expr {$late - $early}]
            lassign [dict get $arrivals $pin $early_edge] early late
            set pessimism [expr {min($pessimism, $late - $early)}]
          }
          foreach pair $pairs {
            lassign $pair high low
            set skew [expr {[lindex $high 0] - [lindex $low 0] - $pessimism}]
            if {[lindex $worst 1] eq "-" || $skew > [lindex $worst 0]} {
              set worst [list $skew [lindex $high 1] [lindex $low 1] [expr {$pin eq "" ? "root" : $pin}]]
            }
          }
        }
      }
    }

    puts $results [format "clock\t%s\t%s\t%d\t%d\t%.4f\t%.4f\t%s\t%s\t%.4f\t%s\t%s\t%s" $name $derates \
      [llength $sinks] [llength $tree] [lindex $earliest 0] [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1] {*}$worst]
  }
}

# clock pins that no clock reaches
# Spare flops (spare_*_flop_*) stand off the clock with CLK on a tie cell until an ECO takes them,
# so their clock pins are counted apart rather than failed.
set spare_pins 0
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  if {[get_property $pin clocks] ne ""} {
    continue
  }
  if {[string match spare_*_flop_*/CLK [get_full_name $pin]]} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {$driver ne "" && [get_property [get_cells -of_objects $driver] ref_name] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
      incr spare_pins
      continue
    }
  }
  puts $results "unclocked\t[get_full_name $pin]"
}
puts $results "spare\t$spare_pins"
close $sink_list
close $results
file rename -force $out_file.tmp $out_file
puts "clock tree $mode $corner measured: $parasitics"
