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

# Latencies below are measured without derates at the slow corner, on placement estimates.
unset_timing_derate
estimate_parasitics -placement

source flow/clock_tree.tcl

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

# root buffer at the clock pin
# The builder puts the root buffer at the centre of the root net's sinks, 1,000 um from the pin,
# and reaches the root gate through two more levels, so the pin gets a buffer of its own.
set pin [$block findBTerm clk_core]
set port_net [$pin getNet]
set pin_box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
set port_loads [net_loads $port_net]
set root_buffer [new_buffer clkbuf_port_clk_core sg13g2_buf_16 $port_net [$pin_box xMin] [expr {[$pin_box yMax] + 12000}]]
set root_net [[$root_buffer findITerm X] getNet]
move_loads $port_loads $root_net

# tck buffer at its pin
# The builder's first tck buffer stands at the centre of the TAP's registers, and on release 1.1 the
# port's wire to it reached 0.52 ns of slew at the slow corner, over the clock limit of 0.25 ns.
set tck_pin [$block findBTerm tck]
set tck_box [lindex [[lindex [$tck_pin getBPins] 0] getBoxes] 0]
set core_box [$block getCoreArea]
set tck_x [expr {min(max(([$tck_box xMin] + [$tck_box xMax]) / 2, [$core_box xMin] + 12000), [$core_box xMax] - 12000)}]
set tck_y [expr {min(max(([$tck_box yMin] + [$tck_box yMax]) / 2, [$core_box yMin] + 12000), [$core_box yMax] - 12000)}]
set tck_loads [net_loads [$tck_pin getNet]]
set tck_buffer [new_buffer clkbuf_port_tck sg13g2_buf_8 [$tck_pin getNet] $tck_x $tck_y]
move_loads $tck_loads [[$tck_buffer findITerm X] getNet]

# root gate straight from the root buffer
# The gate stands beside the root buffer, south of the profile strip, and its first buffer follows it
# below. The strip is then crossed after the gate rather than before it, and the units south of the
# strip are reached without crossing it (south branches, below).
set root_gate [$block findInst u_gate_root.u_cell]
move_loads [list [$root_gate findITerm CLK]] $root_net
place_at $root_gate [$pin_box xMin] [expr {[$pin_box yMax] + 24000}]

# correlator gate from the top of the root gate's tree
# The lanes sit below three gates, the deepest branch of the tree, so their unit gate skips the two
# lower levels of the root gate's tree.
set corr_gate [$block findInst u_gate_corr.u_cell]
set top_net [[[$block findInst clkbuf_0_gclk_root] findITerm X] getNet]
move_loads [list [$corr_gate findITerm CLK]] $top_net

# delay buffers out
# The builder balances with chains of its largest buffer and with dummy loads (inverters named
# clkload). The chains and the buffers that drive nothing are taken out of the clk_core tree, and
# its branches are balanced again below with delay cells. The dummy loads are taken out after the
# sizing, below. The trees of clk_reg and tck keep the builder's balance.
set core_nets [tree_nets $root_net]
foreach inst [$block getInsts] {
  set output [tree_output $inst]
  if {[string match clk* [$inst getName]] && [string match sg13g2_buf* [[$inst getMaster] getName]]
      && [dict exists $core_nets [[[tree_input $inst] getNet] getName]]
      && ([$output getNet] eq "NULL" || ![llength [net_loads [$output getNet]]])} {
    set net [$output getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_*_clk_core [$inst getName]]} {
    remove_buffer $inst
    incr removed
  }
}
puts "cts: $removed delay buffers removed"

# first buffers of the gated trees next to their gate
# A gate drives up to 140 um of wire to the root of its tree otherwise, at 0.3 ns. Every gate of
# clk_core is included, once the delay buffers are gone. With only the root and correlator gates
# moved, the root gate and the memories' BIST gates, which also drive a register tree 7 to 113 um
# away, took 0.32 to 0.42 ns on global routes, and the other gates 0.20 to 0.25 ns.
set core_nets [tree_nets $root_net]
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]
      || ![dict exists $core_nets [[[$gate findITerm CLK] getNet] getName]]} {
    continue
  }
  lassign [$gate getLocation] x y
  foreach iterm [net_loads [[$gate findITerm GCLK] getNet]] {
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      place_at [$iterm getInst] $x $y
    }
  }
}

