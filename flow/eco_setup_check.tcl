# One sign-off corner and mode of the setup stage (flow/eco_setup.tcl), in a session of its own as
# sign-off times them: endpoints under the setup margin, and the worst setup and hold slack.
source flow/config.tcl
source flow/corners.tcl
set_thread_count 2
set corner $::env(SETUP_CORNER)
set mode $::env(SETUP_MODE)

read_db $::env(SETUP_ODB)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
# The constraints take the port budgets from the clock latencies that they find when read, so the
# parasitics go in first, as in sign-off.
read_spef $::env(SETUP_SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]

foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(SETUP_MARGIN)] {
  puts [format "setup check: %s %s endpoint %s %.4f" $corner $mode [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]]
}
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
puts [format "setup check: %s %s worst setup %.4f worst hold %.4f, %d hold misses" \
  $corner $mode [sta::worst_slack -max] [sta::worst_slack -min] $hold_misses]
