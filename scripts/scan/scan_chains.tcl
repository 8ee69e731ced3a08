set netlist $::env(NETLIST)
set report_file $::env(REPORT)
set args_file $::env(ARGS)
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}

if {![file exists $netlist]} {
  puts "SCAN CHAINS FAIL: no netlist at $netlist"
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

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

proc is_buffer_or_inverter {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

proc describe {pin} {
  set cell [get_cells -of_objects $pin]
  return "[get_property $cell ref_name] [get_full_name $cell] pin [get_property $pin lib_pin_name]"
}

# port behind an input pin, through buffers, inverters and (when asked) clock gates. Results are
# kept per net, because scan_en and the clock nets have thousands of loads.
set port_of_net [dict create]
proc source_port {pin {through_gates 0}} {
  global clock_gate_cells port_of_net
  set visited {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      set result "unconnected [describe $pin]"
      break
    }
    set key "$through_gates [get_full_name $net]"
    if {[dict exists $port_of_net $key]} {
      set result [dict get $port_of_net $key]
      break
    }
    lappend visited $key
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port ne ""} {
        set result [get_full_name $port]
      } else {
        set result "undriven net [get_full_name $net]"
      }
      break
    }
    set cell [get_cells -of_objects $driver]
    if {$through_gates && [lsearch -exact $clock_gate_cells [get_property $cell ref_name]] >= 0} {
      set pin [pin_of $cell CLK]
    } elseif {[is_buffer_or_inverter $cell]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      set result [describe $driver]
      break
    }
  }
  foreach key $visited {
    dict set port_of_net $key $result
  }
  return $result
}

# scan flops of the netlist
set scan_flops [dict create]
foreach pin [get_pins -quiet */SCD] {
  dict set scan_flops [get_full_name [get_cells -of_objects $pin]] ""
}

set chain_count [llength [get_ports scan_in*]]
if {$chain_count == 0 || $chain_count != [llength [get_ports scan_out*]]} {
  puts "SCAN CHAINS FAIL: [llength [get_ports scan_in*]] scan_in and [llength [get_ports scan_out*]] scan_out ports"
  exit 1
}

# each chain is traced back from scan_out, since every net has one driver. Buffers and inverters
# are passed, and a scan flop's Q leads on to its SCD pin.
set failures {}
set lines {}
set plusargs {}
for {set index 0} {$index < $chain_count} {incr index} {
  set name "chain $index (scan_in\[$index\] to scan_out\[$index\])"
  set net [get_nets -quiet "scan_out\[$index\]"]
  set length 0
  set inverted 0
  set clocks [dict create]
  set members {}
  set error ""
  if {$net eq ""} {
    set error "no net on the port"
  }
  while {$error eq ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {$port eq ""} {
        set error "undriven net [get_full_name $net]"
      } elseif {[get_full_name $port] ne "scan_in\[$index\]"} {
        set error "starts at port [get_full_name $port]"
      }
      break
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set pin_name [get_property $driver lib_pin_name]
    if {[dict exists $scan_flops $cell_name] && ($pin_name eq "Q" || $pin_name eq "Q_N")} {
      if {[dict get $scan_flops $cell_name] ne ""} {
        set error "flop $cell_name is already on [dict get $scan_flops $cell_name]"
        break
      }
      dict set scan_flops $cell_name "chain $index"
      set enable [source_port [pin_of $cell SCE]]
      if {$enable ne "scan_en"} {
        set error "SCE of $cell_name comes from $enable"
        break
      }
      dict incr clocks [source_port [pin_of $cell CLK] 1]
      if {$pin_name eq "Q_N"} {
        set inverted [expr {!$inverted}]
      }
      lappend members $cell_name
      incr length
      set net [get_nets -quiet -of_objects [pin_of $cell SCD]]
    } elseif {[is_buffer_or_inverter $cell]} {
      if {[get_property [get_lib_cells -of_objects $cell] is_inverter]} {
        set inverted [expr {!$inverted}]
      }
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    } else {
      set error "driven by [describe $driver]"
      break
    }
    if {$net eq ""} {
      set error "unconnected input of $cell_name"
    }
  }

  if {$error eq "" && $length == 0} {
    set error "no scan flop between the ports"
  }
  if {$error ne ""} {
    lappend failures "$name: not found, $error"
    lappend lines [format "%-5d %-8s %6s %-8s %s" $index - - - "not found"]
    continue
  }
  set clock_list [join [lmap {clock count} $clocks {format "%s (%d)" $clock $count}] ", "]
  if {[dict size $clocks] != 1} {
    lappend failures "$name: flops on more than one clock: $clock_list"
  }
  lappend lines [format "%-5d %-8s %6d %-8s %s" $index [join [dict keys $clocks] ,] $length \
    [expr {$inverted ? "yes" : "no"}] "[lindex $members end] ... [lindex $members 0]"]
  lappend plusargs "+length$index=$length" "+inverted$index=$inverted"
}

# scan flops that no chain passes through
# Spare flops are placed for metal-only ECOs with SCE and CLK tied low, so they are set aside while
# both pins still come from a tie cell. An ECO that takes a spare flop into the logic must stitch
# it into a chain, because it is then checked like any other scan flop.
proc tied {pin} {
  return [expr {[lindex [source_port $pin] 0] in {sg13g2_tielo sg13g2_tiehi}}]
}
set unchained {}
set set_aside 0
dict for {cell_name chain} $scan_flops {
  if {$chain ne ""} {
    continue
  }
  if {[string match spare_*_flop_* $cell_name]} {
    set cell [get_cells $cell_name]
    if {[tied [pin_of $cell SCE]] && [tied [pin_of $cell CLK]]} {
      incr set_aside
      continue
    }
  }
  lappend unchained $cell_name
}
if {[llength $unchained] > 0} {
  lappend failures "[llength $unchained] scan flops on no chain, first [lindex $unchained 0]"
}

set report [open $report_file w]
puts $report "netlist $netlist"
puts $report "scan flops [dict size $scan_flops], on chains [expr {[dict size $scan_flops] - [llength $unchained] - $set_aside}], spare flops with SCE and CLK tied set aside $set_aside"
puts $report ""
puts $report [format "%-5s %-8s %6s %-8s %s" chain clock length inverted "first flop ... last flop"]
foreach line $lines {
  puts $report $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

set channel [open $args_file w]
puts $channel "+chains=$chain_count [join $plusargs]"
close $channel

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "SCAN CHAINS FAIL: $failure"
  }
  exit 1
}
puts "scan chains: $chain_count traced, $set_aside spare flops with SCE and CLK tied set aside"
