source flow/config.tcl

set odb_file $::env(CHECK_ODB)
set mode $::env(CHECK_MODE)
read_db $odb_file
read_liberty $stdcell_slow_lib
foreach lib $sram_slow_libs {
  read_liberty $lib
}
read_sdc flow/constraints/$mode.sdc

set failures 0

# every endpoint constrained, every clock defined, no loop
# Spare flops (spare_*_flop_*) keep CLK on a tie cell until an ECO takes them, so register clock
# pins without a clock are listed here rather than by check_setup, with those flops counted apart.
puts "check_setup $mode begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_input_delay -loops -generated_clocks
set unclocked {}
set spare_pins 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin clocks] ne ""} {
    continue
  }
  if {[string match spare_*_flop_*/CLK [get_full_name $pin]]} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {$driver ne "" && [get_property [get_cells -of_objects $driver] ref_name] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
      incr spare_pins
      continue
    }
  }
  lappend unclocked [get_full_name $pin]
}
if {[llength $unclocked] > 0} {
  puts "Warning: [llength $unclocked] register clock pins without a clock"
  foreach pin $unclocked {
    puts "  $pin"
  }
}
puts "check_setup $mode end"
puts "spare flops with CLK on a tie cell, not counted as unclocked: $spare_pins"

# macros placed, inside the die, apart
set block [ord::get_db_block]
set die [$block getDieArea]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "illegal macro: [$inst getName] outside the die or unplaced"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$box xMax] > [$obox xMin] && [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
      puts "illegal macro: [$inst getName] overlaps [$other getName]"
      incr failures
    }
  }
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  puts "unconnected supply pins: $open_supplies"
  incr failures
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "supply net $net_name: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "constraint and layout check $mode: $failures failed"
  exit 1
}
puts "constraint and layout check $mode: passed"
