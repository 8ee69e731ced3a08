# clk_core delay cells above late sinks, and above early ones
# The tree is balanced on global routes, and the detailed route moves its latest sinks most, since
# they sit behind the longest wires. On clean-11 the tree's balancing ended at 2.57 to 2.79 ns and
# the routed tree at sign-off's capacitance read 2.43 to 3.03 ns, 33 sinks over 2.9 ns behind the
# delay cells of two branches. Here the routed tree is read at the slow corner without derates, and
# delay cells are taken out of the chains above sinks later than eco_clock_latest. Branches whose
# earliest sink comes before eco_clock_earliest then get delay cells at their top.
# The limits are met with the func constraints' 5% derates, under which a sink's late arrival is
# 1.05 times the one read here and an early one 0.95 times its early arrival, which the Liberty's
# pin capacitance ranges put about 0.055 ns under its late one. At 2.79 and 2.54 ns the insertion
# delay is then 2.93 ns and the skew 0.58 ns less the pessimism of the pin's buffer, where release
# 1.1's routed tree (2.367 to 2.803 ns) read 0.635 ns.
source flow/clock_tree.tcl
set eco_clock_latest 2.79
set eco_clock_earliest 2.54

unset_timing_derate
set clock_root_net [[[$block findInst u_gate_root.u_cell] findITerm CLK] getNet]
while {[net_driver $clock_root_net] ne "NULL" && [tree_output [[net_driver $clock_root_net] getInst]] ne "NULL"} {
  set clock_root_net [[tree_input [[net_driver $clock_root_net] getInst]] getNet]
}
lassign [sink_range $clock_root_net] clock_earliest clock_latest
puts "eco clock: clk_core sinks $clock_earliest $clock_latest ns before"

# Late branches that carry no delay cells to take out are made faster: every buffer between a sink
# later than eco_clock_latest and its clock gate goes up one size. On release 1.1's routed tree the
# latest sinks (MBIST signature registers and the search unit's scale register, at 2.83 ns) sat on
# branches that the balancing had left without delay cells.
set late_buffers [dict create]
set pending [list $clock_root_net]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [net_loads $net] {
    set output [tree_output [$iterm getInst]]
    if {$output ne "NULL"} {
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
      continue
    }
    if {![is_sink $iterm] || [arrival $iterm] <= $eco_clock_latest} {
      continue
    }
    set pin $iterm
    while {1} {
      set driver [net_driver [$pin getNet]]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[tree_output $inst] eq "NULL" || [string match sg13g2_slgcp* $master]} {
        break
      }
      if {$master in {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
        dict set late_buffers [$inst getName] $inst
      }
      set pin [tree_input $inst]
    }
  }
}
dict for {name inst} $late_buffers {
  set index [lsearch -exact $clock_buffer_sizes [[$inst getMaster] getName]]
  $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffer_sizes [expr {$index + 1}]]]
}
set arrivals [dict create]
lassign [sink_range $clock_root_net] clock_earliest clock_latest
puts "eco clock: [dict size $late_buffers] buffers above late sinks one size up, sinks $clock_earliest $clock_latest ns"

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
  set budget [expr {$lo - $moved - $eco_clock_earliest + 0.1}]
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

# Early branches get sg13g2_buf_1 cells, about 0.11 ns each, at the highest pin whose earliest
# sink comes before eco_clock_earliest, as many as their latest sink leaves room for under
# eco_clock_latest. The trim above may take a chain's earliest sink 0.1 ns under the bound, and
# this puts it back. Clock gates are padded below, and early sinks that share a net with later
# ones are left as they are and counted.
set padded 0
set early_left 0
proc eco_pad {net offset} {
  global shift eco_clock_earliest eco_clock_latest padded early_left
  set moved 0.0
  if {[dict exists $shift [$net getName]]} {
    set moved [dict get $shift [$net getName]]
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set output [tree_output $inst]
    if {$output eq "NULL"} {
      if {[is_sink $iterm] && [arrival $iterm] - $moved + $offset < $eco_clock_earliest - 0.03} {
        incr early_left
      }
      continue
    }
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set below_moved 0.0
    if {[dict exists $shift [[$output getNet] getName]]} {
      set below_moved [dict get $shift [[$output getNet] getName]]
    }
    lassign [sink_range [$output getNet]] lo hi
    set lo [expr {$lo - $below_moved + $offset}]
    set hi [expr {$hi - $below_moved + $offset}]
    if {$hi < -1e8 || $lo >= $eco_clock_earliest - 0.03} {
      continue
    }
    set count [expr {min(round(($eco_clock_earliest + 0.03 - $lo) / 0.11), int(($eco_clock_latest - 0.03 - $hi) / 0.11))}]
    if {$count >= 1 && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      lassign [centre [list $iterm]] x y
      set input_net $net
      for {set index 0} {$index < $count} {incr index} {
        set cell [new_buffer "eco_clkdly_[incr padded]" sg13g2_buf_1 $input_net $x $y]
        set input_net [[$cell findITerm X] getNet]
      }
      move_loads [list $iterm] $input_net
      if {$lo + 0.11 * $count >= $eco_clock_earliest - 0.03} {
        continue
      }
      eco_pad [$output getNet] [expr {$offset + 0.11 * $count}]
      continue
    }
    eco_pad [$output getNet] $offset
  }
}
eco_pad $clock_root_net 0.0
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
