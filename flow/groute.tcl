source flow/load.tcl
source flow/corners.tcl
source flow/routing.tcl
set ::clock_tree_built 1
load_corners cts

set block [ord::get_db_block]
set_dont_use $resizer_dont_use
set_propagated_clock [all_clocks]
set_estimate_rc
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# profile strip
# The profile macros' Metal4 is their supply pins and obstructions, with gaps narrower than a free
# track between them. The router counts those gaps as capacity and strings north-south nets over
# the strip through them, so Metal4 over the strip is blocked.
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach name $macro_profile {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# global route
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/route_congestion.rpt -allow_congestion -verbose
save_image -resolution 1.5 -display_option {{Heat Maps/Routing Congestion} true} $build_dir/groute_congestion.png

# repair on global-route parasitics
# The routes show the detours around the macro strips that the placement estimate cannot see: on
# the tree database of ef5fb06 the global-route estimate read -3.187 ns before this repair and
# -0.847 ns after it.
estimate_parasitics -global_routing
set report $build_dir/groute_timing.txt
set stream [open $report w]
puts $stream "before repair"
close $stream
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
global_route -start_incremental
# The electrical repair keeps a margin of a fifth under the limits, because detailed routes run
# longer than global ones around the macros: the clean rebuild's extraction put 267 pins over the
# slew limit and 49 over the capacitance limit that this repair had met.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports test_mode]
# Buffer removal is left out: on the rebuilt tree its first move ended the incremental route with
# GRT-0228 (an edge usage of 65535, the removed buffer's route taken off an empty edge).
# Neither setup pass buffers: on run 29 this stage's buffering added a 20th buffer to the chain
# in front of u_fir.u_mac.product_qq[11], and taking chains out here, inside the incremental route,
# ended it with overflow (GRT-0116, trial of 9d33330).
repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_buffering -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
# A second setup pass, with its last-gasp moves, follows the hold buffers.
repair_timing -setup -skip_buffer_removal -skip_buffering -repair_tns 100
legalize_around_clocks
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt

# timing after repair
estimate_parasitics -global_routing
set stream [open $report a]
puts $stream "after repair"
close $stream
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -scenes fast -path_delay min -format end -group_path_count 5 -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# antenna diodes
# The kit's diode is kept from synthesis and repair, so it is released for this step only.
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
set_dont_use sg13g2_antennanp
check_placement -verbose

# fill
filler_placement $fill_cells
global_connect
write_db $build_dir/groute.odb
