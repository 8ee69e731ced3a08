set required_clocks {clk_core clk_reg tck}
set judged_clock clk_core
set figure_corner slow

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
set field_counts {clock 13 pins 4 slew 8 slew_over 6 unclocked 2 spare 2}
set rows {}
set parasitics {}
set pin_counts {}
set slew_rows {}
set slew_overs {}
set unclocked {}
set spare_pins {}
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
    set kind [lindex $fields 0]
    if {![dict exists $field_counts $kind] || [llength $fields] != [dict get $field_counts $kind]} {
      fail "$file: unparsed line $line"
    }
    switch -- $kind {
      clock {
        lassign $fields - clock derates sinks tree_pins earliest latest earliest_pin latest_pin skew late_pin early_pin common_pin
        lappend seen "$clock $derates"
        if {$sinks == 0} {
          set verdict "FAIL, no sinks"
          dict lappend misses "$corner $clock has no sinks" $mode
        } elseif {$clock ne $judged_clock || $derates ne "ocv"} {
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
            dict lappend misses "$corner $clock [join $reasons { and }]" $mode
          }
        }
        lappend rows [list $mode $corner $clock $derates $sinks $earliest $latest $skew $verdict $late_pin $early_pin $common_pin]
      }
      pins {
        lassign $fields - clock cell_pin count
        dict set pin_counts "$clock $cell_pin" "$mode $corner" $count
      }
      slew {
        lassign $fields - clock pins worst worst_pin transition limits over
        lappend seen "$clock slew"
        lappend slew_rows [list $mode $corner $clock $pins $worst $worst_pin $transition $limits $over]
        if {$over > 0} {
          dict lappend misses "$corner $clock clock slew over its limit at $over [expr {$over == 1 ? "pin" : "pins"}]" $mode
        }
      }
      slew_over {
        lappend slew_overs [linsert [lrange $fields 1 end] 0 $mode $corner]
      }
      unclocked {
        lappend unclocked [list $mode $corner [lindex $fields 1]]
      }
      spare {
        dict set spare_pins "$mode $corner" [lindex $fields 1]
      }
    }
  }
  foreach clock $required_clocks {
    dict for {part text} {ocv "figures with derates" none "figures without derates" slew "slew"} {
      if {"$clock $part" ni $seen} {
        fail "$file: no $text for $clock, or $mode defines no $clock"
      }
    }
  }
}

# report
set lines {}
lappend lines "rtt_engine clock tree"
lappend lines ""
lappend lines "Database $odb_file"
lappend lines ""
lappend lines "The database is timed with propagated clocks in one session for each mode and corner, first with"
lappend lines "the mode's derates (ocv) and then without them (none). Sinks are the flop and macro clock pins"
lappend lines "that a clock reaches, gated or not. A sink's arrival counts from the clock edge at the driver of"
lappend lines "the port, so it includes the delay of the port's driving cell. The minimum is the earliest early"
lappend lines "arrival and the maximum, the insertion delay, the latest late arrival. Skew is the largest, over"
lappend lines "every pair of sinks, of the late arrival at one less the early arrival at the other, less the"
lappend lines "difference of late and early arrival at the last pin that their clock paths share."
lappend lines ""
lappend lines [format "%-8s %-6s %s" mode corner parasitics]
foreach item $parasitics {
  lappend lines [format "%-8s %-6s %s" {*}$item]
}
lappend lines ""
lappend lines [format "%-8s %-6s %-9s %-7s %6s %9s %9s %10s  %s" mode corner clock derates sinks "min (ns)" "max (ns)" "skew (ns)" verdict]
foreach row $rows {
  lappend lines [format "%-8s %-6s %-9s %-7s %6d %9.3f %9.3f %10.3f  %s" {*}[lrange $row 0 8]]
}
lappend lines ""
lappend lines "Limits for $judged_clock with derates, in every mode at both corners: insertion delay at most"
lappend lines "$max_insertion ns, skew at most $max_skew ns. The other clocks and the figures without derates are reported"
lappend lines "without a limit."
lappend lines ""
lappend lines "Worst pairs: the late sink, the early sink and the last pin that they share, with the modes"
lappend lines ""
set pairs {}
foreach row $rows {
  lassign $row mode corner clock derates
  dict lappend pairs [concat [list $corner $clock $derates] [lrange $row 9 11]] $mode
}
dict for {pair modes} $pairs {
  lassign $pair corner clock derates late_pin early_pin common_pin
  lappend lines "$corner $clock $derates ([join $modes {, }]): $late_pin, $early_pin, $common_pin"
}

