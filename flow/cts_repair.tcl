source flow/load.tcl
source flow/corners.tcl
source flow/repair_chains.tcl
set ::clock_tree_built 1
load_corners tree

set block [ord::get_db_block]
set_dont_use $resizer_dont_use
set_estimate_rc

# port budgets follow the built tree, since the constraints are read with it in place
set_propagated_clock [all_clocks]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
estimate_parasitics -placement

# timing repair at both corners
set hold_margin 0.05
repair_design_all
# Chains of repair buffers, from this repair or the placement stage's, go (flow/repair_chains.tcl),
# and a setup pass without buffering follows.
repair_timing -setup -skip_last_gasp -repair_tns 100
if {[remove_repair_chains]} {
  repair_timing -setup -skip_last_gasp -skip_buffering -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
legalize_around_clocks
optimize_mirroring
global_connect
check_placement -verbose
write_db $build_dir/cts.odb

# reports
estimate_parasitics -placement
set report $build_dir/cts_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_checks -scenes slow -path_delay max -format end -group_path_count 5 -digits 3 >> $report
report_checks -scenes fast -path_delay min -format end -group_path_count 5 -digits 3 >> $report
report_checks -scenes slow -path_delay min -format end -group_path_count 5 -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# latency without derates, at each corner
unset_timing_derate
set report $build_dir/cts_clock.txt
file delete $report
foreach corner [dict keys $corner_libs] {
  report_clock_latency -clocks [all_clocks] -scenes $corner -digits 3 >> $report
}
