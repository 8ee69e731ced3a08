# Trial script of runs/27_partial_load_attempts.rst, run from the checkout's top on run 26a's
# final database (TRIAL_DIR holds its final.odb as 26a_final.odb, its SPEFs and the power check's
# activity windows). It is not part of make or CI. Attempt 3: sg13g2_buf_2 to sg13g2_buf_1 in the clk_core trees that run alike at every load.
source flow/load.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set_thread_count 4
set P $::env(TRIAL_DIR)
read_db $P/26a_final.odb
define_corners slow fast
dict for {corner libs} $corner_libs { foreach lib $libs { read_liberty -corner $corner $lib } }
read_sdc $sdc_file
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
read_spef -corner slow $P/final_slow.spef
read_spef -corner fast $P/final_fast.spef
source flow/clock_tree.tcl
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
unset_timing_derate
set clock_root_net [[[$block findInst u_gate_root.u_cell] findITerm CLK] getNet]
while {[net_driver $clock_root_net] ne "NULL" && [tree_output [[net_driver $clock_root_net] getInst]] ne "NULL"} {
  set clock_root_net [[tree_input [[net_driver $clock_root_net] getInst]] getNet]
}
puts "sinks before [sink_range $clock_root_net]"
set stops {u_gate_corr.u_cell u_gate_capture.u_cell}
set heights [dict create]
proc walk {net} {
  global heights stops
  set height -1
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set output [tree_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[$inst getName] in $stops} { set below 99 } else {
      set below [walk [$output getNet]]
      if {[[$inst getMaster] getName] eq "sg13g2_buf_2"} { dict lappend heights $below $inst }
    }
    set height [expr {max($height, $below + 1)}]
  }
  return [expr {max($height, 0)}]
}
walk $clock_root_net
set buf1 [[ord::get_db] findMaster sg13g2_buf_1]
set buf2 [[ord::get_db] findMaster sg13g2_buf_2]
set ch [open $P/$::env(SWAP_FILE) w]
set total 0
foreach height [lsort -integer [dict keys $heights]] {
  if {$height > $::env(MAX_HEIGHT)} break
  set trial {}
  foreach inst [dict get $heights $height] {
    set net [[tree_output $inst] getNet]
    if {[lindex [sink_range $net] 1] > $::env(TRY_LATEST)} continue
    $inst swapMaster $buf1
    lappend trial $inst
  }
  set ::arrivals [dict create]
  set kept 0
  foreach inst $trial {
    set net [[tree_output $inst] getNet]
    if {[load_slew $net] > $::env(SLEW_BOUND) || [lindex [sink_range $net] 1] > $::env(KEEP_LATEST)} {
      $inst swapMaster $buf2
    } else {
      incr kept
      puts $ch "swap\t[$inst getName]\tsg13g2_buf_2\tsg13g2_buf_1"
    }
  }
  set ::arrivals [dict create]
  puts "height $height: [llength [dict get $heights $height]] buf_2, tried [llength $trial], kept $kept"
  incr total $kept
}
close $ch
puts "sinks after [sink_range $clock_root_net]"
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
puts "after: $total swaps"
report_clock_min_period
report_checks -path_delay min -digits 3 -format end -group_path_count 5
