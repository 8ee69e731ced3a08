source flow/load.tcl
source flow/scan.tcl
load_design placed

set block [ord::get_db_block]
set_dont_use $resizer_dont_use
set_estimate_rc
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# clock tree
# Liberty limits every net to a fanout of 8, the clock included, so leaf clusters hold 8 sinks.
# The tree's nets take the default width and spacing (-apply_ndr none). With the builder's wider
# spacing, the clean rebuild of 31bf0b0 left one overflowing tile at the south mouth of the middle
# channel, where the root's nets, their balancing chains and reset cross the strip, and the global
# router spent 50 rip-up rounds on each clock net before it dropped that net's rule.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# latest arrival at a flop or macro clock pin below a clock net's driver, through buffers
proc latest_sink_arrival {driver} {
  set latest 0.0
  set pending [list [$driver getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_buf* [$master getName]]} {
        # the builder's dummy loads are buffers whose output is left open
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
  }
  return $latest
}

# delay buffers of fanout one on the buffered path to a pin, farthest first
proc delay_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      break
    }
    if {[string match delaybuf_* [$inst getName]] && [llength [$net getITerms]] == 2} {
      set chain [linsert $chain 0 $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# a buffer of fanout one is taken out, and its load joins its input net
proc remove_chain_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# delay chains
# The builder balances a gate that hangs on the free clock with a chain of delay buffers, and
# overshoots the rest of the tree by up to 0.3 ns. Such a chain is shortened until the gate's
# latest sink, without derates, is under the cap, which leaves room for the routed wires below the
# 3.0 ns limit.
set latency_cap 2.9
set step 0.1
unset_timing_derate
estimate_parasitics -placement
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gates $inst
  }
}
set trimmed 0
foreach gate_inst $gates {
  set latest [latest_sink_arrival [$gate_inst findITerm GCLK]]
  set chain [delay_chain [$gate_inst findITerm CLK]]
  set excess [expr {int(ceil(($latest - $latency_cap) / $step))}]
  if {$excess <= 0 || ![llength $chain]} {
    continue
  }
  foreach inst [lrange $chain 0 [expr {min($excess, [llength $chain]) - 1}]] {
    remove_chain_buffer $inst
    incr trimmed
  }
  estimate_parasitics -placement
}
puts "cts: $trimmed delay buffers removed"

# fanout of the clock nets
# The builder leaves the root buffer of a small gated tree driving up to 32 leaf buffers, over
# Liberty's fanout limit, so those loads are split among added buffers of the driver's size, each
# placed at the middle of its loads.
proc split_fanout {net limit} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= $limit} {
    return 0
  }
  set master [[$driver getInst] getMaster]
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  for {set group 0} {$group < $groups} {incr group} {
    set name "[[$driver getInst] getName]_split$group"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_clock"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    foreach member $members {
      set iterm [lindex $member 1]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  return $groups
}

set added 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr added [split_fanout $net $cts_cluster_size]
  }
}
puts "cts: $added buffers added to split clock fanout"

detailed_placement
write_db $build_dir/tree.odb
