source flow/config.tcl
source flow/corners.tcl
set_thread_count 2
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)

read_db $::env(HOLD_ODB)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

# The constraints take the port budgets from the clock latencies that they find when read, so the
# parasitics go in first, as in sign-off.
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# endpoints under the hold margin, with the setup slack left at each
# The path ends of one search are gone once the next search runs, so the pins are listed first.
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)] {
  lappend misses [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]
}
foreach {pin slack} $misses {
  set setup_paths [find_timing_paths -path_delay max -to [get_pins $pin]]
  set setup [expr {[llength $setup_paths] ? [[lindex $setup_paths 0] slack] * 1e9 : 1e9}]
  puts [format "hold check: %s %s %s %.4f %.4f" $corner $mode $pin $slack $setup]
}
set count [expr {[llength $misses] / 2}]
puts [format "hold check: %s %s worst setup %.4f worst hold %.4f, %d endpoints under the margin" \
  $corner $mode [sta::worst_slack -max] [sta::worst_slack -min] $count]
