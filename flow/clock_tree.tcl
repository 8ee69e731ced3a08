# tree cells and their clock pins
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master]} {
    return [$inst findITerm GCLK]
  }
  if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
    return [$inst findITerm X]
  }
  return NULL
}

proc tree_input {inst} {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Arrivals are read once a round and kept. A net that is changed loses its parasitics until the
# next estimate, so the sinks below it would read early for the rest of the round. On the build of
# 0ba9a67 that made the balancing delay whole branches by up to 0.3 ns too much.
set arrivals [dict create]
proc arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::arrivals $name]} {
    dict set ::arrivals $name [get_property [get_pins $name] arrival_max_rise]
  }
  dict get $::arrivals $name
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_sink {iterm} {
  set inst [$iterm getInst]
  if {[tree_output $inst] ne "NULL"} {
    return 0
  }
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

# earliest and latest sink arrival below a net
proc sink_range {net} {
  set lo 1e9
  set hi -1e9
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [net_loads $net] {
      set output [tree_output [$iterm getInst]]
      if {$output ne "NULL"} {
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[is_sink $iterm]} {
        set time [arrival $iterm]
        set lo [expr {min($lo, $time)}]
        set hi [expr {max($hi, $time)}]
      }
    }
  }
  return [list $lo $hi]
}

# nets of the tree below a net
proc tree_nets {net} {
  set nets [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    dict set nets [$net getName] 1
    foreach iterm [net_loads $net] {
      set output [tree_output [$iterm getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  place_at $inst $x $y
  return $inst
}

# a buffer is taken out, and its loads join its input net
proc remove_buffer {inst} {
  set input_net [[tree_input $inst] getNet]
  set output_net [[tree_output $inst] getNet]
  foreach iterm [net_loads $output_net] {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A macro's origin can lie hundreds of microns from its clock pin, so pins are placed by their shapes.
proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# chains of fanout one of the named cells, head first
proc delay_chains {pattern} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set input_net [[tree_input $inst] getNet]
    set driver [net_driver $input_net]
    if {$driver ne "NULL" && [string match $pattern [[$driver getInst] getName]] && [llength [net_loads $input_net]] == 1} {
      continue
    }
    set chain [list $inst]
    while {1} {
      set loads [net_loads [[tree_output [lindex $chain end]] getNet]]
      if {[llength $loads] != 1 || ![string match $pattern [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      lappend chain [[lindex $loads 0] getInst]
    }
    lappend chains $chain
  }
  return $chains
}

# worst slew at the loads of a net, rise or fall
proc load_slew {net} {
  set worst 0.0
  foreach iterm [net_loads $net] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# clock drivers over a slew bound
# Buffers go up one size a round, and with repeaters set one at the largest size gets a repeater.
# Delay cells and clock gates come in one size, so a load of theirs over the bound is only reported.
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc clock_slew_repair {bound rounds update {repeaters 0}} {
  global clock_buffer_sizes
  set block [ord::get_db_block]
  set resized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set over {}
    set fixed {}
    set split {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![llength [net_loads $net]] || [load_slew $net] <= $bound} {
        continue
      }
      set inst [$driver getInst]
      set index [lsearch -exact $clock_buffer_sizes [[$inst getMaster] getName]]
      if {$repeaters && $index == [llength $clock_buffer_sizes] - 1} {
        lappend split $inst
        continue
      }
      if {$index < 0 || $index == [llength $clock_buffer_sizes] - 1} {
        lappend fixed [format "%s %s %.3f" [$inst getName] [[$inst getMaster] getName] [load_slew $net]]
        continue
      }
      lappend over $inst
    }
    foreach inst $over {
      set index [lsearch -exact $clock_buffer_sizes [[$inst getMaster] getName]]
      $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffer_sizes [expr {$index + 1}]]]
    }
    # A driver at the largest size hands the half of its loads further from it, or its one load,
    # to a repeater of its own size, placed halfway along the wire to them. On the ECO of this tree a twin driven
    # from the driver's input loaded the sg13g2_buf_1 delay cell there up to 1.8 ns of slew.
    foreach inst $split {
      set net [[$inst findITerm X] getNet]
      set loads [lmap iterm [net_loads $net] {list {*}[centre [list $iterm]] $iterm}]
      set xs [lmap entry $loads {lindex $entry 0}]
      set ys [lmap entry $loads {lindex $entry 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set loads [lsort -integer -index $axis $loads]
      set half [expr {([llength $loads] + 1) / 2}]
      set low [lmap entry [lrange $loads 0 [expr {[llength $loads] - $half - 1}]] {lindex $entry 2}]
      set high [lmap entry [lrange $loads [expr {[llength $loads] - $half}] end] {lindex $entry 2}]
      lassign [centre [list [$inst findITerm X]]] here_x here_y
      set here [expr {$axis == 0 ? $here_x : $here_y}]
      set far [expr {![llength $low] || abs([lindex [centre $high] $axis] - $here) >= abs([lindex [centre $low] $axis] - $here) ? $high : $low}]
      lassign [centre $far] far_x far_y
      set index 0
      while {[$block findInst "[$inst getName]_repeater$index"] ne "NULL"} {
        incr index
      }
      set repeater [new_buffer "[$inst getName]_repeater$index" [[$inst getMaster] getName] $net \
        [expr {($here_x + $far_x) / 2}] [expr {($here_y + $far_y) / 2}]]
      move_loads $far [[$repeater findITerm X] getNet]
    }
    incr resized [expr {[llength $over] + [llength $split]}]
    eval $update
    if {![llength $over] && ![llength $split]} {
      break
    }
  }
  foreach line $fixed {
    puts "clock slew over $bound ns, driver not resized: $line"
  }
  return $resized
}

# the driver of a net if it drives sinks alone
proc leaf_drivers_of {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![llength [net_loads $net]]} {
    return {}
  }
  foreach iterm [net_loads $net] {
    if {![is_sink $iterm]} {
      return {}
    }
  }
  return [list [$driver getInst]]
}