# buffers of the clk_core tree that drive sinks alone
proc leaf_drivers {root_net} {
  set leaves {}
  set core_nets [tree_nets $root_net]
  foreach net [[ord::get_db_block] getNets] {
    set driver [net_driver $net]
    if {![dict exists $core_nets [$net getName]] || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set loads [net_loads $net]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]] || ![llength $loads]} {
      continue
    }
    set sinks_only 1
    foreach iterm $loads {
      if {![is_sink $iterm]} {
        set sinks_only 0
        break
      }
    }
    if {$sinks_only} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# leaf clusters
# The H-tree leaves of the sparse register trees (gclk_root_regs, clk_core_regs) cover up to
# 400 um, and some cross the profile strip, which the routed wire has to go around through a
# channel. Such a leaf is split by side of the strip and then halved until each part spans at most
# 120 um, and each part gets a driver of its own.
set strip_box [[$block findInst [lindex $macro_profile 0]] getBBox]
set strip_low [$strip_box yMin]
set strip_high [$strip_box yMax]
set cluster_span 120000
proc split_group {members} {
  global strip_low strip_high cluster_span
  set xs {}
  set ys {}
  set sides {}
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend sides [expr {$y < $strip_low ? 0 : ($y > $strip_high ? 2 : 1)}]
  }
  if {[llength [lsort -unique $sides]] > 1} {
    set groups {}
    foreach side [lsort -unique $sides] {
      set part {}
      foreach iterm $members member_side $sides {
        if {$member_side == $side} {
          lappend part $iterm
        }
      }
      lappend groups {*}[split_group $part]
    }
    return $groups
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $cluster_span || [llength $members] < 2} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $members {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
  set high [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
  return [concat [split_group $low] [split_group $high]]
}

set split_leaves 0
set split_levels 0
foreach leaf [leaf_drivers $root_net] {
  set net [[$leaf findITerm X] getNet]
  set groups [split_group [net_loads $net]]
  if {[llength $groups] < 2} {
    continue
  }
  # The parts hang from the leaf's own input net where its fanout stays within 8, so that a split
  # leaf is no level deeper than the others: the leaf keeps the first part and each other part gets
  # a driver beside it. On the tree of d2b6130 a part driven by a buffer below the leaf made the
  # FIR's sum registers the latest sinks, 0.06 ns later than on the tree of 4bbcce2, and the
  # balancing delayed every other branch to them.
  set input_net [[tree_input $leaf] getNet]
  if {[llength [net_loads $input_net]] + [llength $groups] - 1 <= 8} {
    set master [[$leaf getMaster] getName]
    lassign [centre [lindex $groups 0]] x y
    place_at $leaf $x $y
    set index 0
    foreach members [lrange $groups 1 end] {
      set buffer [new_buffer "[$leaf getName]_part[incr index]" $master $input_net {*}[centre $members]]
      move_loads $members [[$buffer findITerm X] getNet]
    }
  } else {
    set index 0
    foreach members $groups {
      set buffer [new_buffer "[$leaf getName]_local$index" sg13g2_buf_4 $net {*}[centre $members]]
      move_loads $members [[$buffer findITerm X] getNet]
      incr index
    }
    incr split_levels
  }
  incr split_leaves
}
puts "cts: $split_leaves leaf nets split into clusters, $split_levels of them by a level of buffers below the leaf"

# leaf drivers
# A leaf of eight sinks within 60 um loads a driver with about 40 fF, which sg13g2_buf_4 drives at
# under 120 ps at the slow corner. A leaf that is slower gets the next size.
set leaves [leaf_drivers $root_net]
foreach leaf $leaves {
  $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
}
estimate_parasitics -placement
foreach size {sg13g2_buf_8 sg13g2_buf_16} {
  set resized 0
  foreach leaf $leaves {
    set worst 0.0
    foreach iterm [net_loads [[$leaf findITerm X] getNet]] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    if {$worst > 0.12} {
      $leaf swapMaster [[ord::get_db] findMaster $size]
      incr resized
    }
  }
  puts "cts: $resized leaf drivers to $size"
  estimate_parasitics -placement
}

# trunk drivers
# The builder drives most of the trunk with sg13g2_buf_16, and the trees above the unit gates
# toggle every cycle at every load. On the final netlist of 1d150a3 the root gate's tree drew 2.07 mW
# of the 21.38 mW at partial load, 1.30 mW of it in 38 sg13g2_buf_16. Every other buffer of the
# clk_core tree, apart from the one at the pin, is taken down to sg13g2_buf_8, and goes back up
# where a load sees more than 120 ps of slew at the slow corner, or more than 200 ps in the part of
# the tree that runs in every cycle (the port's tree and the root gate's, down to the unit gates).
# The bounds hold on placement estimates here, before balancing and routing: on release 1.1's
# routed tree 11 loads of the always-running part read over 200 ps, up to 308 ps at ACC's BIST
# clock pin (365 ps on release 1.0).
# A buffer there draws its power at every load, while one below a unit gate draws it only while the
# unit works. On trial t7 the 200 ps bound took the root gate's tree from 1.840 to 1.672 mW at
# partial load, and clk_core's latest sink stayed at 2.802 ns with 0.435 ns of skew.
set trunk {}
foreach name [dict keys [tree_nets $root_net]] {
  set driver [net_driver [$block findNet $name]]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {$inst eq $root_buffer || [lsearch -exact $leaves $inst] >= 0 || ![string match sg13g2_buf_16 [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  lappend trunk $inst
}
estimate_parasitics -placement
# nets of the part of the tree that runs in every cycle: the port's, the root gate's and the
# buffers below it down to the unit gates
set running [dict create]
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  dict set running [$net getName] 1
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set output [tree_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"
        && (![string match sg13g2_slgcp* [[$inst getMaster] getName]] || [$inst getName] eq "u_gate_root.u_cell")} {
      lappend pending [$output getNet]
    }
  }
}
set restored 0
foreach inst $trunk {
  set worst 0.0
  foreach iterm [net_loads [[$inst findITerm X] getNet]] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  if {$worst > ([dict exists $running [[[$inst findITerm X] getNet] getName]] ? 0.2 : 0.12)} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    incr restored
  }
}
puts "cts: [expr {[llength $trunk] - $restored}] trunk buffers to sg13g2_buf_8, $restored kept at sg13g2_buf_16"
estimate_parasitics -placement

# clk_reg and tck trees
# The builder leaves the register and test clock trees at sg13g2_buf_16 throughout. Their parts
# above the gates run in every cycle of their clocks: on the final netlist of release 1.0 they drew
# 0.155 and 0.062 mW at every load. Leaf drivers become sg13g2_buf_4 and every other buffer, the
# port's and the builder's delay buffers among them, sg13g2_buf_8, and any of them goes back to
# sg13g2_buf_16 where a load sees more than 120 ps of slew at the slow corner on placement
# estimates. The delay buffers are not balanced again, so the tck tree's skew rose from 0.384 to
# 0.465 ns on release 1.1 (no limit binds it). On trial t7 the two trees drew 0.084 and 0.034 mW.
foreach port {clk_reg tck} {
  set port_tree [[$block findBTerm $port] getNet]
  set port_leaves [leaf_drivers $port_tree]
  foreach leaf $port_leaves {
    $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
  }
  set port_trunk {}
  foreach name [dict keys [tree_nets $port_tree]] {
    set driver [net_driver [$block findNet $name]]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[lsearch -exact $port_leaves $inst] < 0 && [string match sg13g2_buf_16 [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      lappend port_trunk $inst
    }
  }
  estimate_parasitics -placement
  set upsized 0
  foreach inst [concat $port_leaves $port_trunk] {
    set worst 0.0
    foreach iterm [net_loads [[$inst findITerm X] getNet]] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    if {$worst > 0.12} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
      incr upsized
    }
  }
  puts "cts: $port tree, [llength $port_leaves] leaf drivers to sg13g2_buf_4, [llength $port_trunk] trunk buffers to sg13g2_buf_8, $upsized back to sg13g2_buf_16"
  estimate_parasitics -placement
}

# dummy loads out
# The builder's dummy loads (inverters named clkload) balance its own tree, and clk_core's is
# balanced again below with delay cells. On the tree of release 1.1, 277 of them hung on the part
# of clk_core that runs in every enabled cycle. They go only now, once every driver has its size:
# taken out before the sizing, the nets that had driven one beside their sinks became leaves with
# sg13g2_buf_4 drivers, and the latest sink on global routes went from 2.70 to 3.39 ns.
set dummies 0
set core_nets [tree_nets [[$block findBTerm clk_core] getNet]]
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]] && [dict exists $core_nets [[[$inst findITerm A] getNet] getName]]} {
    odb::dbInst_destroy $inst
    incr dummies
  }
}
puts "cts: $dummies dummy loads removed"

