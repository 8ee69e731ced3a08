# Trial script of runs/27_partial_load_attempts.rst, run from the checkout's top on run 26a's
# final database (TRIAL_DIR holds it as 26a_final.odb with its final SPEFs). It is not part of make
# or CI. Timing through PROFILE A's A_DIN[12] before and after a cell (CELL) ahead of its macro input buffer.
source flow/config.tcl
source flow/corners.tcl
set_thread_count 1
set P $::env(TRIAL_DIR)
set corner $::env(CORNER)
read_db $P/26a_final.odb
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_spef $P/final_$corner.spef
report_checks -path_delay min -through [get_pins u_memories.u_prof_a.u_macro/A_DIN[12]] -digits 3 -format end
report_checks -path_delay max -through [get_pins u_memories.u_prof_a.u_macro/A_DIN[12]] -digits 3 -format end
if {$::env(CELL) ne ""} {
  set block [ord::get_db_block]
  set load [[$block findInst macro_in_406] findITerm A]
  set net [$load getNet]
  set driver [[$block findInst macro_in_406] findITerm X]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CELL)] hold_trial_1]
  set output [odb::dbNet_create $block hold_trial_1_net]
  $load disconnect
  $load connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  report_checks -path_delay min -through [get_pins u_memories.u_prof_a.u_macro/A_DIN[12]] -digits 3 -format end
  report_checks -path_delay max -through [get_pins u_memories.u_prof_a.u_macro/A_DIN[12]] -digits 3 -format end
}
