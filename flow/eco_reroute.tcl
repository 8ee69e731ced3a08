# Detailed route of an ECO stage's changed nets, with diodes where the antenna check finds a
# violation, and fillers after. The caller has removed the fillers, placed its cells and taken the
# wires of the changed nets out. On run 32 the hold stage's route of its delay cells' nets left one
# antenna violation (cumulative area ratio 650 against 200), which that stage had no repair for
# and so stopped. Diodes go in with every other cell locked, as in the ECO (flow/eco_fix.tcl), in
# up to three rounds; a router violation, or an antenna violation left after them, fails the stage.
proc eco_reroute {stage} {
  global build_dir threads fill_cells
  set block [ord::get_db_block]
  set_thread_count 8
  set report $build_dir/${stage}_drc.rpt
  detailed_route -output_drc $report -droute_end_iter 12 -verbose 1
  set_thread_count $threads
  for {set round 0} {1} {incr round} {
    set stream [open $report]
    set violations [regexp -all {bbox = } [read $stream]]
    close $stream
    if {$violations > 0} {
      error "$stage: $violations router violations, $report"
    }
    set antennas [check_antennas -report_file $build_dir/${stage}_antenna_$round.rpt]
    if {![string is integer -strict $antennas]} {
      error "$stage: check_antennas gave no count"
    }
    puts "$stage: route round $round, $antennas antenna violations"
    if {$antennas == 0} {
      break
    }
    if {$round == 3} {
      error "$stage: $antennas antenna violations left after three rounds of diodes"
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    unset_dont_use sg13g2_antennanp
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    set_dont_use sg13g2_antennanp
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set_thread_count 8
    set report $build_dir/${stage}_drc_[expr {$round + 1}].rpt
    detailed_route -output_drc $report -droute_end_iter 12 -verbose 1
    set_thread_count $threads
  }
  filler_placement $fill_cells
  global_connect
}
