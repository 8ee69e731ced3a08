source flow/load.tcl
load_design floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# TopMetal1 straps repeat at the smallest whole fraction of the tap spacing that leaves room for
# both nets. Every supply tap then lies on a strap, and the channels beside the west column get a
# strap of each net.
set tap_step [expr {([lindex $supply_taps 1] - [lindex $supply_taps 0]) * $die_width}]
set straps_per_tap [expr {int(floor($tap_step / (2.0 * $ground_offset)))}]
set pitch_dbu [expr {round($tap_step / $straps_per_tap * $dbu / 5.0) * 5}]
set first_tap_dbu [expr {round([lindex $supply_taps 0] * $die_width * $dbu / 5.0) * 5}]
set first_strap_dbu [expr {$first_tap_dbu % $pitch_dbu}]
set strap_pitch_tm1 [expr {double($pitch_dbu) / $dbu}]
set strap_offset_tm1 [expr {double($first_strap_dbu) / $dbu}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
if {$strap_offset_tm1 - 0.5 * $strap_width_tm1 < $core_x} {
  set strap_offset_tm1 [expr {$strap_offset_tm1 + $strap_pitch_tm1}]
}

define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Metal5 straps are narrow and sit between rails, clear of the rails' via stacks up to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width $strap_width_m5 -pitch $strap_pitch_m5 \
  -spacing [expr {0.5 * $strap_pitch_m5 - $strap_width_m5}] -offset [expr {0.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 -pitch $strap_pitch_tm1 \
  -spacing [expr {$ground_offset - $strap_width_tm1}] -offset [expr {$strap_offset_tm1 - $core_x}] \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# west column
# The rotated macros' Metal4 pins run east to west, under the TopMetal1 straps, and are joined to
# them by via stacks. Metal5 stays free over the column for the buses that cross it.
define_pdn_grid -name column -macro -instances $macro_column -halo $macro_halo
add_pdn_connect -grid column -layers {Metal4 TopMetal1}

# macro straps
# Every band of a macro's Metal4 supply pins gets a Metal5 strap of its own net, with a ground
# strap beside it. A strap crosses the height that all of the band's pin shapes share.
foreach name [concat $macro_profile $macro_magnitude $macro_accumulated $macro_calibration] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set height [expr {double([$master getHeight]) / $dbu}]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  define_pdn_grid -name grid_$name -macro -instances $name -halo $macro_halo
  foreach pin {VDD! VDDARRAY!} {
    set low -1e9
    set high 1e9
    foreach mpin [[$master findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set low [expr {max($low, double([$box yMin]) / $dbu)}]
        set high [expr {min($high, double([$box yMax]) / $dbu)}]
      }
    }
    if {$mirrored} {
      lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
    }
    set center [expr {round(0.5 * ($low + $high) / 0.01) * 0.01}]
    add_pdn_stripe -grid grid_$name -layer Metal5 -width $macro_strap_width -nets VDD \
      -offset $center -pitch [expr {2.0 * $height}]
    add_pdn_stripe -grid grid_$name -layer Metal5 -width $macro_strap_width -nets VSS \
      -offset [expr {$center + $macro_strap_width + $macro_strap_spacing}] -pitch [expr {2.0 * $height}]
  }
  add_pdn_connect -grid grid_$name -layers {Metal4 Metal5}
  add_pdn_connect -grid grid_$name -layers {Metal5 TopMetal1}
}

pdngen

# supply taps
# The chip's TopMetal2 rails land on these taps only, so they replace the pins that pdngen puts on
# every strap end. Each tap takes the strap nearest its share of the die width.
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
set record [open $build_dir/grid.txt w]
foreach net_name {VDD VSS} shift [list 0.0 $ground_offset] {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $tm1 && [$sbox yMin] == 0} {
        lappend straps [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  foreach fraction $supply_taps {
    set target [expr {($fraction * $die_width + $shift) * $dbu}]
    set nearest [lindex [lsort -real -index 0 [lmap strap $straps {
      list [expr {abs(0.5 * ([lindex $strap 0] + [lindex $strap 1]) - $target)}] {*}$strap
    }]] 0]
    lassign $nearest distance xl xh
    foreach yl [list 0 [expr {round(($die_height - $tap_depth) * $dbu)}]] {
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      odb::dbBox_create $bpin $tm1 $xl $yl $xh [expr {$yl + round($tap_depth * $dbu)}]
    }
    puts $record [format "tap %-3s at %.3f of the width, %8.2f um (%.2f um from nominal)" $net_name $fraction \
      [expr {0.5 * ($xl + $xh) / $dbu}] [expr {$distance / $dbu}]]
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

# macro supply bands
# Every Metal4 supply pin shape of every macro must carry vias, or its band is left floating.
proc pin_shapes {inst mterm layer} {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set height [[$inst getMaster] getHeight]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $layer} {
        continue
      }
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] xl yl xh yh
      switch [$inst getOrient] {
        R0 {lappend shapes [list [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]]}
        MX {lappend shapes [list [expr {$x + $xl}] [expr {$y + $height - $yh}] [expr {$x + $xh}] [expr {$y + $height - $yl}]]}
        R90 {lappend shapes [list [expr {$x + $height - $yh}] [expr {$y + $xl}] [expr {$x + $height - $yl}] [expr {$y + $xh}]]}
        default {error "orientation [$inst getOrient] of [$inst getName] is not handled"}
      }
    }
  }
  return $shapes
}

set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set failures 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set vias {}
    foreach swire [[$iterm getNet] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          if {[$via getBottomLayer] eq $metal4} {
            lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    }
    set shapes [pin_shapes $inst $mterm $metal4]
    set reached 0
    foreach shape $shapes {
      lassign $shape xl yl xh yh
      foreach via $vias {
        lassign $via vxl vyl vxh vyh
        if {$vxl >= $xl && $vxh <= $xh && $vyl >= $yl && $vyh <= $yh} {
          incr reached
          break
        }
      }
    }
    puts $record [format "%-32s %-10s %-4s %3d of %3d shapes reached" [$inst getName] [$mterm getName] [[$iterm getNet] getName] $reached [llength $shapes]]
    if {$reached < [llength $shapes]} {
      incr failures
    }
  }
}
close $record
if {$failures > 0} {
  error "$failures macro supply pins have shapes without a via"
}

write_db $build_dir/grid.odb
