# clk_core delay cells above late sinks, and below early ones
# The tree is balanced on global routes, and the detailed route moves its latest sinks most, since
# they sit behind the longest wires. On clean-11 the tree's balancing ended at 2.57 to 2.79 ns and
# the routed tree at sign-off's capacitance read 2.43 to 3.03 ns, 33 sinks over 2.9 ns behind the
# delay cells of two branches. Here the routed tree is read at the slow corner without derates, and
# delay cells are taken out of the chains above sinks later than eco_clock_latest, as far as the
# chain's earliest sink stays at eco_clock_earliest or later. Branches that end before
# eco_clock_earliest then get delay cells at their top.
# The limits hold with the func constraints' 5% derates (late arrivals 1.05 and early ones 0.95
# times these), and the two sinks furthest apart share little more than the pin's buffer. At 2.80
# and 2.46 ns the insertion delay is then 2.94 ns and the skew 0.60 ns less that buffer's
# pessimism, where release 1.1's routed tree (2.367 to 2.803 ns) read 0.635 ns.
source flow/clock_tree.tcl
set eco_clock_latest 2.80
set eco_clock_earliest 2.46

unset_timing_derate
set clock_root_net [[[$block findInst u_gate_root.u_cell] findITerm CLK] getNet]
while {[net_driver $clock_root_net] ne "NULL" && [tree_output [[net_driver $clock_root_net] getInst]] ne "NULL"} {
  set clock_root_net [[tree_input [[net_driver $clock_root_net] getInst]] getNet]
}
lassign [sink_range $clock_root_net] clock_earliest clock_latest
puts "eco clock: clk_core sinks $clock_earliest $clock_latest ns before"

# Chains are taken from the top. A chain's removal moves every sink below it, and chains further
# down read their sinks earlier by the same amount.
set shift [dict create]
set removal {}
set merged {}
foreach entry [lsort -real -index 0 [lmap chain [delay_chains clkdly_*] {list [arrival [tree_input [lindex $chain 0]]] $chain}]] {
  set chain [lindex $entry 1]
  set below [[tree_output [lindex $chain end]] getNet]
  set moved 0.0
  if {[dict exists $shift [$below getName]]} {
    set moved [dict get $shift [$below getName]]
  }
  lassign [sink_range $below] lo hi
  set excess [expr {$hi - $moved - $eco_clock_latest}]
  set budget [expr {$lo - $moved - $eco_clock_earliest}]
  if {$excess <= 0 || $budget <= 0} {
    continue
  }
  set cells [lsort -real -index 0 [lmap inst $chain {list [expr {[arrival [tree_output $inst]] - [arrival [tree_input $inst]]}] $inst}]]
  set taken {}
  set removed 0.0
  foreach cell $cells {
    if {[lindex $cell 0] >= $excess && [lindex $cell 0] <= $budget} {
      set taken [list [lindex $cell 1]]
      set removed [lindex $cell 0]
      break
    }
  }
  if {![llength $taken]} {
    foreach cell [lreverse $cells] {
      lassign $cell delay inst
      if {$removed + $delay <= $budget} {
        lappend taken $inst
        set removed [expr {$removed + $delay}]
      }
      if {$removed >= $excess} {
        break
      }
    }
  }
  # Without its last cell a chain's loads join the net above it, which stays within Liberty's
  # fanout of 8.
  if {[llength $taken] == [llength $chain]} {
    set above [llength [net_loads [[tree_input [lindex $chain 0]] getNet]]]
    if {$above - 1 + [llength [net_loads $below]] > 8} {
      set kept [lindex [lsort -real -index 0 [lmap inst $taken {list [expr {[arrival [tree_output $inst]] - [arrival [tree_input $inst]]}] $inst}]] 0]
      set taken [lsearch -all -inline -not -exact $taken [lindex $kept 1]]
      set removed [expr {$removed - [lindex $kept 0]}]
    }
  }
  if {![llength $taken]} {
    continue
  }
  puts [format "eco clock: %s sinks %.3f %.3f ns, %d of %d delay cells out, %.3f ns" \
    [[lindex $chain 0] getName] [expr {$lo - $moved}] [expr {$hi - $moved}] [llength $taken] [llength $chain] $removed]
  foreach name [dict keys [tree_nets $below]] {
    set earlier $removed
    if {[dict exists $shift $name]} {
      set earlier [expr {$earlier + [dict get $shift $name]}]
    }
    dict set shift $name $earlier
  }
  lappend removal {*}$taken
}

# Early branches get sg13g2_buf_1 cells, about 0.11 ns each, at the highest pin whose sinks all
# come before eco_clock_earliest, and never more than keeps them under eco_clock_latest. Branches
# below a clock gate get them under the gate. Early sinks that share a net with later ones are
# left as they are and counted.
set padded 0
set early_left 0
proc eco_pad {net} {
  global shift eco_clock_earliest eco_clock_latest padded early_left
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set output [tree_output $inst]
    set moved 0.0
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $shift [[$output getNet] getName]]} {
      set moved [dict get $shift [[$output getNet] getName]]
    }
    if {$output eq "NULL"} {
      if {[is_sink $iterm] && [arrival $iterm] < $eco_clock_earliest - 0.03} {
        incr early_left
      }
      continue
    }
    if {[$output getNet] eq "NULL"} {
      continue
    }
    lassign [sink_range [$output getNet]] lo hi
    set lo [expr {$lo - $moved}]
    set hi [expr {$hi - $moved}]
    if {$hi < -1e8 || $lo >= $eco_clock_earliest - 0.03} {
      continue
    }
    if {$hi < $eco_clock_earliest - 0.03 && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      set count [expr {max(1, min(round(($eco_clock_earliest + 0.04 - $hi) / 0.11), int(($eco_clock_latest - 0.05 - $hi) / 0.11)))}]
      if {$count < 1} {
        continue
      }
      lassign [centre [list $iterm]] x y
      set input_net $net
      for {set index 0} {$index < $count} {incr index} {
        set cell [new_buffer "eco_clkdly_[incr padded]" sg13g2_buf_1 $input_net $x $y]
        set input_net [[$cell findITerm X] getNet]
      }
      move_loads [list $iterm] $input_net
      continue
    }
    eco_pad [$output getNet]
  }
}
eco_pad $clock_root_net
puts "eco clock: $padded delay cells added above early branches, $early_left early sinks left on nets with later ones"

# A removed cell's loads join its input net, whose wire is routed again.
foreach inst $removal {
  set input_net [[tree_input $inst] getNet]
  remove_buffer $inst
  dict set merged [$input_net getName] $input_net
}
dict for {name net} $merged {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco clock: [llength $removal] delay cells taken out, [dict size $merged] clock nets routed again"

set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