lappend lines ""
lappend lines "Pins of the clock trees, by cell and pin, as counted in every session"
lappend lines ""
lappend lines [format "%-9s %-44s %s" clock "cell/pin" pins]
foreach key [lsort [dict keys $pin_counts]] {
  lassign $key clock cell_pin
  set counts [dict get $pin_counts $key]
  set values [lsort -unique [dict values $counts]]
  if {[dict size $counts] == [llength $sessions] && [llength $values] == 1} {
    set text $values
  } else {
    set text [join [dict values [dict map {session count} $counts {format "%s %s" $session $count}]] ", "]
  }
  lappend lines [format "%-9s %-44s %s" $clock $cell_pin $text]
}

lappend lines ""
lappend lines "Slew on the clock trees, at every pin from the port to the sinks"
lappend lines ""
lappend lines [format "%-8s %-6s %-9s %6s %10s %14s %6s  %s" mode corner clock pins "worst (ns)" "limit (ns)" over "worst pin"]
foreach row $slew_rows {
  lassign $row mode corner clock pins worst worst_pin transition limits over
  if {$limits eq "-"} {
    set limit none
  } else {
    set values [lsort -unique -real [dict values $limits]]
    if {[llength $values] == 1 && [dict size $limits] == 2} {
      set limit [format %.3f $values]
    } else {
      set limit [join [lmap {edge value} $limits {format "%s %.3f" $edge $value}] " "]
    }
  }
  lappend lines [format "%-8s %-6s %-9s %6d %10.3f %14s %6d  %s %s" $mode $corner $clock $pins $worst $limit $over $worst_pin $transition]
}
if {[lsearch -exact -index 7 $slew_rows -] >= 0} {
  lappend lines "A limit of none means that the mode's constraints set no clock-path slew limit on the clock."
}
set overs {}
foreach row $slew_overs {
  lassign $row mode corner clock pin transition slew limit
  dict lappend overs [list $corner $clock $pin $transition $slew $limit] $mode
}
foreach key [lrange [dict keys $overs] 0 49] {
  lassign $key corner clock pin transition slew limit
  lappend lines [format "over: %s %s %s %s %.3f ns, limit %.3f ns (%s)" $corner $clock $pin $transition $slew $limit \
    [join [dict get $overs $key] {, }]]
}
if {[dict size $overs] > 50} {
  lappend lines "over: [expr {[dict size $overs] - 50}] more"
}

lappend lines ""
set values [lsort -unique [dict values $spare_pins]]
if {[dict size $spare_pins] == [llength $sessions] && [llength $values] == 1} {
  lappend lines "Spare flops with CLK on a tie cell, not counted as unclocked: $values"
} else {
  lappend lines "Spare flops with CLK on a tie cell, not counted as unclocked: [join [dict values [dict map {session count} $spare_pins {format "%s %s" $session $count}]] {, }]"
}

if {$unclocked ne ""} {
  lappend lines ""
  foreach item [lrange $unclocked 0 49] {
    lappend lines "no clock reaches [lindex $item 2] in [lindex $item 0] at the [lindex $item 1] corner"
  }
  foreach mode_corner [lsort -unique [lmap item $unclocked {lrange $item 0 1}]] {
    set count [llength [lsearch -all -exact [lmap item $unclocked {lrange $item 0 1}] $mode_corner]]
    lassign $mode_corner mode corner
    dict lappend misses "$corner corner, $count clock pins without a clock" $mode
  }
}

# figures of the judged clock at the slow corner, and the worst slew of any clock
set figures {insertion_ocv 0.0 skew_ocv 0.0 insertion_none 0.0 skew_none 0.0}
foreach row $rows {
  lassign $row mode corner clock derates sinks earliest latest skew
  if {$clock eq $judged_clock && $corner eq $figure_corner} {
    dict set figures insertion_$derates [expr {max([dict get $figures insertion_$derates], $latest)}]
    dict set figures skew_$derates [expr {max([dict get $figures skew_$derates], $skew)}]
  }
}
set worst_slew 0.0
foreach row $slew_rows {
  set worst_slew [expr {max($worst_slew, [lindex $row 4])}]
}
lappend lines ""
lappend lines "Figures ($judged_clock at the $figure_corner corner, worst mode; slew of every clock, mode and corner)"
lappend lines ""
lappend lines [format "clock_insertion_ns %.3f" [dict get $figures insertion_ocv]]
lappend lines [format "clock_skew_ns %.3f" [dict get $figures skew_ocv]]
lappend lines [format "clock_insertion_nominal_ns %.3f" [dict get $figures insertion_none]]
lappend lines [format "clock_skew_nominal_ns %.3f" [dict get $figures skew_none]]
lappend lines [format "clock_slew_ns %.3f" $worst_slew]
lappend lines ""
if {$misses eq ""} {
  set verdict "CLOCK PASS"
} else {
  set verdict "CLOCK FAIL: [join [lmap {miss modes} $misses {format "%s (%s)" $miss [join $modes {, }]}] {, }]"
}
lappend lines $verdict

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$misses eq "" ? 0 : 1}]
