source flow/load.tcl
source flow/corners.tcl

# One corner a session: with several loaded, the fast view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_db $build_dir/final.odb
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
write_timing_model -library_name rtt_engine_$corner $build_dir/views/rtt_engine_$corner.lib
