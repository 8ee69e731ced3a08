# spare cell groups
# A group is anchored on the lattice of points (m, n) times the reach with m + n even, whose
# diamonds of that radius cover the plane, at the row point nearest to each lattice point. Row
# points left farther than the reach from every anchor, in the narrow row regions between macro
# strips, then get a group of their own, farthest first.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($spare_reach * $dbu)}]
set sample [expr {round($spare_sample * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

# row points
set points {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [expr {[$box xMin] + $sample / 2}]} {$x < [$box xMax]} {incr x $sample} {
    lappend points [list $x [$box yMin] [$box xMin] [$box xMax]]
  }
}
if {[llength $points] == 0} {
  error "spares: no row points"
}
set distance [lrepeat [llength $points] [expr {1 << 40}]]

proc cover {index} {
  upvar points points distance distance
  lassign [lindex $points $index] anchor_x anchor_y
  set farthest -1
  set farthest_index -1
  set updated {}
  set i 0
  foreach point $points current $distance {
    lassign $point x y
    set d [expr {min($current, abs($x - $anchor_x) + abs($y - $anchor_y))}]
    lappend updated $d
    if {$d > $farthest} {
      set farthest $d
      set farthest_index $i
    }
    incr i
  }
  set distance $updated
  return [list $farthest $farthest_index]
}

# lattice anchors
set core [$block getCoreArea]
set anchors {}
for {set m 0} {[$core xMin] + $m * $reach <= [$core xMax] + $reach} {incr m} {
  for {set n [expr {$m % 2}]} {[$core yMin] + $n * $reach <= [$core yMax] + $reach} {incr n 2} {
    set lattice_x [expr {[$core xMin] + $m * $reach}]
    set lattice_y [expr {[$core yMin] + $n * $reach}]
    set nearest -1
    set nearest_distance [expr {$reach / 2}]
    set index 0
    foreach point $points {
      lassign $point x y
      set d [expr {abs($x - $lattice_x) + abs($y - $lattice_y)}]
      if {$d < $nearest_distance} {
        set nearest $index
        set nearest_distance $d
      }
      incr index
    }
    if {$nearest >= 0 && $nearest ni $anchors} {
      lappend anchors $nearest
    }
  }
}
set lattice_count [llength $anchors]
foreach index $anchors {
  lassign [cover $index] farthest farthest_index
}

# gap anchors
while {$farthest > $reach} {
  lappend anchors $farthest_index
  lassign [cover $farthest_index] farthest farthest_index
}
puts [format "spares: %d groups, %d on the lattice, every row point within %.1f um of one" \
  [llength $anchors] $lattice_count [expr {double($farthest) / $dbu}]]

# cells of a group
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set members {}
set group_width 0
set input_count 0
foreach {kind master_name count} $spare_group {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend members "${kind}_$k" $master
    incr group_width [$master getWidth]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        incr input_count
      }
    }
  }
}
set tie_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
incr group_width [expr {$tie_count * [$tie_master getWidth]}]

# Every input, the flop's clock, scan and reset pins included, is tied low, so that the flop
# stays off the clock tree and out of the scan chains and holds 0. Outputs stay unconnected.
set group 0
set spares {}
set spare_nets {}
foreach index $anchors {
  lassign [lindex $points $index] anchor_x anchor_y row_min row_max
  set x [expr {max($row_min, min($anchor_x - $group_width / 2, $row_max - $group_width))}]
  set y $anchor_y

  set ties {}
  for {set k 0} {$k < $tie_count} {incr k} {
    set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_$k"]
    set net [odb::dbNet_create $block "spare_${group}_low_$k"]
    [$tie findITerm [lindex $tie_low 1]] connect $net
    lappend ties $tie $net
  }

  set cells {}
  foreach {tie net} $ties {
    lappend cells $tie
  }
  set input 0
  foreach {name master} $members {
    set inst [odb::dbInst_create $block $master "spare_${group}_$name"]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        set net [lindex $ties [expr {2 * ($input / $spare_tie_fanout) + 1}]]
        [$inst findITerm [$mterm getName]] connect $net
        incr input
      }
    }
    lappend cells $inst
  }

  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    lappend spares $inst
  }
  foreach {tie net} $ties {
    lappend spare_nets $net
  }
  incr group
}

# Supplies are joined before the spares are held, because global_connect skips a dont_touch cell.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
set spare_cells [llength $spares]
puts [format "spares: %d cells, %d inputs a group on %d tie cells" $spare_cells $input_count $tie_count]
