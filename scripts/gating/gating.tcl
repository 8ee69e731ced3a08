set netlist $::env(NETLIST)
set report_file $::env(REPORT)
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set target_pct 95.0

if {![file exists $netlist]} {
  puts "GATING FAIL: no netlist at $netlist"
  exit 1
}

# design
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
} {
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $netlist
link_design rtt_engine
read_sdc flow/constraints/func.sdc

# Walks back from a flop's clock pin through buffers and inverters to the first other driver.
proc clock_driver {pin} {
  global clock_gate_cells
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return "unconnected"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port ne ""} {
        return "port [get_full_name $port]"
      }
      return "undriven [get_full_name $net]"
    }
    set cell [get_cells -of_objects $driver]
    set cell_type [get_property $cell ref_name]
    if {[lsearch -exact $clock_gate_cells $cell_type] >= 0} {
      return "gate [get_full_name $cell]"
    }
    set lib_cell [get_lib_cells -of_objects $cell]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      return "logic $cell_type"
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# clock of every flop
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict lappend clock_of [get_full_name $pin] [get_name $clock]
  }
}

# The macros have edge-triggered timing groups, so all_registers returns them too.
set flops [dict create]
set ungated {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  set name [get_full_name $pin]
  set instance [get_full_name $cell]
  set unit [lindex [split $instance .] 0]
  if {$unit eq $instance} {
    set unit top
  }
  set domain [expr {[dict exists $clock_of $name] ? [join [dict get $clock_of $name] +] : "none"}]
  set driver [clock_driver $pin]
  set gated [string match "gate *" $driver]
  dict update flops $domain counts {
    if {![info exists counts]} {
      set counts {0 0}
    }
    lset counts 0 [expr {[lindex $counts 0] + 1}]
    lset counts 1 [expr {[lindex $counts 1] + $gated}]
  }
  if {!$gated} {
    lappend ungated [list $unit $instance $domain $driver]
  }
}

set total 0
set total_gated 0
dict for {domain counts} $flops {
  incr total [lindex $counts 0]
  incr total_gated [lindex $counts 1]
}
if {$total == 0} {
  puts "GATING FAIL: no flip-flops found in $netlist"
  exit 1
}
set share [expr {100.0 * $total_gated / $total}]
set verdict [expr {$share >= $target_pct ? "PASS" : "FAIL"}]

# report
set report [open $report_file w]
puts $report "Gated-flop share of $netlist"
puts $report ""
puts $report "A flop counts as gated when its clock pin is driven by the GCLK pin of a clock gate cell,"
puts $report "directly or through buffers and inverters."
puts $report ""
puts $report [format "%-10s %8s %8s %8s" clock flops gated share]
dict for {domain counts} $flops {
  lassign $counts count gated_count
  puts $report [format "%-10s %8d %8d %7.2f%%" $domain $count $gated_count [expr {100.0 * $gated_count / $count}]]
}
puts $report [format "%-10s %8d %8d %7.2f%%" total $total $total_gated $share]
puts $report ""
puts $report [format "gated_flop_share_pct %.2f (at least %.0f) %s" $share $target_pct $verdict]
puts $report ""

set per_unit [dict create]
foreach entry [lsort -index 1 $ungated] {
  dict lappend per_unit [lindex $entry 0] $entry
}
puts $report "Ungated flops by unit"
puts $report ""
puts $report [format "%-16s %8s" unit flops]
foreach unit [lsort [dict keys $per_unit]] {
  puts $report [format "%-16s %8d" $unit [llength [dict get $per_unit $unit]]]
}
foreach unit [lsort [dict keys $per_unit]] {
  puts $report ""
  puts $report "$unit:"
  foreach entry [dict get $per_unit $unit] {
    lassign $entry unit_name instance domain driver
    puts $report "  $instance ($domain, clock from $driver)"
  }
}
close $report

puts [format "gated_flop_share_pct %.2f (at least %.0f) %s" $share $target_pct $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
