source flow/load.tcl
source flow/scan.tcl
load_design placed

set block [ord::get_db_block]
set_dont_use $resizer_dont_use
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# trial tree
# Liberty limits every net to a fanout of 8, the clock included, so leaf clusters hold 8 sinks.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
check_placement -verbose
write_db $build_dir/cts.odb

# insertion delay and skew
# Sinks are the flop and macro clock pins that clk_core reaches, gated or not. The derates are
# taken off, so that the figures are the slow corner's own.
unset_timing_derate
estimate_parasitics -placement
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $clock_gate_cell} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$mterm getSigType] ne "CLOCK" && ![string match *CLK [$mterm getName]]} {
      continue
    }
    if {![$iterm isInputSignal] || [$master getType] ni {CORE BLOCK} || [string match sg13g2_buf* [$master getName]]} {
      continue
    }
    if {[clock_source $iterm] eq "clk_core"} {
      lappend sinks [list [$inst getName] [$mterm getName] [$master isBlock]]
    }
  }
}

set report [open $build_dir/cts_latency.txt w]
set latest -1e9
set earliest 1e9
set macro_latest -1e9
set macro_earliest 1e9
foreach sink $sinks {
  lassign $sink name pin macro
  set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
  if {$macro} {
    set macro_latest [expr {max($macro_latest, $arrival)}]
    set macro_earliest [expr {min($macro_earliest, $arrival)}]
    puts $report [format "%-40s %-12s %.3f ns" $name $pin $arrival]
  }
}
puts $report [format "clk_core sinks %d, insertion delay %.3f to %.3f ns, skew %.3f ns" [llength $sinks] $earliest $latest [expr {$latest - $earliest}]]
puts $report [format "macro clock pins %.3f to %.3f ns" $macro_earliest $macro_latest]
close $report

report_clock_latency -clocks clk_core -digits 3 > $build_dir/cts_clock.txt
report_clock_skew -setup -digits 3 >> $build_dir/cts_clock.txt
report_wns -digits 3 >> $build_dir/cts_clock.txt
report_tns -digits 3 >> $build_dir/cts_clock.txt
