source flow/load.tcl
source flow/corners.tcl
source flow/routing.tcl
source flow/eco_reroute.tcl
set ::clock_tree_built 1

# Setup repair by cell sizing on the hold stage's database.
# The ECO repairs setup on its own estimate of the routed wires and then routes and extracts. On
# run 32 its second round read +0.132 ns on that estimate and -0.032 ns once extracted, at two of
# the FIR's multiply-accumulate endpoints (product_ii[25] and [23]), on paths from a late operand
# register to an early product register. This stage times the database in every sign-off corner
# and mode in sessions of their own (flow/eco_setup_check.tcl), with the sign-off capacitance of
# each corner. Where an endpoint is under setup_margin at the slow corner, the cells on its worst
# path go one drive size up, one cell at a time: each candidate is tried and undone, and the one
# that raises the endpoint's slack most, without lowering the design's worst slack, is kept. Only
# combinational cells of the data path are sized; registers, clock tree cells, the hold stage's
# delay cells and the drivers of nets kept as built are not. The resized cells are legalized with
# every other cell locked, their nets and the wires that cross them are routed again, and the
# result is timed again in every session. A hold miss, or a worst setup slack lower than before,
# fails the stage.
set setup_margin 0.02
set modes {func mbist shift capture}
set max_changes 60

proc timing_sessions {database tag} {
  set spefs {}
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set spef $::build_dir/setup_${tag}_$corner.spef
    exec env EXTRACT_ODB=$database EXTRACT_FACTOR=$factor EXTRACT_SPEF=$spef \
      openroad -no_init -exit flow/extract_corner.tcl > $::build_dir/setup_extract_${tag}_$corner.log 2>@1
    dict set spefs $corner $spef
  }
  set commands {}
  foreach corner {slow fast} {
    foreach mode $::modes {
      set log $::build_dir/setup_check_${tag}_${corner}_$mode.log
      lappend commands "env SETUP_ODB=$database SETUP_CORNER=$corner SETUP_MODE=$mode SETUP_SPEF=[dict get $spefs $corner]\
        SETUP_MARGIN=$::setup_margin openroad -no_init -exit flow/eco_setup_check.tcl > $log 2>&1 || echo failed $log"
    }
  }
  set failed [exec sh -c "[join $commands { & }] & wait"]
  if {$failed ne ""} {
    error "eco setup: a timing session failed: $failed"
  }
  # endpoints under the margin at the slow corner, worst slack over the sessions, and the mode with
  # the worst setup slack at the slow corner
  set endpoints [dict create]
  set worst_setup 1e9
  set worst_hold 1e9
  set hold_misses 0
  set worst_mode func
  set worst_mode_slack 1e9
  foreach corner {slow fast} {
    foreach mode $::modes {
      set stream [open $::build_dir/setup_check_${tag}_${corner}_$mode.log]
      set summary 0
      while {[gets $stream line] >= 0} {
        if {[regexp {^setup check: \S+ \S+ worst setup (\S+) worst hold (\S+), (\d+) hold misses} $line -> setup hold misses]} {
          set summary 1
          set worst_setup [expr {min($worst_setup, $setup)}]
          set worst_hold [expr {min($worst_hold, $hold)}]
          incr hold_misses $misses
          if {$corner eq "slow" && $setup < $worst_mode_slack} {
            set worst_mode_slack $setup
            set worst_mode $mode
          }
          puts "eco setup: $tag $corner $mode worst setup $setup ns, worst hold $hold ns, $misses hold misses"
        } elseif {[regexp {^setup check: slow \S+ endpoint (\S+) (\S+)$} $line -> pin slack]} {
          if {[dict exists $endpoints $pin]} {
            set slack [expr {min($slack, [dict get $endpoints $pin])}]
          }
          dict set endpoints $pin $slack
        }
      }
      close $stream
      if {!$summary} {
        error "eco setup: no summary in $::build_dir/setup_check_${tag}_${corner}_$mode.log"
      }
    }
  }
  return [list $endpoints $worst_setup $worst_hold $hold_misses $worst_mode]
}

lassign [timing_sessions $build_dir/hold.odb before] endpoints setup_before hold_before misses_before mode
if {![dict size $endpoints]} {
  puts "eco setup: no endpoint under $setup_margin ns at the slow corner"
  file copy -force $build_dir/hold.odb $build_dir/setup.odb
  exit
}
dict for {pin slack} $endpoints {
  puts "eco setup: $pin $slack ns"
}

# sizing session: the slow corner, the mode with the worst setup slack, the slow sign-off extraction
read_db $build_dir/hold.odb
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_spef $build_dir/setup_before_slow.spef
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
global_route -start_incremental

