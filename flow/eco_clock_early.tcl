source flow/load.tcl
load_design $::env(EARLY_ODB)
read_spef $::env(EARLY_SPEF)
set_propagated_clock [all_clocks]
unset_timing_derate

# early and late arrivals at the clk_core sinks, slow corner, no derates
# The ECO's own session holds both corners, where an early arrival is the fast corner's.
set channel [open $::env(EARLY_OUT).tmp w]
set count 0
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  puts $channel [format "%s\t%.4f\t%.4f" [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  incr count
}
close $channel
if {$count == 0} {
  puts "eco clock: no clk_core clock pins found"
  exit 1
}
file rename -force $::env(EARLY_OUT).tmp $::env(EARLY_OUT)
puts "eco clock: early arrivals of $count clk_core clock pins"
