# Wires of other nets that cross a new, resized or moved cell on Metal1 or Metal2 go too. Left in
# place they shorted to the cells' pins, and the router of the clean rebuild's ECO ended with 25
# violations there (runs/11_clean_rebuild.rst).
set grid 20000
set margin 500
set cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    continue
  }
  set box [$inst getBBox]
  set cell [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  for {set gx [expr {[lindex $cell 0] / $grid}]} {$gx <= [lindex $cell 2] / $grid} {incr gx} {
    for {set gy [expr {[lindex $cell 1] / $grid}]} {$gy <= [lindex $cell 3] / $grid} {incr gy} {
      dict lappend cells $gx,$gy $cell
    }
  }
}
set pin_layers {Metal1 Via1 Metal2}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set hit 0
  $path_itr begin $wire
  while {!$hit && [$path_itr getNextPath $path]} {
    while {!$hit && [$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isViaBox]} {
        set layer [[$shape getTechLayer] getName]
      } elseif {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $pin_layers} {
        continue
      }
      set box [$shape getBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
      for {set gx [expr {$xl / $grid}]} {!$hit && $gx <= $xh / $grid} {incr gx} {
        for {set gy [expr {$yl / $grid}]} {!$hit && $gy <= $yh / $grid} {incr gy} {
          if {![dict exists $cells $gx,$gy]} {
            continue
          }
          foreach cell [dict get $cells $gx,$gy] {
            if {$xl <= [lindex $cell 2] && [lindex $cell 0] <= $xh && $yl <= [lindex $cell 3] && [lindex $cell 1] <= $yh} {
              set hit 1
              break
            }
          }
        }
      }
    }
  }
  if {$hit} {
    odb::dbWire_destroy $wire
    incr crossing
  }
}
puts "eco: [dict size $touched] nets rerouted, $crossing more that crossed the changed cells"
