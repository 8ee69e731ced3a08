# Trial script of runs/27_partial_load_attempts.rst, run from the checkout's top on run 26a's
# final database (TRIAL_DIR holds its final.odb as 26a_final.odb, its SPEFs and the power check's
# activity windows). It is not part of make or CI. Worst setup and hold of one mode and corner after swaps, 5% derates, sign-off SPEFs.
source flow/config.tcl
source flow/corners.tcl
set_thread_count 1
set P $::env(TRIAL_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
read_db $P/26a_final.odb
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
foreach f $::env(SWAPS) {
  set ch [open $f]
  foreach line [split [read $ch] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] kind name old new
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $new]
  }
  close $ch
}
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_spef $P/final_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -digits 3 -format end -group_path_count 8
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
