source flow/load.tcl
source flow/corners.tcl
source flow/routing.tcl
set ::clock_tree_built 1
load_corners groute

set block [ord::get_db_block]
set_dont_use $resizer_dont_use
set_propagated_clock [all_clocks]
set_estimate_rc
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
set_routing_layers -signal $route_layers -clock $route_layers

# detailed route
# The router's result depends on its thread count, which is pinned here.
set_thread_count 8
detailed_route -output_drc $build_dir/route_drc.rpt -save_guide_updates -verbose 1

write_db $build_dir/routed.odb

# Antenna repair reroutes the nets that it touches, so it is repeated until the check is clean. The
# last round only checks, and what it finds is left to the ECO.
for {set round 0} {$round < 4} {incr round} {
  set violations [check_antennas -report_file $build_dir/route_antenna_$round.rpt]
  puts "route: antenna check round $round: $violations"
  if {![string is integer -strict $violations]} {
    error "route: check_antennas gave no count"
  }
  if {$violations == 0 || $round == 3} {
    break
  }
  remove_fillers
  unset_dont_use sg13g2_antennanp
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  set_dont_use sg13g2_antennanp
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build_dir/route_drc.rpt -save_guide_updates -verbose 1
}
global_connect
write_db $build_dir/routed.odb

# parasitics for the repair after routing
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/routed.spef
# The timer sees the extracted parasitics only once the SPEF is read back.
read_spef $build_dir/routed.spef
set report $build_dir/routed_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -scenes slow -path_delay max -format end -group_path_count 10 -digits 3 >> $report
report_checks -scenes fast -path_delay min -format end -group_path_count 10 -digits 3 >> $report
report_checks -scenes slow -path_delay min -format end -group_path_count 10 -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
