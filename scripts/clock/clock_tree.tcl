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
unset_timing_derate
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
proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

proc trace_tree {clock} {
  set name [get_name $clock]
  set block [ord::get_db_block]
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
  }
  set tree [get_property $clock sources]
  set sinks {}
  set seen {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach pin [get_pins -quiet -of_objects [get_nets [lindex $nets $index]] -filter "direction == input"] {
      if {$name ni [clock_names $pin]} {
        continue
      }
      lappend tree $pin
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
        if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} {
          continue
        }
        dict set seen [get_full_name $net] 1
        lappend tree $output
        lappend nets [get_full_name $net]
      }
    }
  }
  return [list $tree $sinks]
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

# latency of the clock at a pin in ns, early or late
proc latency {pin clock side} {
  set name [get_name $clock]
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator [active_edge $pin] $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> path_clock mark] || $path_clock ne $name} {
      continue
    }
    set edge_time [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set time [expr {1e9 * ([$path arrival] - $edge_time)}]
    if {$found eq ""} {
      set found $time
    } else {
      set found [tcl::mathfunc::$side $found $time]
    }
  }
  $paths finish
  return $found
}

# arrivals and slews by clock
set results [open $out_file.tmp w]
puts $results "session\t$mode\t$corner\t$parasitics"
set sink_list [open $out_file.sinks w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [trace_tree $clock] tree sinks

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

  set earliest ""
  set latest ""
  set earliest_late ""
  foreach sink $sinks {
    set early [latency $sink $clock min]
    set late [latency $sink $clock max]
    if {$early eq "" || $late eq ""} {
      fail "$name reaches [get_full_name $sink] but no arrival was found there"
    }
    puts $sink_list [format "%s\t%s\t%.4f\t%.4f" $name [get_full_name $sink] $early $late]
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $sink]]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $sink]]
    }
    if {$earliest_late eq "" || $late < $earliest_late} {
      set earliest_late $late
    }
  }
  if {$sinks eq ""} {
    set earliest {0 -}
    set latest {0 -}
    set earliest_late 0
  }
  puts $results [format "clock\t%s\t%d\t%d\t%.4f\t%.4f\t%s\t%s\t%.4f" $name [llength $sinks] [llength $tree] \
    [lindex $earliest 0] [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1] $earliest_late]

  if {![dict exists $slew_limits $name]} {
    continue
  }
  set worst {0 -}
  set over 0
  foreach pin $tree {
    dict for {transition limit} [dict get $slew_limits $name] {
      set slew [get_property $pin slew_max_$transition]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
      if {$slew > $limit} {
        incr over
        puts $results [format "slew_over\t%s\t%s\t%s\t%.4f\t%.4f" $name [get_full_name $pin] $transition $slew $limit]
      }
    }
  }
  puts $results [format "slew\t%s\t%d\t%.4f\t%s\t%s\t%d" $name [llength $tree] [lindex $worst 0] [lindex $worst 1] \
    [dict get $slew_limits $name] $over]
}

# clock pins that no clock reaches
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  if {[get_property $pin clocks] eq ""} {
    puts $results "unclocked\t[get_full_name $pin]"
  }
}
close $sink_list
close $results
file rename -force $out_file.tmp $out_file
puts "clock tree $mode $corner measured: $parasitics"
