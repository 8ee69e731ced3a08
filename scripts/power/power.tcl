set netlist $::env(NETLIST)
set spef $::env(SPEF)
set saif_file $::env(SAIF)
set out_file $::env(OUT)
set saif_scope power_top/run/bench/dut
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set min_annotated_pct 95.0

foreach file [concat [list $netlist $saif_file] $spef] {
  if {![file exists $file]} {
    puts "POWER FAIL: missing $file"
    exit 1
  }
}

# design at the typical corner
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

# parasitics
# A SPEF whose names miss the netlist is read with warnings only, so the share of loaded nets that
# it annotates is counted and held to the same floor as the activity. Clock nets carry most of the
# switching power, so every loaded one must be annotated.
set parasitic_nets {0 0}
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    puts "POWER FAIL: $spef not read: $message"
    exit 1
  }
  set parasitics_file $out_file.parasitics
  report_parasitic_annotation -report_unannotated > $parasitics_file
  set channel [open $parasitics_file]
  set missing 0
  set clock_misses {}
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set pin [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {$pin eq ""} {
      incr missing
      continue
    }
    if {$net in {"" NULL}} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {$loads eq ""} {
      continue
    }
    incr missing
    if {[get_property [lindex $loads 0] clocks] ne ""} {
      lappend clock_misses [get_full_name $net]
    }
  }
  close $channel
  if {[llength $clock_misses] > 0} {
    puts "POWER FAIL: $spef has no parasitics for [llength $clock_misses] clock nets, such as [lindex $clock_misses 0]"
    exit 1
  }
  set loaded 0
  foreach net [get_nets *] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  set parasitic_nets [list [expr {$loaded - $missing}] $loaded]
  set parasitic_pct [expr {100.0 * ($loaded - $missing) / $loaded}]
  if {$parasitic_pct < $min_annotated_pct} {
    puts [format "POWER FAIL: %s annotates %.1f%% of the loaded nets, less than %.0f%%" $spef $parasitic_pct $min_annotated_pct]
    exit 1
  }
  puts [format "parasitics from %s on %d of %d loaded nets" $spef {*}$parasitic_nets]
}

# activity of the window
read_saif -scope $saif_scope $saif_file
set annotation_file $out_file.annotation
report_activity_annotation > $annotation_file
set channel [open $annotation_file]
set annotation [read $channel]
close $channel
if {![regexp {saif\s+([0-9]+)} $annotation -> annotated] || ![regexp {unannotated\s+([0-9]+)} $annotation -> unannotated]} {
  puts "POWER FAIL: unparsed activity annotation: $annotation"
  exit 1
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
if {$annotated_pct < $min_annotated_pct} {
  puts [format "POWER FAIL: activity on %.1f%% of the pins, less than %.0f%%" $annotated_pct $min_annotated_pct]
  exit 1
}

# Clock buffers belong to the gate or clock port that drives them. The tree builder names its
# buffers after the net they drive, so a dotted name there gives no unit.
proc clock_owner {cell} {
  global clock_gate_cells
  while {1} {
    set lib_cell [get_lib_cells -of_objects $cell]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      return ""
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    if {$net eq ""} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port ne "" && [get_clocks -quiet [get_full_name $port]] ne ""} {
        return "clock_tree_[get_full_name $port]"
      }
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[lsearch -exact $clock_gate_cells [get_property $cell ref_name]] >= 0} {
      return [lindex [split [get_full_name $cell] .] 0]
    }
  }
}

# power by unit
set scene [sta::cmd_scene]
set groups [dict create]
set macros {}
set sum 0.0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set power [sta::instance_power $cell $scene]
  set sum [expr {$sum + [lindex $power 3]}]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    lappend macros [concat [list $name] $power]
    continue
  }
  set group [clock_owner $cell]
  if {$group eq "" && [string first . $name] > 0} {
    set group [lindex [split $name .] 0]
  } elseif {$group eq ""} {
    set group top
  }
  if {![dict exists $groups $group]} {
    dict set groups $group {0 0.0 0.0 0.0 0.0}
  }
  set totals [dict get $groups $group]
  lset totals 0 [expr {[lindex $totals 0] + 1}]
  foreach index {1 2 3 4} {
    lset totals $index [expr {[lindex $totals $index] + [lindex $power [expr {$index - 1}]]}]
  }
  dict set groups $group $totals
}

set design [lrange [sta::design_power $scene] 0 3]
if {abs($sum - [lindex $design 3]) > 1e-3 * [lindex $design 3]} {
  puts "POWER FAIL: instances sum to $sum W, the design to [lindex $design 3] W"
  exit 1
}
report_power > $out_file.report

# table in watts
set channel [open $out_file.tmp w]
puts $channel "kind\tname\tcells\tinternal\tswitching\tleakage\ttotal"
puts $channel [format "annotation\tpins\t%d\t%d\t0\t0\t0" $annotated [expr {$annotated + $unannotated}]]
puts $channel [format "parasitics\tnets\t%d\t%d\t0\t0\t0" {*}$parasitic_nets]
puts $channel [join [concat [list design all [llength [get_cells *]]] $design] \t]
dict for {group totals} $groups {
  puts $channel [join [concat [list group $group] $totals] \t]
}
foreach macro $macros {
  puts $channel [join [concat [list macro [lindex $macro 0] 1] [lrange $macro 1 end]] \t]
}
close $channel

# share of core cycles with each top-level gated clock running
set period_s [expr {1e-9 * [get_property [get_clocks clk_core] period]}]
set channel [open $out_file.gates w]
foreach cell [get_cells u_gate_*] {
  set density [lindex [get_property [get_pins [get_full_name $cell]/GCLK] activity] 0]
  puts $channel [format "%s\t%.4f" [get_full_name $cell] [expr {$density * $period_s / 2.0}]]
}
close $channel
file rename -force $out_file.tmp $out_file
puts [format "POWER TABLE %s: %.3f mW in all, activity on %.1f%% of the pins" $out_file [expr {1e3 * [lindex $design 3]}] $annotated_pct]