# the next drive size of a cell's master, or "" where there is none or it may not be used
set sizes {1 2 4 8 16}
proc next_size {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_[a-z0-9]+?)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  foreach size $::sizes {
    if {$size <= $drive} {
      continue
    }
    set candidate [$::db findMaster ${base}_$size]
    if {$candidate ne "NULL" && "${base}_$size" ni $::resizer_dont_use} {
      return $candidate
    }
  }
  return ""
}

proc sizable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match hold_delay_* [$inst getName]]
      || [string match sg13g2_dlygate* [$master getName]] || [string match sg13g2_*gcp* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net isDoNotTouch] || [$net getSigType] eq "CLOCK")} {
      return 0
    }
  }
  return 1
}

# A path end gives its slack in seconds and sta::worst_slack in ns.
proc endpoint_slack {pin} {
  set paths [find_timing_paths -path_delay max -to $pin]
  expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e9 : 1e9}
}

set changes 0
set stuck {}
while {$changes < $max_changes} {
  set target ""
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin] {
    set pin [get_full_name [$path pin]]
    if {$pin ni $stuck && ($target eq "" || [$path slack] < [$target slack])} {
      set target $path
    }
  }
  if {$target eq ""} {
    break
  }
  set pin_object [$target pin]
  set pin [get_full_name $pin_object]
  set slack [expr {[$target slack] * 1e9}]
  # A path end is gone once the timer searches again, so its pins are read first.
  set path_pins [[$target path] pins]
  set worst [sta::worst_slack -max]
  set seen [dict create]
  set best ""
  set best_slack $slack
  foreach path_pin $path_pins {
    if {[catch {[sta::sta_to_db_pin $path_pin] getInst} inst]} {
      continue
    }
    if {$inst eq "NULL" || [dict exists $seen [$inst getName]] || ![sizable $inst]} {
      continue
    }
    dict set seen [$inst getName] 1
    set larger [next_size $inst]
    if {$larger eq ""} {
      continue
    }
    set original [$inst getMaster]
    $inst swapMaster $larger
    set trial [endpoint_slack $pin_object]
    set trial_worst [sta::worst_slack -max]
    $inst swapMaster $original
    if {$trial > $best_slack + 0.001 && $trial_worst >= min($worst, $setup_margin) - 0.0005} {
      set best [list $inst $larger]
      set best_slack $trial
    }
  }
  if {$best eq ""} {
    puts [format "eco setup: %s at %.4f ns, no cell on its worst path gains by a size" $pin $slack]
    lappend stuck $pin
    continue
  }
  lassign $best inst larger
  puts [format "eco setup: %s %s to %s, %s %.4f to %.4f ns" [$inst getName] [[$inst getMaster] getName] [$larger getName] $pin $slack $best_slack]
  $inst swapMaster $larger
  incr changes
}
puts [format "eco setup: %d cells one size up, worst slack %.4f ns in this session" $changes [sta::worst_slack -max]]
if {!$changes} {
  error "eco setup: no cell sized, endpoints left under $setup_margin ns"
}

# legalization with every other cell locked, and the route of the changed nets
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Nets on the resized and moved cells lose their wires, and so do wires that cross them
# (flow/eco_ripup.tcl).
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
puts "eco setup: [dict size $touched] nets routed again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source flow/eco_ripup.tcl
global_route -end_incremental
eco_reroute eco_setup
write_db $build_dir/eco_check.odb
set failed [catch {exec openroad -no_init -exit flow/eco_check.tcl 2>@1} message]
file delete $build_dir/eco_check.odb
if {$failed} {
  error "eco setup: open pins or extraction failure: [string range $message end-2000 end]"
}
check_placement -verbose
write_db $build_dir/setup_candidate.odb

# The result is timed again in every session.
lassign [timing_sessions $build_dir/setup_candidate.odb after] endpoints setup_after hold_after misses_after
dict for {pin slack} $endpoints {
  puts "eco setup: after, $pin $slack ns"
}
if {$misses_after > 0 || $setup_after < $setup_before} {
  error [format "eco setup: %d hold misses, worst setup %.4f ns (%.4f ns before)" $misses_after $setup_after $setup_before]
}
file rename -force $build_dir/setup_candidate.odb $build_dir/setup.odb
puts [format "eco setup: %d cells one size up, worst setup %.4f ns (%.4f before), worst hold %.4f ns, %d endpoints under %s ns left" \
  $changes $setup_after $setup_before $hold_after [dict size $endpoints] $setup_margin]
