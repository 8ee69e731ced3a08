proc replace_scan_flops {} {
  # The TAP's own state selects the test mode, so its flops stay plain.
  foreach inst [get_cells -quiet $::scan_excluded] {
    set_dont_touch $inst
  }
  scan_replace
  foreach inst [get_cells -quiet $::scan_excluded] {
    unset_dont_touch $inst
  }
}

# clock port that drives a pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops are ordered along a serpentine of horizontal bands, so that neighbours in a chain are
# neighbours on the die.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc connect_chain {index flops} {
  set block [ord::get_db_block]
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]

  set previous $scan_in
  foreach inst $flops {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The port keeps its own buffer, now fed from the last flop instead of the tie cell.
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      set constant [[$buffer findITerm A] getNet]
      [$buffer findITerm A] connect $previous
      if {[llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
        set tie [[lindex [$constant getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $constant
      }
    }
  }
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set domains [dict create clk_core {} clk_reg {}]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [[$inst getMaster] getName] eq $::clock_gate_cell} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
      error "scan flop [$inst getName] is clocked from '$clock'"
    }
    dict lappend domains $clock $inst
  }

  set record [open $::build_dir/scan.txt w]
  set index 0
  foreach {clock chains} [list clk_core $::scan_chains_core clk_reg $::scan_chains_reg] {
    set flops [serpentine [dict get $domains $clock] [expr {50 * $dbu}]]
    set count [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $count / $chains}]
      set last [expr {($chain + 1) * $count / $chains - 1}]
      set members [lrange $flops $first $last]

      # A chain must not end on a synchronizer's first stage, whose output would then reach a port.
      set end [expr {[llength $members] - 1}]
      while {$end > 0 && [string match $::scan_sync_first_stage [[lindex $members $end] getName]]} {
        incr end -1
      }
      set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

      connect_chain $index $members
      puts $record [format "chain %d %-8s %5d flops, ends on %s" $index $clock [llength $members] [[lindex $members end] getName]]
      incr index
    }
  }
  close $record
}
