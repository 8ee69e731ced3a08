source flow/config.tcl

set odb_file $::env(ODB)
set netlist $::env(NETLIST)
set spef_file $::env(ESTIMATE_SPEF)
set_thread_count 1

if {![file exists $odb_file]} {
  puts "POWER FAIL: missing $odb_file"
  exit 1
}

# design at the typical corner
read_db $odb_file
read_liberty $stdcell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $sram_macros {
  read_liberty $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
read_sdc flow/constraints/func.sdc

# netlist with the clock tree, fill left out
if {$netlist ne ""} {
  set fill_cells [lmap master [get_lib_cells sg13g2_fill_*] {get_name $master}]
  write_verilog -remove_cells $fill_cells $netlist.tmp
  file rename -force $netlist.tmp $netlist
  puts "netlist $netlist written from $odb_file"
}

# Without a SPEF from extraction, the nets are estimated from the placement and written as one.
# The estimate leaves out ideal clock nets, so the clocks are propagated first.
if {$spef_file ne ""} {
  set_propagated_clock [all_clocks]
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement -spef_file $spef_file.tmp
  file rename -force $spef_file.tmp $spef_file
  puts "placement estimate $spef_file written from $odb_file"
}
