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

# setup and hold at the sign-off corners
# The ECO's clock step pads and speeds up branches whose new wires its repair cannot time, so a
# round that leaves a miss gets a further one on its own extraction. On the first candidate of
# release 1.2 one round left hold at -0.138 ns at REF A's address pins and setup at -0.003 ns.
# Setup is read with the scan enable at 0, as in the ECO's setup repair.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set setup [sta::worst_slack -max]
unset_case_analysis [get_ports scan_en]
set hold [sta::worst_slack -min]
puts [format "eco electrical: [dict size $violators] pins over a limit, worst setup %.3f ns, worst hold %.3f ns" $setup $hold]
if {[dict size $violators] > 0 || $setup < 0 || $hold < 0} {
  exit 3
}
