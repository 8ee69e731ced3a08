source flow/config.tcl
source flow/routing.tcl
set_thread_count $threads
read_db $build_dir/eco_first.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc read_markers {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> xl yl xh yh]} {
      lappend markers [list [expr {round(($xl - 1.0) * $dbu)}] [expr {round(($yl - 1.0) * $dbu)}] \
        [expr {round(($xh + 1.0) * $dbu)}] [expr {round(($yh + 1.0) * $dbu)}]]
    }
  }
  close $stream
  return $markers
}

# The router's last violations of the ECO sit at the pins of cells packed close together. Each cell
# within 1 um of a marker is moved four sites east, with every other cell locked, and its nets and
# the wires that cross it are routed again.
set report $build_dir/eco_drc.rpt
set clean 0
for {set round 0} {$round < 6} {incr round} {
  set markers [read_markers $report]
  puts "eco fix: round $round, [llength $markers] router violations"
  # A wire can touch another pin of its driver with no router violation, and extraction then stops
  # on it (ODB-0390). A clean route is therefore extracted in a session of its own, which prints the
  # point, and that point is a marker. The same session lists pins that the route left unconnected
  # without a violation, and the cells of those pins are markers too.
  if {![llength $markers]} {
    set antennas [check_antennas -report_file $build_dir/eco_antenna_$round.rpt]
    if {![string is integer -strict $antennas]} {
      error "eco fix: check_antennas gave no count"
    }
    puts "eco fix: round $round, $antennas antenna violations"
  }
  # Diodes go in with the cells in place locked, and their nets are routed again. Three rounds of
  # diodes are tried, and what is left then is reported and left to sign-off's antenna check.
  if {![llength $markers] && $antennas > 0 && $round < 3} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
    global_connect
    set_thread_count 8
    set report $build_dir/eco_fix_drc_$round.rpt
    detailed_route -output_drc $report -droute_end_iter 12 -verbose 1
    set_thread_count $threads
    continue
  }
  if {![llength $markers]} {
    write_db $build_dir/eco_check.odb
    set failed [catch {exec openroad -no_init -exit flow/eco_check.tcl 2>@1} message]
    file delete $build_dir/eco_check.odb
    if {!$failed} {
      set clean 1
      break
    }
    set markers {}
    foreach {-> x y} [regexp -all -inline {eco check: open pin \S+ at \((-?[0-9]+) (-?[0-9]+)\)} $message] {
      puts "eco fix: round $round, open pin at ($x $y)"
      lappend markers [list [expr {$x - $dbu}] [expr {$y - $dbu}] [expr {$x + $dbu}] [expr {$y + $dbu}]]
    }
    if {[regexp {ODB-0390.*at wire point \((-?[0-9]+) (-?[0-9]+)\)} $message -> x y]} {
      puts "eco fix: round $round, extraction stopped at ($x $y)"
      lappend markers [list [expr {$x - $dbu}] [expr {$y - $dbu}] [expr {$x + $dbu}] [expr {$y + $dbu}]]
    }
    if {![llength $markers]} {
      error "eco fix: extraction failed: [string range $message end-2000 end]"
    }
  }

  remove_fillers
  set moved {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $markers {
      lassign $marker xl yl xh yh
      if {[$box xMin] <= $xh && $xl <= [$box xMax] && [$box yMin] <= $yh && $yl <= [$box yMax]} {
        lappend moved $inst
        break
      }
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  foreach inst $moved {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 4 * 480}] $y
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach inst $moved {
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
  set report $build_dir/eco_fix_drc_$round.rpt
  detailed_route -output_drc $report -droute_end_iter 12 -verbose 1
  set_thread_count $threads
  filler_placement $fill_cells
  global_connect
}
if {!$clean} {
  error "eco fix: violations remain after $round rounds"
}
check_placement -verbose
write_db $build_dir/eco.odb