# Drivers whose nets now reach only sinks are sized as leaves.
set new_leaves {}
foreach leaf [leaf_drivers $root_net] {
  if {[lsearch -exact $leaves $leaf] < 0 && [[$leaf getMaster] getName] ne "sg13g2_buf_4"} {
    $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    lappend new_leaves $leaf
  }
}
estimate_parasitics -placement
set resized 0
foreach leaf $new_leaves {
  if {[load_slew [[$leaf findITerm X] getNet]] > 0.12} {
    $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    incr resized
  }
}
estimate_parasitics -placement
puts "cts: [llength $new_leaves] drivers of former dummy loads sized as leaves, $resized of them at sg13g2_buf_8"

# fanout of the clock nets
# The builder leaves the root buffer of a small gated tree driving up to 32 leaf buffers, over
# Liberty's fanout limit, so those loads are split among added buffers of the driver's size, each
# placed at the middle of its loads.
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr added [split_fanout $net $cts_cluster_size]
  }
}
puts "cts: $added buffers added to split clock fanout"
estimate_parasitics -placement

# strip crossings
# A clock net whose loads lie on both sides of the profile strip is routed through one of its
# channels, on a detour that the estimates before routing see only in part, and that changed by up
# to 0.13 ns between the global routes of one tree before and after the repair. The loads across
# the strip get a buffer of the driver's size at the far mouth of the nearest channel, so that the
# detour is a wire to that buffer, whose length the estimates see.
set strip_west [[$block findInst [lindex $macro_profile 0]] getBBox]
set strip_east [[$block findInst [lindex $macro_profile 1]] getBBox]
set column_edge 0
foreach name $macro_column {
  set column_edge [expr {max($column_edge, [[[$block findInst $name] getBBox] xMax])}]
}
set channels [list [expr {($column_edge + [$strip_west xMin]) / 2}] \
  [expr {([$strip_west xMax] + [$strip_east xMin]) / 2}] \
  [expr {([$strip_east xMax] + [[$block getCoreArea] xMax]) / 2}]]
