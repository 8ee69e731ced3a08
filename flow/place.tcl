source flow/load.tcl
source flow/scan.tcl
source flow/pins.tcl
load_design grid

set block [ord::get_db_block]
set_dont_use $resizer_dont_use
set_estimate_rc
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ports
buffer_ports -inputs -outputs

# global placement without pins, then chains and pins by location
global_placement -skip_io -density $place_density -pad_left $cell_padding -pad_right $cell_padding
stitch_scan_chains
place_block_pins false

# global placement
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding -routability_driven
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# electrical repair
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}
estimate_parasitics -placement
repair_design_all

# legal placement
detailed_placement

# setup repair
# Fanout repair builds trees of small buffers on the correlator's broadcast operands, so the
# worst paths are sized up here, at the slow corner with its derates.
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $build_dir/placed.odb

# timing at the slow corner
estimate_parasitics -placement

set report $build_dir/placed_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# congestion estimate
global_route -congestion_report_file $build_dir/placed_congestion.rpt -allow_congestion

save_image -resolution 1.5 $build_dir/placed.png
save_image -resolution 1.5 -display_option {{Heat Maps/Routing Congestion} true} $build_dir/placed_congestion.png
