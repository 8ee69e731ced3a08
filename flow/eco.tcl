source flow/load.tcl
source flow/corners.tcl
source flow/routing.tcl
set ::clock_tree_built 1
# The first round repairs the routed database, and a further round the ECO's own, when its
# extraction finds a pin over an electrical limit (flow/eco_electrical.tcl).
set eco_input routed
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input $::env(ECO_INPUT)
}
load_corners $eco_input

set block [ord::get_db_block]
set_dont_use $resizer_dont_use
set_propagated_clock [all_clocks]
set_estimate_rc
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# parasitics at the sign-off corners
# Sign-off extracts at the rules' nominal corner and times the slow corner with the capacitance
# raised by 12% and the fast corner with it lowered by 12%. The repair reads the same figures,
# because on nominal parasitics the flow read the worst setup path of 0ba9a67 at -0.009 ns where
# sign-off read -0.385 ns. Extraction runs in a session of its own, since it leaves the router's
# patches as wires that the router then refuses (DRT-1010).
set capacitance_factors {slow 1.12 fast 0.88}
foreach {corner factor} $capacitance_factors {
  exec env EXTRACT_ODB=$build_dir/$eco_input.odb EXTRACT_FACTOR=$factor EXTRACT_SPEF=$build_dir/eco_$corner.spef \
    openroad -no_init -exit flow/extract_corner.tcl >@stdout 2>@1
  read_spef -corner $corner $build_dir/eco_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The cells in place are locked, so that legalization moves only what the repair adds or resizes.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# repair
global_route -start_incremental

# clock slews at the sign-off capacitance
# Every clock pin is held to the constraints' 0.25 ns. Drivers over 0.24 ns go up a size while
# every clock net still has its extracted wire, before the clock step takes delay cells out.
source flow/clock_tree.tcl
puts "eco: [clock_slew_repair 0.24 3 {} 1] clock drivers upsized or given a repeater for slew"
source flow/eco_clock.tcl
unset_case_analysis [get_ports test_mode]

# strong drivers on long nets over the slew or capacitance limit
# A gate that drives a long routed net over its slew or capacitance limit gets an sg13g2_buf_8 beside
# it, which takes all its loads. The repair below reads no parasitics on the nets that it changes: on clean-10
# an o21ai_1 drove PROFILE A's write data 577 um to its macro input driver at 2.56 ns against
# 2.51 ns, and a second ECO round left it there.
# Nets are chosen at nine tenths of the constraints' data slew limit of 1.6 ns
# (flow/constraints/interfaces.sdc), since the ECO's own route moves wires again: on run 29 the first
# round gave PROFILE A's write data bit 3 a driver at 1.74 ns, and bit 11, under the limit then, read
# 1.62 ns after the second round.
set data_slew_limit 1.6
set_max_transition [expr {0.9 * $data_slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set_max_transition $data_slew_limit [current_design]
set slow_nets [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if {$net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      dict set slow_nets [$net getName] $net
    }
  }
}
set strong 0
dict for {name net} $slow_nets {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || ![llength $loads]} {
    continue
  }
  incr strong
  set index $strong
  while {[$block findInst "eco_drive_$index"] ne "NULL"} {
    incr index 1000
  }
  set buffer_name "eco_drive_$index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
  set output [odb::dbNet_create $block "${buffer_name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "eco: $strong long nets over the slew or capacitance limit get a strong driver"

repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
# The setup repair runs again while a pass gains on the worst path. On the ECO of trial t7 one pass
# ended with u_memories.u_acc.u_macro/B_MEN at -0.164 ns, on the kit's Liberty and the sign-off
# capacitance, and a second call of the repair on its final database brought the design to
# +0.019 ns. The repair aims 0.12 ns over zero, because the routed result reads less than the
# repair's last figure: with 0.03 ns (trial t8) the repair ended at +0.032 ns and sign-off read
# -0.022 ns, with 0.12 ns (trial t9) +0.123 ns and +0.068 ns. The repair times the nets that it
# adds or changes without wires (EST-0027), and the ECO's route and hold buffers follow it.
# The scan enable is held at 0 for the setup repair. Sign-off's modes hold it by case analysis, so
# it starts no timed path there, while the implementation constraints leave it free and read about
# -0.4 ns from it to the scan multiplexers. With it free, the repair of a618b53's layout spent its
# passes on those paths and stopped with u_fir.u_mac.product_qq[11] at -0.066 ns. Hold repair below
# sees it free again, for the shift paths.
set_case_analysis 0 [get_ports scan_en]
set setup_margin 0.12
set wns [sta::worst_slack -max]
for {set pass 1} {$pass <= 4} {incr pass} {
  repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $setup_margin
  set previous $wns
  set wns [sta::worst_slack -max]
  puts [format "eco: setup repair pass %d, worst slack %.3f ns" $pass $wns]
  if {$wns >= $setup_margin || $wns < $previous + 0.005} {
    break
  }
}
if {$wns < 0} {
  puts [format "eco: WARNING setup repair ends at %.3f ns, below zero" $wns]
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
# A resized cell keeps its place and its lock and grows over its neighbours, so it is released for
# legalization with the added cells. Locked, the make signoff of 52ab131 left 13 overlaps, which
# sign-off's DRC and LVS found as device markers and shorts.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getMaster]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on a new, resized or moved cell lose their wires, so that the router connects them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

source flow/eco_ripup.tcl
global_route -end_incremental
set_thread_count 8
# The router is held to 12 iterations: on the first ECO it stayed at 32 violations from the tenth
# iteration through an hour of stubborn-tile rounds. What remains is moved and routed again in
# flow/eco_fix.tcl.
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 12 -verbose 1

filler_placement $fill_cells
global_connect
write_db $build_dir/eco_first.odb