proc strip_side {iterm} {
  set y [lindex [centre [list $iterm]] 1]
  expr {$y < $::strip_low ? "south" : ($y > $::strip_high ? "north" : "")}
}
# south branches
# The builder centres the root gate's tree on its sinks, north of the strip, so the units south of
# it hung from branches that crossed the strip twice: unbalanced, on the build of 1d150a3, the
# magnitude unit's registers came latest at 2.85 ns on placement estimates, 0.25 ns after the
# latest lane. Loads south of the strip on a net of that tree driven from north of it are moved to
# a buffer of their own, driven by the gate's first buffer. The search stops at clock gates.
set top_net [[[$block findInst clkbuf_0_gclk_root] findITerm X] getNet]
set root_tree {}
set pending [list $top_net]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  lappend root_tree $net
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set output [tree_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      lappend pending [$output getNet]
    }
  }
}
set south_branches 0
foreach net $root_tree {
  set driver [net_driver $net]
  if {$net eq $top_net || $driver eq "NULL" || [strip_side $driver] ne "north"} {
    continue
  }
  set south {}
  foreach iterm [net_loads $net] {
    if {[strip_side $iterm] eq "south"} {
      lappend south $iterm
    }
  }
  if {![llength $south]} {
    continue
  }
  lassign [centre $south] x y
  set buffer [new_buffer "clkbuf_south_[incr south_branches]" sg13g2_buf_16 $top_net $x $y]
  move_loads $south [[$buffer findITerm X] getNet]
}
puts "cts: $south_branches south branches from the root gate's first buffer"

