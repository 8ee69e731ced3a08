source flow/config.tcl
read_db $build_dir/eco_check.odb
read_liberty $stdcell_slow_lib
foreach lib $sram_slow_libs {
  read_liberty $lib
}
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build_dir/eco_check.spef
read_spef $build_dir/eco_check.spef

# open pins
# A pin that the route leaves unconnected, with no router violation, shows as a driver with partial
# parasitics, and its pins without parasitics are listed under it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial] || ![regexp {Found \d+ unannotated drivers\.} $text]} {
  error "eco check: report_parasitic_annotation gave no counts"
}
set opens 0
set section [lindex [regexp -inline {Found \d+ partially unannotated drivers\.\n(.*)} $text] 1]
foreach line [split $section "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins $name]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  puts "eco check: open pin $name at ($x $y)"
  incr opens
}
if {$partial > 0} {
  error "eco check: $partial drivers with open pins, $opens pins"
}
