source flow/config.tcl
source flow/corners.tcl

# The views' sessions run side by side under make, so each takes one thread.
set_thread_count 1

# the typical corner times the nominal extraction
dict set corner_libs typ [list $stdcell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  {*}[lmap macro $sram_macros {string cat $sram_dir/lib/ ${macro}_typ_1p20V_25C.lib}]]
set spef_files [dict create slow final_slow.spef typ final.spef fast final_fast.spef]

# One corner a session: with several loaded, the fast view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
# VIEW_LIBERTY=1: this session writes the timing model and no arrivals
set liberty_session [expr {[info exists ::env(VIEW_LIBERTY)] && $::env(VIEW_LIBERTY) eq "1"}]
set ::clock_tree_built 1
read_db $build_dir/final.odb
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
if {$liberty_session} {
  # write_timing_model counts an input's driving cell into every arc from that input, so a top
  # that times its own drivers would count them twice: the clock port's buffer alone made each
  # clock-to-output arc later and so each hold check at the top easier. The model is written from
  # the mode's constraints without their driving cells, each input at the slew that its cell gave
  # it; the hand-off constraints keep the cells.
  set sdc_file $build_dir/views/sessions/${mode}_${corner}_model.sdc
  set lines {}
  foreach file [list flow/constraints/$mode.sdc flow/constraints/interfaces.sdc] {
    set channel [open $file]
    dict set sdc_text $file [split [read $channel] \n]
    close $channel
  }
  set dropped 0
  foreach line [dict get $sdc_text flow/constraints/$mode.sdc] {
    if {$line eq "source flow/constraints/interfaces.sdc"} {
      foreach inner [dict get $sdc_text flow/constraints/interfaces.sdc] {
        if {[string match "set_driving_cell *" $inner]} {
          incr dropped
        } else {
          lappend lines $inner
        }
      }
    } else {
      lappend lines $line
    }
  }
  if {$dropped == 0} {
    error "no set_driving_cell in the $mode constraints to leave out of the model"
  }
  set channel [open $sdc_file w]
  puts $channel [join $lines \n]
  close $channel
  read_sdc $sdc_file
  # The inputs keep the slews that their driving cells gave, so that only the cells' delays leave
  # the arcs (see the mode's session of this corner).
  set slew_file $build_dir/views/sessions/${mode}_$corner.slews
  set channel [open $slew_file]
  set slew_lines [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $slew_lines] != [llength [all_inputs]]} {
    error "$slew_file has [llength $slew_lines] lines for [llength [all_inputs]] inputs"
  }
  foreach line $slew_lines {
    lassign $line port max_rise max_fall min_rise min_fall
    set_input_transition -max -rise $max_rise [get_ports $port]
    set_input_transition -max -fall $max_fall [get_ports $port]
    set_input_transition -min -rise $min_rise [get_ports $port]
    set_input_transition -min -fall $min_fall [get_ports $port]
  }
} else {
  read_sdc flow/constraints/$mode.sdc
}
set_propagated_clock [all_clocks]
read_spef $build_dir/[dict get $spef_files $corner]

# Port budgets count from the mean clock arrival at the registers. The mode's constraints refer
# them to the register nearest that mean, at its early or late arrival as the check takes it,
# and the hand-off constraints write those arrivals as numbers.
if {!$liberty_session} {
  set channel [open $build_dir/views/sessions/${mode}_$corner.arrival w]
  foreach clock {clk_core clk_reg tck} {
    set pin [lindex [at_mean_arrival $clock] end]
    set vertex [lindex [$pin vertices] 0]
    set arrival [list [mean_clock_arrival $clock]]
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
          lappend arrival [sta::time_sta_ui $time]
        }
      }
    }
    if {[llength $arrival] != 3} {
      error "$clock: no single early and late arrival at [get_full_name $pin]"
    }
    puts $channel [list $clock [get_full_name $pin] {*}[lmap time $arrival {format %.3f $time}]]
  }
  close $channel

  # Each input's slew under its driving cell, for the model, which is written without the cells.
  set channel [open $build_dir/views/sessions/${mode}_$corner.slews w]
  foreach port [lsort [lmap input [all_inputs] {get_full_name $input}]] {
    set slews [lmap key {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      get_property [get_ports $port] $key
    }]
    puts $channel [list $port {*}[lmap slew $slews {format %.4f $slew}]]
  }
  close $channel
  exit
}

# timing model
set liberty $build_dir/views/rtt_engine_$corner.lib
write_timing_model -library_name rtt_engine_$corner $liberty

# The model lists the supplies as signal inputs. They become supply pins at the corner's voltage,
# so that no tool takes them for unconstrained inputs.
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$liberty has no nominal voltage"
}
set text [regsub {(\n *nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}"
  if {![regsub $pattern $text "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]} {
    error "$liberty has no pin $supply"
  }
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
