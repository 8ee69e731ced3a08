source flow/load.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners eco
set_propagated_clock [all_clocks]

# pins over their slew or capacitance limit at the sign-off corners
# Extraction and the capacitance scaling are the ECO's. Pins are checked with test_mode at 0, as the
# func and mbist modes set it, and at 1, as shift and capture do, since sign-off checks no net that a
# mode holds constant.
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec env EXTRACT_ODB=$build_dir/eco.odb EXTRACT_FACTOR=$factor EXTRACT_SPEF=$build_dir/eco_electrical_$corner.spef \
    openroad -no_init -exit flow/extract_corner.tcl >@stdout 2>@1
  read_spef -corner $corner $build_dir/eco_electrical_$corner.spef
}
set violators [dict create]
foreach test_mode {0 1} {
  set_case_analysis $test_mode [get_ports test_mode]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  puts "test_mode $test_mode\n$text"
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      dict set violators $pin 1
    }
  }
}
puts "eco electrical: [dict size $violators] pins over a limit"

# setup and hold on the extracted ECO
# The ECO times the clock nets that its clock step merges on the parasitics of the nets before, and
# on the trial of that step on clean-11's routed database sign-off found a setup path at -0.005 ns
# that the ECO had passed. Slack under 0.02 ns on the extraction sends the database to a further
# round, like a pin over a limit.
set_case_analysis 0 [get_ports test_mode]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco electrical: setup %.3f ns, hold %.3f ns" $setup $hold]
if {[dict size $violators] > 0 || $setup < 0.02 || $hold < 0.02} {
  exit 3
}
