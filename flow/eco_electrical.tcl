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
if {[dict size $violators] > 0} {
  exit 3
}
