# Trial script of runs/27_partial_load_attempts.rst, run from the checkout's top on run 26a's
# final database (TRIAL_DIR holds its final.odb as 26a_final.odb, its SPEFs and the power check's
# activity windows). It is not part of make or CI. Per-cell power at the typical corner for one activity window.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(TRIAL_DIR)/26a_final.odb
foreach f $::env(SWAPS) {
  set ch [open $f]
  foreach line [split [read $ch] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] kind name old new
    set inst [[ord::get_db_block] findInst $name]
    if {$kind ne "swap" || $inst eq "NULL" || [[$inst getMaster] getName] ne $old} { puts "bad swap $line"; exit 1 }
    $inst swapMaster [[ord::get_db] findMaster $new]
  }
  close $ch
}
read_sdc flow/constraints/func.sdc
read_spef $::env(TRIAL_DIR)/final.spef
read_saif -scope power_top/run/bench/dut $::env(TRIAL_DIR)/$::env(WINDOW).window.saif
set scene [sta::cmd_scene]
if {$::env(OUT) eq ""} { puts "design [sta::design_power $scene]"; exit }
set ch [open $::env(OUT) w]
foreach cell [get_cells *] {
  set p [sta::instance_power $cell $scene]
  set ref [get_property $cell ref_name]
  set clk 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_property $pin clocks]] > 0} { set clk 1 }
  }
  puts $ch [join [list [get_full_name $cell] $ref $clk {*}$p] \t]
}
close $ch
puts "design [sta::design_power $scene]"