set crossings 0
foreach name [dict keys [tree_nets $root_net]] {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set side [strip_side $driver]
  set far {}
  foreach iterm [net_loads $net] {
    set load_side [strip_side $iterm]
    if {$side ne "" && $load_side ne "" && $load_side ne $side} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set driver_x [lindex [centre [list $driver]] 0]
  lassign [centre $far] far_x
  set channel [lindex [lsort -integer -index 1 [lmap x $channels {list $x [expr {abs($driver_x - $x) + abs($x - $far_x)}]}]] 0 0]
  set y [expr {$side eq "north" ? $strip_low - 6000 : $strip_high + 6000}]
  set master [[$driver getInst] getMaster]
  set master [expr {[string match sg13g2_buf* [$master getName]] ? [$master getName] : "sg13g2_buf_16"}]
  set buffer [new_buffer "clkbuf_cross_[incr crossings]" $master $net $channel $y]
  move_loads $far [[$buffer findITerm X] getNet]
}
puts "cts: $crossings strip crossings buffered"
estimate_parasitics -placement

# global routes of the tree
# The tree is balanced on global routes, because routes around the macro strips and through their
# channels run longer than the placement estimate. On the tree of 0ba9a67 global routes gave each
# sink's routed and extracted arrival to 0.07 ns (one standard deviation) with no offset, where the
# placement estimate read 0.10 ns early on average and up to 0.35 ns early on the branches that
# cross the profile strip. Metal4 over the strip is blocked for these routes as at global route.
source flow/routing.tcl
set metal4 [[ord::get_db_tech] findLayer Metal4]
set strip_obstructions {}
foreach name $macro_profile {
  set box [[$block findInst $name] getBBox]
  lappend strip_obstructions [odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
detailed_placement
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing

# clock slews on global routes
# Every clock pin must stay under the constraints' 0.25 ns at the slow corner on the routed tree.
# Drivers are sized here to 0.21 ns on global routes, before the balancing reads the arrivals, and
# the ECO sizes them again on the routed tree at the sign-off capacitance.
set clock_slew_bound 0.21
global_route -start_incremental
puts "cts: [clock_slew_repair $clock_slew_bound 3 {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing; global_route -start_incremental}] clock drivers upsized for slew on global routes"
global_route -end_incremental
estimate_parasitics -global_routing

# trunk buffers of early branches
# A branch whose latest sink comes well before the tree's latest is padded with delay cells during
# the balancing, so its trunk buffers can be slower. They go down to sg13g2_buf_4 wherever every
# load stays under 0.15 ns of slew, which costs their branch less padding as well as less power.
# This is judged on global routes: on placement estimates the same choice put the latest sink at
# 3.03 ns on global routes, against 2.65 ns estimated.
set arrivals [dict create]
set tree_latest [lindex [sink_range $root_net] 1]
set early_trunk {}
foreach name [dict keys [tree_nets $root_net]] {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$inst eq $root_buffer || $master ni {sg13g2_buf_8 sg13g2_buf_16} || [llength [leaf_drivers_of $net]]} {
    continue
  }
  if {[lindex [sink_range $net] 1] > $tree_latest - 0.4} {
    continue
  }
  lappend early_trunk [list $inst $master]
}
global_route -start_incremental
foreach entry $early_trunk {
  [lindex $entry 0] swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
set restored 0
foreach entry $early_trunk {
  lassign $entry inst master
  if {[load_slew [[$inst findITerm X] getNet]] > 0.15} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# A slower trunk can make its branch the latest. On the tree of a618b53 the sizing took the latest
# sink from 2.806 to 2.945 ns, on the BIST engine's branch, and the balancing then delayed every
# other branch to it. A buffer whose branch now ends within 0.1 ns of the tree's latest goes back
# to its size, in rounds, since a restored buffer changes the loads above it.
for {set round 0} {$round < 4} {incr round} {
  set arrivals [dict create]
  set late {}
  foreach entry $early_trunk {
    lassign $entry inst master
    if {[[$inst getMaster] getName] ne $master && [lindex [sink_range [[$inst findITerm X] getNet]] 1] > $tree_latest - 0.1} {
      lappend late $entry
    }
  }
  if {![llength $late]} {
    break
  }
  global_route -start_incremental
  foreach entry $late {
    lassign $entry inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "cts: [llength $late] trunk buffers restored on branches that ended late"
}
set arrivals [dict create]
puts "cts: [expr {[llength $early_trunk] - $restored}] trunk buffers of early branches to sg13g2_buf_4, latest sink [format %.3f $tree_latest] ns before, [format %.3f [lindex [sink_range $root_net] 1]] ns after, on global routes"
set arrivals [dict create]

# balance
# Every branch is delayed to the latest sink of the unbalanced tree, with the delay inserted where
# the branch splits off. Delay cells cost a fraction of the buffers' power for the same delay.
# Each step is taken at 80% of the remaining gap, and a few rounds close it, because a cell's delay
# depends on the load that it drives.
set arrivals [dict create]
# The target sits 0.05 ns under the latest sink, and the trim may take a branch's earliest sink down
# to 0.18 ns under the target, within the 0.6 ns skew limit. With the target at the latest sink and
# a floor 0.12 ns under it, the clean run of 1d150a3 ended its rounds at 2.83 to 3.16 ns, every
# sink behind one delay cell or more, and the routed tree came out at 3.068 ns.
set target [expr {[lindex [sink_range $root_net] 1] - 0.05}]
puts "cts: unbalanced sinks [sink_range $root_net] ns on global routes"
set delay_cells {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd1_1 0.32 sg13g2_buf_1 0.12}
set delay_count 0

# delay cells in front of pins of one net, largest first, and a driver for sinks
proc insert_delay {iterms amount driver} {
  global delay_cells delay_count
  set cells {}
  if {$driver ne ""} {
    if {$amount < 0.1} {
      return 0
    }
    set amount [expr {$amount - 0.1}]
  }
  foreach {cell step} $delay_cells {
    while {$amount >= $step} {
      lappend cells $cell
      set amount [expr {$amount - $step}]
    }
  }
  if {$driver ne ""} {
    lappend cells $driver
  }
  if {![llength $cells]} {
    return 0
  }
  set net [[lindex $iterms 0] getNet]
  lassign [centre $iterms] x y
  foreach cell $cells {
    set prefix [expr {$cell eq $driver ? "clkdrv" : "clkdly"}]
    set inst [new_buffer "${prefix}_[incr delay_count]" $cell $net $x $y]
    set net [[tree_output $inst] getNet]
  }
  move_loads $iterms $net
  return [llength $cells]
}

# Delay cells go below the clock gates. Above them, in the tree of the port and of the root gate,
# which runs in every cycle, they drew 0.47 mW at every load on clean-11, a fixed cost that the
# partial-load ratio cannot carry. A branch of that tree that reaches a gate is padded below it.
set always_on [dict create]
set gated_below [dict create]
proc is_gate {inst} {
  expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && [$inst getName] ne "u_gate_root.u_cell"}
}

proc mark_gated {net} {
  dict set ::always_on [$net getName] 1
  set gated 0
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set output [tree_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[is_gate $inst] || [mark_gated [$output getNet]]} {
      set gated 1
    }
  }
  if {$gated} {
    dict set ::gated_below [$net getName] 1
  }
  return $gated
}

proc padded_above_gate {net iterm} {
  set inst [$iterm getInst]
  expr {[dict exists $::always_on [$net getName]] && ([is_gate $inst] || [dict exists $::gated_below [[[tree_output $inst] getNet] getName]])}
}

proc pad {net target tolerance} {
  set count 0
  set early {}
  foreach iterm [net_loads $net] {
    set output [tree_output [$iterm getInst]]
    if {$output eq "NULL"} {
      if {[is_sink $iterm] && [arrival $iterm] < $target - $tolerance} {
        lappend early [list [arrival $iterm] $iterm]
      }
      continue
    }
    if {[$output getNet] eq "NULL"} {
      continue
    }
    lassign [sink_range [$output getNet]] lo hi
    if {$hi < -1e8} {
      continue
    }
    set inserted 0
    if {$hi < $target - $tolerance && ![padded_above_gate $net $iterm]} {
      set inserted [insert_delay [list $iterm] [expr {0.8 * ($target - $hi)}] ""]
      incr count $inserted
    }
    if {!$inserted && $lo < $target - $tolerance} {
      incr count [pad [$output getNet] $target $tolerance]
    }
  }
  # Early sinks get a driver of their own, about 0.1 ns, and delay cells in front of it. Only sinks
  # within 0.1 ns of the earliest and 100 um of it share it, and the rest wait for the next round.
  # Grouped by time alone, one driver of the first trial with clock slew limits took two macro
  # clock pins 530 um apart, at 0.28 ns of slew as an sg13g2_buf_16.
  if {[llength $early]} {
    set early [lsort -real -index 0 $early]
    lassign [centre [list [lindex $early 0 1]]] first_x first_y
    set group {}
    foreach entry $early {
      lassign $entry time iterm
      if {$time > [lindex $early 0 0] + 0.1} {
        break
      }
      lassign [centre [list $iterm]] x y
      if {abs($x - $first_x) + abs($y - $first_y) > 100000} {
        continue
      }
      lappend group $iterm
      set latest $time
    }
    incr count [insert_delay $group [expr {0.8 * ($target - $latest)}] sg13g2_buf_4]
  }
  return $count
}

# delay cells taken out where sinks are late
# Cells are taken from a chain only as far as its earliest sink can afford, so that a chain in
# front of a branch with a wide spread does not pull that branch's early sinks further ahead. The
# late sinks of such a branch are left to the chains below it. A chain below one that was trimmed
# waits for the next round, when its arrivals have been measured again.
proc trim {root_net limit floor} {
  set trimmed 0
  set touched [dict create]
  foreach entry [lsort -real -index 0 [lmap chain [delay_chains clkdly_*] {list [arrival [tree_input [lindex $chain 0]]] $chain}]] {
    set chain [lindex $entry 1]
    if {[dict exists $touched [[[tree_input [lindex $chain 0]] getNet] getName]]} {
      continue
    }
    set below [[tree_output [lindex $chain end]] getNet]
    lassign [sink_range $below] lo hi
    set excess [expr {$hi - $limit}]
    set budget [expr {$lo - $floor}]
    if {$excess <= 0 || $budget <= 0} {
      continue
    }
    set cells [lsort -real -index 0 [lmap inst $chain {list [expr {[arrival [tree_output $inst]] - [arrival [tree_input $inst]]}] $inst}]]
    set removal {}
    foreach cell $cells {
      if {[lindex $cell 0] >= $excess && [lindex $cell 0] <= $budget} {
        set removal [list [lindex $cell 1]]
        break
      }
    }
    if {![llength $removal]} {
      set removed 0.0
      foreach cell [lreverse $cells] {
        lassign $cell delay inst
        if {$removed + $delay <= $budget} {
          lappend removal $inst
          set removed [expr {$removed + $delay}]
        }
        if {$removed >= $excess} {
          break
        }
      }
    }
    if {![llength $removal]} {
      continue
    }
    set touched [dict merge $touched [tree_nets $below]]
    # A removed cell's loads join its input net, which stays within Liberty's fanout of 8. Without
    # this, the trims of clean-9 left clock nets with 12 and 15 loads.
    foreach inst $removal {
      set fanout [expr {[llength [net_loads [[tree_input $inst] getNet]]] - 1 + [llength [net_loads [[tree_output $inst] getNet]]]}]
      if {$fanout > 8} {
        continue
      }
      remove_buffer $inst
      incr trimmed
    }
  }
  return $trimmed
}

# parasitics after legalization
# Delay cells are inserted at the pins that they drive and spread out by legalization, which
# moved the latest sinks of 0ba9a67 0.1 ns later after the last trim. Each round is therefore
# measured on legal positions, with the changed nets routed again.
proc measure {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set ::arrivals [dict create]
}

proc balance_round {root_net target tolerance floor} {
  global_route -start_incremental
  set added [pad $root_net $target $tolerance]
  measure
  global_route -start_incremental
  set trimmed [trim $root_net [expr {$target + 0.02}] $floor]
  measure
  puts "cts: $added delay cells added, $trimmed removed, sinks [sink_range $root_net] ns"
  expr {$added + $trimmed}
}

mark_gated $root_net
foreach tolerance {0.06 0.06 0.06 0.06 0.04 0.04 0.04 0.04} {
  if {![balance_round $root_net $target $tolerance [expr {$target - 0.18}]]} {
    break
  }
}
global_route -start_incremental
puts "cts: [clock_slew_repair $clock_slew_bound 3 {measure; global_route -start_incremental}] clock drivers upsized for slew after balancing"
measure
puts "cts: clk_core sinks [sink_range $root_net] ns on global routes"
foreach obstruction $strip_obstructions {
  odb::dbObstruction_destroy $obstruction
}

estimate_parasitics -placement
set arrivals [dict create]
puts "cts: clk_core sinks [sink_range $root_net] ns after placement"
write_db $build_dir/tree.odb
