source flow/load.tcl
source flow/corners.tcl
source flow/scan.tcl
load_corners placed

set block [ord::get_db_block]
set_dont_use $resizer_dont_use
set_estimate_rc
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# clock tree
# Liberty limits every net to a fanout of 8, the clock included, so leaf clusters hold 8 sinks.
# The tree builder balances the gates that hang on the free clock with chains of delay buffers
# and overshoots their siblings by about 0.3 ns, so only part of the estimated delay is inserted.
set cts_delay_derate 0.85
# With two corners loaded the builder finds no layout for its dummy loads (CTS-0118), so it runs without them.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -delay_buffer_derate $cts_delay_derate -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
estimate_parasitics -placement

# timing repair at both corners
set hold_margin 0.05
repair_design
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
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
  report_clock_latency -scenes $corner -digits 3 >> $report
}
