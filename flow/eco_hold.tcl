source flow/load.tcl
source flow/corners.tcl
source flow/routing.tcl
source flow/eco_reroute.tcl
set ::clock_tree_built 1

# The ECO's hold repair times both corners in one session against the implementation constraints,
# read ahead of the parasitics, and on run 26a it left PROFILE A's A_DIN[12] at -0.018 ns at the
# fast corner, which sign-off found. This stage times each sign-off corner and mode in a session of
# its own, as sign-off does, and puts delay cells ahead of every endpoint under the margin.
set hold_margin 0.03
set modes {func mbist shift capture}
set delay_cell sg13g2_dlygate4sd1_1
# one sg13g2_dlygate4sd1_1 ahead of A_DIN[12]'s input buffer: +0.056 ns of hold at the fast corner
set cell_hold_gain 0.05
# and about 0.3 ns of delay at the slow corner
set cell_setup_cost 0.35

proc hold_check {database} {
  set spefs {}
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set spef $::build_dir/hold_$corner.spef
    exec env EXTRACT_ODB=$database EXTRACT_FACTOR=$factor EXTRACT_SPEF=$spef \
      openroad -no_init -exit flow/extract_corner.tcl > $::build_dir/hold_extract_$corner.log 2>@1
    dict set spefs $corner $spef
  }
  set commands {}
  foreach corner {slow fast} {
    foreach mode $::modes {
      set log $::build_dir/hold_check_${corner}_$mode.log
      lappend commands "env HOLD_ODB=$database HOLD_CORNER=$corner HOLD_MODE=$mode HOLD_SPEF=[dict get $spefs $corner]\
        HOLD_MARGIN=$::hold_margin openroad -no_init -exit flow/eco_hold_check.tcl > $log 2>&1 || echo failed $log"
    }
  }
  set failed [exec sh -c "[join $commands { & }] & wait"]
  if {$failed ne ""} {
    error "eco hold: a timing session failed: $failed"
  }

  # worst hold and setup slack of each endpoint over the sessions
  set endpoints [dict create]
  set worst_setup 1e9
  foreach corner {slow fast} {
    foreach mode $::modes {
      set stream [open $::build_dir/hold_check_${corner}_$mode.log]
      set summary 0
      while {[gets $stream line] >= 0} {
        if {[regexp {^hold check: \S+ \S+ worst setup (\S+) worst hold (\S+), (\d+) endpoints} $line -> setup hold count]} {
          set summary 1
          set worst_setup [expr {min($worst_setup, $setup)}]
          puts "eco hold: $corner $mode worst setup $setup ns, worst hold $hold ns, $count endpoints under $::hold_margin ns"
        } elseif {[regexp {^hold check: \S+ \S+ (\S+) (\S+) (\S+)$} $line -> pin hold setup]} {
          if {[dict exists $endpoints $pin]} {
            lassign [dict get $endpoints $pin] worst_hold setup_left
            set hold [expr {min($hold, $worst_hold)}]
            set setup [expr {min($setup, $setup_left)}]
          }
          dict set endpoints $pin [list $hold $setup]
        }
      }
      close $stream
      if {!$summary} {
        error "eco hold: no summary in $::build_dir/hold_check_${corner}_$mode.log"
      }
    }
  }
  return [list $endpoints $worst_setup]
}

load_corners eco
set block [ord::get_db_block]
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [hold_check $build_dir/eco.odb] endpoints setup_before
if {![dict size $endpoints]} {
  puts "eco hold: no endpoint under $hold_margin ns"
  write_db $build_dir/hold.odb
  exit
}

# delay cells
# The cells in place are locked, so that legalization moves only the delay cells. A net that is
# kept as built (a macro input buffer's output) takes its cells ahead of the buffer instead.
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
global_route -start_incremental

set master [[ord::get_db] findMaster $delay_cell]
set added 0
dict for {pin slacks} $endpoints {
  lassign $slacks hold setup
  set cells [expr {int(ceil(($hold_margin - $hold) / $cell_hold_gain))}]
  if {$setup - $cells * $cell_setup_cost < 0.3} {
    puts "eco hold: $pin left, hold $hold ns, setup $setup ns too short for $cells cells"
    continue
  }
  set load [sta::sta_to_db_pin [get_pins $pin]]
  set net [$load getNet]
  if {[$net isDoNotTouch]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "eco hold: $pin sits on a kept net with no driver"
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "eco hold: $pin sits on a kept net whose driver is not a buffer"
    }
    set load [lindex $inputs 0]
    set net [$load getNet]
  }
  lassign [[$load getInst] getLocation] x y
  for {set index 0} {$index < $cells} {incr index} {
    incr added
    set name "hold_delay_$added"
    set cell [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $load disconnect
    $load connect $output
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net $output
  }
  puts [format "eco hold: %s, hold %.4f ns, setup %.4f ns, %d cells ahead of %s" $pin $hold $setup $cells [[$load getInst] getName]]
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on the new cells lose their wires, and so do wires that cross them (flow/eco_ripup.tcl).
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
eco_reroute eco_hold
write_db $build_dir/eco_check.odb
set failed [catch {exec openroad -no_init -exit flow/eco_check.tcl 2>@1} message]
file delete $build_dir/eco_check.odb
if {$failed} {
  error "eco hold: open pins or extraction failure: [string range $message end-2000 end]"
}
check_placement -verbose
write_db $build_dir/hold_candidate.odb

# The result is timed again in every session, and a miss or lost setup fails the stage.
lassign [hold_check $build_dir/hold_candidate.odb] endpoints setup_after
set misses 0
dict for {pin slacks} $endpoints {
  lassign $slacks hold setup
  puts [format "eco hold: after, %s hold %.4f ns, setup %.4f ns" $pin $hold $setup]
  if {$hold < 0} {
    incr misses
  }
}
if {$misses > 0 || $setup_after < min(0.0, $setup_before)} {
  error [format "eco hold: %d hold misses left, worst setup %.4f ns (%.4f ns before)" $misses $setup_after $setup_before]
}
file rename -force $build_dir/hold_candidate.odb $build_dir/hold.odb
puts [format "eco hold: %d delay cells, worst setup %.4f ns, %d endpoints under %s ns left" $added $setup_after [dict size $endpoints] $hold_margin]
