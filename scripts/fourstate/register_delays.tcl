set netlist $::env(NETLIST)
set out_dir $::env(OUT_DIR)
set delay_ns 0.1

if {![file exists $netlist]} {
  puts "REGISTER DELAYS FAIL: no netlist at $netlist"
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

# register cell types and their count
set register_count [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  set type [get_property $cell ref_name]
  if {[string match RM_IHPSG13_* $type]} {
    continue
  }
  dict incr register_count $type
}
if {[dict size $register_count] == 0} {
  puts "REGISTER DELAYS FAIL: no register in $netlist"
  exit 1
}

# the kit's models switch Q in the same time step as CLK, and every clock tree buffer adds a delta
# cycle, so a flop late in the tree takes its neighbour's new value. Each register type is wrapped
# to delay its outputs by 0.1 ns instead. Icarus's SDF reader cannot name the netlist's escaped
# instances, and specify paths make the run about three times slower.
file mkdir $out_dir
set channel [open $out_dir/register_delays.v w]
puts $channel "`timescale 1ns/10ps"
dict for {type count} $register_count {
  set inputs {}
  set outputs {}
  foreach pin [get_lib_pins $type/*] {
    switch [get_property $pin direction] {
      input {lappend inputs [get_name $pin]}
      output {lappend outputs [get_name $pin]}
    }
  }
  set connections {}
  puts $channel ""
  puts $channel "module ${type}_delayed ([join [concat $outputs $inputs] {, }]);"
  foreach pin $inputs {
    puts $channel "  input $pin;"
    lappend connections ".$pin\($pin\)"
  }
  foreach pin $outputs {
    puts $channel "  output $pin;"
    puts $channel "  wire ${pin}_undelayed;"
    lappend connections ".$pin\(${pin}_undelayed\)"
  }
  puts $channel ""
  puts $channel "  $type register ([join $connections {, }]);"
  foreach pin $outputs {
    puts $channel "  assign #$delay_ns $pin = ${pin}_undelayed;"
  }
  puts $channel "endmodule"
}
close $channel

# netlist with the register instances moved to the wrappers
set source [open $netlist]
set target [open $out_dir/netlist.v w]
set renamed [dict create]
while {[gets $source line] >= 0} {
  if {[regexp {^(\s*)(\S+)(\s.*)$} $line -> indent type rest] && [dict exists $register_count $type]} {
    set line "$indent${type}_delayed$rest"
    dict incr renamed $type
  }
  puts $target $line
}
close $source
close $target

dict for {type count} $register_count {
  set found [expr {[dict exists $renamed $type] ? [dict get $renamed $type] : 0}]
  if {$found != $count} {
    puts "REGISTER DELAYS FAIL: $count instances of $type in the design, $found found in the netlist text"
    exit 1
  }
}
puts "register delays: [join [lmap {type count} $register_count {format "%s %d" $type $count}] {, }]"
