set required_clocks {clk_core clk_reg tck}
set judged_clock clk_core
set judged_corner slow

proc fail {message} {
  puts "CLOCK FAIL: $message"
  exit 1
}

set sessions {}
while {[llength $argv] > 0} {
  set argv [lassign $argv argument]
  switch -- $argument {
    --odb { set argv [lassign $argv odb_file] }
    --max-insertion { set argv [lassign $argv max_insertion] }
    --max-skew { set argv [lassign $argv max_skew] }
    --report { set argv [lassign $argv report_file] }
    default { lappend sessions $argument }
  }
}
foreach name {odb_file max_insertion max_skew report_file} {
  if {![info exists $name]} {
    fail "no --[string map {_file "" _ -} $name] given"
  }
}
if {$sessions eq ""} {
  fail "no session results given"
}

# session results
set rows {}
set parasitics {}
set slew_rows {}
set slew_overs {}
set unclocked {}
set misses {}
foreach file $sessions {
  if {![file exists $file]} {
    fail "missing $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set fields [split [lindex $lines 0] \t]
  if {[lindex $fields 0] ne "session" || [llength $fields] != 4} {
    fail "$file: unparsed first line [lindex $lines 0]"
  }
  lassign $fields - mode corner source
  lappend parasitics [list $mode $corner $source]
  set seen {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      clock {
        lassign $fields - clock sinks tree_pins earliest latest earliest_pin latest_pin earliest_late
        lappend seen $clock
        set skew [expr {$latest - $earliest}]
        if {$sinks == 0} {
          set verdict "FAIL, no sinks"
          lappend misses "$mode $corner $clock has no sinks"
        } elseif {$clock ne $judged_clock || $corner ne $judged_corner} {
          set verdict reported
        } else {
          set verdict pass
          set reasons {}
          if {$latest > $max_insertion} {
            lappend reasons insertion
          }
          if {$skew > $max_skew} {
            lappend reasons skew
          }
          if {$reasons ne ""} {
            set verdict "FAIL, [join $reasons { and }]"
            lappend misses "$mode $corner $clock [join $reasons { and }]"
          }
        }
        lappend rows [list $mode $corner $clock $sinks $earliest $latest $skew [expr {$latest - $earliest_late}] $verdict]
      }
      slew {
        lassign $fields - clock pins worst worst_pin limits over
        lappend slew_rows [list $mode $corner $clock $pins $worst $worst_pin $limits $over]
        if {$over > 0} {
          lappend misses "$mode $corner $clock clock slew over its limit at $over pins"
        }
      }
      unclocked {
        lappend unclocked [list $mode $corner [lindex $fields 1]]
      }
      slew_over {
        lappend slew_overs [linsert [lrange $fields 1 end] 0 $mode $corner]
      }
      default {
        fail "$file: unparsed line $line"
      }
    }
  }
  foreach clock $required_clocks {
    if {$clock ni $seen} {
      fail "$file: $mode defines no $clock"
    }
  }
}

# report
set lines {}
lappend lines "rtt_engine clock tree"
lappend lines ""
lappend lines "Database $odb_file"
lappend lines ""
lappend lines "The database is timed with propagated clocks and without derates, in one session for each mode"
lappend lines "and corner. Sinks are the flop and macro clock pins that a clock reaches, gated or not, and"
lappend lines "clock gates are left out. A sink's arrival counts from the clock edge at the driver of the port,"
lappend lines "so it includes the delay of the port's driving cell. The minimum is the earliest early arrival,"
lappend lines "the maximum the latest late arrival, and skew is their difference. Early and late arrivals at"
lappend lines "one pin differ through the Liberty's pin capacitance ranges, so the late skew, taken over"
lappend lines "late arrivals alone, is given beside it."
lappend lines ""
lappend lines [format "%-8s %-6s %s" mode corner parasitics]
foreach item $parasitics {
  lappend lines [format "%-8s %-6s %s" {*}$item]
}
lappend lines ""
lappend lines [format "%-8s %-6s %-9s %6s %9s %9s %10s %15s  %s" mode corner clock sinks "min (ns)" "max (ns)" "skew (ns)" "late skew (ns)" verdict]
foreach row $rows {
  lappend lines [format "%-8s %-6s %-9s %6d %9.3f %9.3f %10.3f %15.3f  %s" {*}$row]
}
lappend lines ""
lappend lines "Limits for $judged_clock at the $judged_corner corner: insertion delay at most $max_insertion ns, skew at most $max_skew ns."
lappend lines "The other clocks and the fast corner are reported without a limit."
lappend lines ""
if {$slew_rows eq ""} {
  lappend lines "No mode's constraints set a slew limit on clock paths (set_max_transition -clock_path), so the"
  lappend lines "slews of the clock trees were not checked here."
} else {
  lappend lines "Slew on the clock trees, at every pin from the port to the sinks"
  lappend lines ""
  lappend lines [format "%-8s %-6s %-9s %6s %10s %14s %6s  %s" mode corner clock pins "worst (ns)" "limit (ns)" over "worst pin"]
  foreach row $slew_rows {
    lassign $row mode corner clock pins worst worst_pin limits over
    set values [lsort -unique -real [dict values $limits]]
    if {[llength $values] == 1 && [dict size $limits] == 2} {
      set limit [format %.3f $values]
    } else {
      set limit [join [lmap {transition value} $limits {format "%s %.3f" $transition $value}] " "]
    }
    lappend lines [format "%-8s %-6s %-9s %6d %10.3f %14s %6d  %s" $mode $corner $clock $pins $worst $limit $over $worst_pin]
  }
  foreach row [lrange $slew_overs 0 49] {
    lassign $row mode corner clock pin transition slew limit
    lappend lines [format "over: %s %s %s %s %s %.3f ns, limit %.3f ns" $mode $corner $clock $pin $transition $slew $limit]
  }
  if {[llength $slew_overs] > 50} {
    lappend lines "over: [expr {[llength $slew_overs] - 50}] more pins"
  }
}

if {$unclocked ne ""} {
  lappend lines ""
  foreach item [lrange $unclocked 0 49] {
    lappend lines "no clock reaches [lindex $item 2] in [lindex $item 0] at the [lindex $item 1] corner"
  }
  foreach mode_corner [lsort -unique [lmap item $unclocked {lrange $item 0 1}]] {
    set count [llength [lsearch -all -exact [lmap item $unclocked {lrange $item 0 1}] $mode_corner]]
    lappend misses "$mode_corner: $count clock pins without a clock"
  }
}

set worst_insertion 0.0
set worst_skew 0.0
foreach row $rows {
  lassign $row mode corner clock sinks earliest latest skew late_skew
  if {$clock eq $judged_clock && $corner eq $judged_corner} {
    set worst_insertion [expr {max($worst_insertion, $latest)}]
    set worst_skew [expr {max($worst_skew, $skew)}]
  }
}
lappend lines ""
lappend lines "Figures"
lappend lines ""
lappend lines [format "clock_insertion_ns %.3f" $worst_insertion]
lappend lines [format "clock_skew_ns %.3f" $worst_skew]
lappend lines ""
if {$misses eq ""} {
  set verdict "CLOCK PASS"
} else {
  set verdict "CLOCK FAIL: [join $misses {, }]"
}
lappend lines $verdict

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$misses eq "" ? 0 : 1}]
