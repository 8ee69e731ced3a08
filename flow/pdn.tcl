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
set strap_offset_tm1 [expr {double($first_strap_dbu) / $dbu - 0.5 * $strap_width_tm1}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
if {$strap_offset_tm1 < $core_x} {
  set strap_offset_tm1 [expr {$strap_offset_tm1 + $strap_pitch_tm1}]
}

define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Metal5 straps are narrow and sit between rails, clear of the rails' via stacks up to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width $strap_width_m5 -pitch $strap_pitch_m5 \
  -spacing [expr {0.5 * $strap_pitch_m5 - $strap_width_m5}] -offset [expr {0.5 * ($row_height - $strap_width_m5)}]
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
# strap beside it.
foreach name [concat $macro_profile $macro_magnitude $macro_accumulated $macro_calibration] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set height [expr {double([$master getHeight]) / $dbu}]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  define_pdn_grid -name grid_$name -macro -instances $name -halo $macro_halo
  foreach pin {VDD! VDDARRAY!} {
    set low 1e9
    set high -1e9
    foreach mpin [[$master findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr {min($low, double([$box yMin]) / $dbu)}]
        set high [expr {max($high, double([$box yMax]) / $dbu)}]
      }
    }
    if {$mirrored} {
      lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
    }
    set center [expr {round(0.5 * ($low + $high) / 0.01) * 0.01}]
    add_pdn_stripe -grid grid_$name -layer Metal5 -width $macro_strap_width -nets VDD \
      -offset [expr {$center - 0.5 * $macro_strap_width}] -pitch $height -number_of_straps 1
    add_pdn_stripe -grid grid_$name -layer Metal5 -width $macro_strap_width -nets VSS \
      -offset [expr {$center + 0.5 * $macro_strap_width + $macro_strap_spacing}] -pitch $height -number_of_straps 1
  }
  add_pdn_connect -grid grid_$name -layers {Metal4 Metal5}
  add_pdn_connect -grid grid_$name -layers {Metal5 TopMetal1}
}

pdngen

# supply taps
# The chip's TopMetal2 rails land on these taps only, so they are the block's supply pins.
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
foreach net_name {VDD VSS} shift [list 0.0 $ground_offset] {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach fraction $supply_taps {
    set strap [expr {round(($fraction * $die_width * $dbu - $first_strap_dbu) / $pitch_dbu)}]
    set center [expr {double($first_strap_dbu + $strap * $pitch_dbu) / $dbu + $shift}]
    set xl [expr {round(($center - 0.5 * $strap_width_tm1) * $dbu)}]
    set xh [expr {round(($center + 0.5 * $strap_width_tm1) * $dbu)}]
    foreach yl [list 0 [expr {$die_height - $tap_depth}]] {
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      odb::dbBox_create $bpin $tm1 $xl [expr {round($yl * $dbu)}] $xh [expr {round(($yl + $tap_depth) * $dbu)}]
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/grid.odb
