source flow/load.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners final
set block [ord::get_db_block]
read_spef -corner slow $build_dir/final_slow.spef
read_spef -corner fast $build_dir/final_fast.spef
set_propagated_clock [all_clocks]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# spares that the patch took
set taken {}
set stream [open $build_dir/spares_taken.txt]
foreach line [split [string trim [read $stream]] \n] {
  lappend taken [lindex $line 1]
}
close $stream

# worst paths through each taken spare
set report $build_dir/eco_timing.txt
set stream [open $report w]
puts $stream [format "%-22s %-16s %9s %9s %7s %8s" spare cell setup hold slew "HPWL um"]
foreach name $taken {
  set inst [$block findInst $name]
  set output [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]
  set pin [get_pins $name/$output]
  set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min -corner fast] 0] slack]
  set slew [get_property $pin slew_max]
  set net [[$inst findITerm $output] getNet]
  set box [$net getTermBBox]
  set length [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
  puts $stream [format "%-22s %-16s %9.3f %9.3f %7.3f %8.1f" $name [[$inst getMaster] getName] $setup $hold $slew $length]
}
close $stream
puts [exec cat $report]

# changed nets and the clock
set clock_nets 0
set stream [open $build_dir/rerouted_nets.txt]
set changed [split [string trim [read $stream]] \n]
close $stream
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    incr clock_nets
    puts "eco1 report: clock net $name was rerouted"
  }
}
puts "eco1 report: [llength $changed] nets rerouted, $clock_nets of them clock nets"

# picture of the changed region
set x_min 1e12
set y_min 1e12
set x_max 0
set y_max 0
foreach name $taken {
  set box [[$block findInst $name] getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
  select -type Inst -name $name -highlight 0
}
# names with bus brackets are globs to select, so a net that it cannot match is left plain
foreach name $changed {
  catch {select -type Net -name $name -highlight 1}
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {60 * $dbu}]
save_image -resolution 0.5 -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} -display_option {{Nets/Clock} false} -area [list [expr {($x_min - $margin) / double($dbu)}] [expr {($y_min - $margin) / double($dbu)}] \
  [expr {($x_max + $margin) / double($dbu)}] [expr {($y_max + $margin) / double($dbu)}]] $build_dir/eco_region.png
save_image -resolution 1.5 $build_dir/eco_die.png
