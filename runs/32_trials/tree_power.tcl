# Diagnostic of record 32, not part of the flow: power of the clk_core tree cells by region
# (always running: the port tree and the root gate's tree down to the unit gates; gated: below
# them) and by kind, at the typical corner, with the clock activity that OpenSTA propagates from
# the clock definitions (every tree cell toggles at the clock rate, the gated trees too), so only
# the always-running region reads as it runs. Figures are estimates.
# Run from a checkout: DB=... PARA=global_routing (or SPEF=...) openroad -no_init -exit THIS
source flow/load.tcl
source flow/clock_tree.tcl
read_db $::env(DB)
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_typ_1p20V_25C.lib] { read_liberty $lib }
read_sdc flow/constraints/func.sdc
source flow/wire_rc.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -$::env(PARA) }
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set totals [dict create]
set counts [dict create]
proc walk {net region} {
  global totals counts scene
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set output [tree_output $inst]
    if {$output eq "NULL"} continue
    set cell [get_cells [$inst getName]]
    lassign [sta::instance_power $cell $scene] internal switching leakage
    set master [[$inst getMaster] getName]
    set kind [expr {[string match clkdly* [$inst getName]] || [string match eco_clkdly* [$inst getName]] || [string match *dlygate* $master] ? "delay" : ([string match clkdrv* [$inst getName]] ? "drv" : ([string match *slgcp* $master] ? "gate" : "buf"))}]
    set key "$region $kind"
    dict incr counts $key
    if {![dict exists $totals $key]} { dict set totals $key 0.0 }
    dict set totals $key [expr {[dict get $totals $key] + $internal + $switching + $leakage}]
    set below $region
    if {[string match *slgcp* $master] && [$inst getName] ne "u_gate_root.u_cell"} { set below "gated" }
    if {[$output getNet] ne "NULL"} { walk [$output getNet] $below }
  }
}
walk [[$block findBTerm clk_core] getNet] "always"
set sum 0.0
foreach key [lsort [dict keys $totals]] {
  puts [format "tree power %-16s %5d cells %8.4f mW" $key [dict get $counts $key] [expr {[dict get $totals $key]*1e3}]]
}
