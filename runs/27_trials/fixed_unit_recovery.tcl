# Trial script of runs/27_partial_load_attempts.rst, run from the checkout's top on run 26a's
# final database (TRIAL_DIR holds its final.odb as 26a_final.odb, its SPEFs and the power check's
# activity windows). It is not part of make or CI. Attempt 2: power recovery limited to the units that do the same work on every step.
source flow/load.tcl
source flow/corners.tcl
source flow/routing.tcl
set ::clock_tree_built 1
set_thread_count 4
set P $::env(TRIAL_DIR)
read_db $P/26a_final.odb
define_corners slow fast
dict for {corner libs} $corner_libs { foreach lib $libs { read_liberty -corner $corner $lib } }
read_sdc $sdc_file
set block [ord::get_db_block]
set_dont_use $resizer_dont_use
set_propagated_clock [all_clocks]
set_estimate_rc
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
read_spef -corner slow $P/final_slow.spef
read_spef -corner fast $P/final_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $groute_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
remove_fillers
set fixed {u_fir u_magnitude u_search u_control u_core_config}
set masters [dict create]
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  if {[lindex [split $name .] 0] ni $fixed} { $inst setDoNotTouch 1; incr held }
}
puts "held $held"
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin 0.05 -hold_margin 0.03 -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set ch [open $P/recover_swaps.tsv w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set m [[$inst getMaster] getName]
  if {![dict exists $masters $name]} { puts $ch "new\t$name\t$m"; continue }
  if {[dict get $masters $name] ne $m} { puts $ch "swap\t$name\t[dict get $masters $name]\t$m" }
}
close $ch
puts "swaps written"
