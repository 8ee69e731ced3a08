source flow/config.tcl
source flow/scan.tcl
source flow/pins.tcl
set_thread_count $threads

# views and netlist
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $stdcell_slow_lib
foreach lib $sram_slow_libs {
  read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# Scan replacement comes first, so that the outline is sized for the cells that are placed.
replace_scan_flops

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is the one of the RTL freeze: (cells + macros) / utilization of that netlist, 3:2,
# around fixed margins that keep the core on the site and row grid. Later netlists keep it, so that
# the supply taps stay where the chip expects them.
set die_width 1905.60
set die_height 1270.08
set core_width [expr {$die_width - 2.0 * $core_margin_x}]
set core_height [expr {$die_height - 2.0 * $core_margin_y}]

set x0 $core_margin_x
set y0 $core_margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro sizes
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# shift that puts a pin edge just past a routing tile boundary, up or east for pins facing up or
# east, down for pins facing down
proc tile_shift {edge direction} {
  set tile $::route_tile
  set phase [expr {fmod($edge, $tile)}]
  if {$direction eq "up"} {
    return [expr {fmod($::pin_edge_offset - $phase + $tile, $tile)}]
  }
  return [expr {fmod($phase - ($tile - $::pin_edge_offset) + $tile, $tile)}]
}

# west column
# Rotated by 90 degrees the pins face east. Two macros stand above and two below a gap for the
# modem pins. Macros never abut: their Metal1 reaches their edges and their n-well lies 0.23 um
# beyond, so neighbours stand a halo apart for the Metal1 and n-well space rules.
lassign [macro_size [lindex $macro_column 0]] column_length column_width
set column_x [snap_up [expr {$x0 + [tile_shift [expr {$x0 + $column_width}] up]}] 0.005]
set column_gap [expr {$core_height - 4.0 * $column_length - 2.0 * $macro_halo}]
set column_y [list \
  [expr {$y1 - $column_length}] \
  [expr {$y1 - 2.0 * $column_length - $macro_halo}] \
  [expr {$y0 + $column_length + $macro_halo}] \
  $y0]
foreach name $macro_column y $column_y {
  place_macro -macro_name $name -location [list $column_x [snap_down $y 0.005]] -orientation R90 -exact
}
set column_east [expr {$column_x + $column_width}]

# south row
# MAG A and MAG B stand a halo apart, since their pins are all on the north face.
set row_x [snap_up [expr {$column_east + $channel}] $site_width]
foreach name $macro_magnitude {
  lassign [macro_size $name] width height
  set row_y [snap_up [expr {$y0 + [tile_shift [expr {$y0 + $height}] up]}] 0.005]
  place_macro -macro_name $name -location [list $row_x $row_y] -orientation MX -exact
  set row_x [expr {$row_x + $width + $macro_halo}]
}
set magnitude_east [expr {$row_x - $macro_halo}]
lassign [macro_size $macro_accumulated] accumulated_width accumulated_height
set accumulated_x [snap_down [expr {$x1 - $accumulated_width}] $site_width]
set accumulated_y [snap_up [expr {$y0 + [tile_shift [expr {$y0 + $accumulated_height}] up]}] 0.005]
place_macro -macro_name $macro_accumulated -location [list $accumulated_x $accumulated_y] -orientation MX -exact
set south_gap [expr {$accumulated_x - $magnitude_east}]
if {$south_gap < 0} {
  error "the south row is [expr {-$south_gap}] um wider than the core"
}

# north-east corner
lassign [macro_size $macro_calibration] calibration_width calibration_height
set calibration_x [snap_down [expr {$x1 - $calibration_width}] $site_width]
set calibration_y [expr {$y1 - $calibration_height}]
set calibration_y [snap_down [expr {$calibration_y - [tile_shift $calibration_y down]}] 0.005]
place_macro -macro_name $macro_calibration -location [list $calibration_x $calibration_y] -orientation R0 -exact

# unit areas
set south_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  foreach pattern $units_south {
    if {[string match $pattern [$inst getName]]} {
      set south_area [expr {$south_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      break
    }
  }
}
set north_area [expr {$cell_area - $south_area}]

# profile strip
# The strip is placed at the height where the densities above and below it come closest, within
# the channels in front of the south row's and the calibration macro's pins.
lassign [macro_size [lindex $macro_profile 0]] profile_width profile_height
# PROFILE B leaves a channel at the core's east edge, so that the east half of the strip has a
# north-south crossing of its own besides the middle channel.
set profile_b_x [snap_down [expr {$x1 - $profile_width - $channel}] $site_width]
set profile_a_x [snap_up [expr {$column_east + $channel}] $site_width]
set middle_channel [expr {$profile_b_x - $profile_a_x - $profile_width}]
if {$middle_channel < $channel} {
  error "the profile strip leaves a middle channel of $middle_channel um"
}

proc free_area {xl yl xh yh} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [expr {($xh - $xl) * ($yh - $yl)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set wx [expr {min($xh, double([$box xMax]) / $dbu) - max($xl, double([$box xMin]) / $dbu)}]
    set wy [expr {min($yh, double([$box yMax]) / $dbu) - max($yl, double([$box yMin]) / $dbu)}]
    if {$wx > 0 && $wy > 0} {
      set area [expr {$area - $wx * $wy}]
    }
  }
  return $area
}

set strip_low [expr {$accumulated_y + [snap_up [expr {$accumulated_height + $channel}] $row_height]}]
set strip_high [expr {$calibration_y - $channel - $profile_height}]
if {$strip_low > $strip_high} {
  error "no height for the profile strip between the south row and the calibration macro"
}
set best_y $strip_low
set best_mismatch 1e9
for {set y $strip_low} {$y <= $strip_high} {set y [expr {$y + $row_height}]} {
  set north_density [expr {$north_area / [free_area $x0 [expr {$y + $profile_height}] $x1 $y1]}]
  set south_density [expr {$south_area / [free_area $x0 $y0 $x1 $y]}]
  set mismatch [expr {abs($north_density - $south_density)}]
  if {$mismatch < $best_mismatch} {
    set best_mismatch $mismatch
    set best_y $y
  }
}
set profile_y [snap_up [expr {$best_y + [tile_shift [expr {$best_y + $profile_height}] up]}] 0.005]
if {$profile_y > $strip_high} {
  set profile_y [expr {$profile_y - $route_tile}]
}
place_macro -macro_name [lindex $macro_profile 0] -location [list $profile_a_x $profile_y] -orientation MX -exact
place_macro -macro_name [lindex $macro_profile 1] -location [list $profile_b_x $profile_y] -orientation MX -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# lane region
# The region spans the core north of the strip, from the column's channel eastwards until it
# holds the lanes at lane_density. It guides global placement only and is removed after it.
set lanes {}
set lane_area 0.0
foreach inst [$block getInsts] {
  if {[string match $lane_cells [$inst getName]]} {
    lappend lanes $inst
    set master [$inst getMaster]
    set lane_area [expr {$lane_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set lane_low [expr {$profile_y + $profile_height + $channel}]
set lane_west [expr {$column_east + $channel}]
set lane_east $lane_west
while {$lane_east < $x1 && [free_area $lane_west $lane_low $lane_east $y1] * $lane_density < $lane_area} {
  set lane_east [expr {$lane_east + 10.0 * $site_width}]
}
set region [odb::dbRegion_create $block lanes]
odb::dbBox_create $region [expr {round($lane_west * $dbu)}] [expr {round($lane_low * $dbu)}] \
  [expr {round($lane_east * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region lanes]
foreach inst $lanes {
  $group addInst $inst
}

# middle channel
# The gap between the profile macros holds no cells, to leave it to the FIR's output bus and the
# clock, which cross the strip there.
set middle_low [expr {$profile_a_x + $profile_width}]
odb::dbBlockage_create $block [expr {round($middle_low * $dbu)}] [expr {round($profile_y * $dbu)}] \
  [expr {round($profile_b_x * $dbu)}] [expr {round(($profile_y + $profile_height) * $dbu)}]

# rows around macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= round($middle_low * $dbu) && [$box xMax] <= round($profile_b_x * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# pins
place_block_pins

# record
set record [open $build_dir/floorplan.txt w]
puts $record [format "die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f" $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
puts $record [format "cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $record [format "cells north %.0f um2, south %.0f um2" $north_area $south_area]
puts $record [format "lane region x %.1f to %.1f um, y %.1f to %.1f um, %d cells" $lane_west $lane_east $lane_low $y1 [llength $lanes]]
puts $record [format "column gap %.1f um, south row gap %.1f um, middle channel %.1f um" $column_gap $south_gap $middle_channel]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $record [format "%-32s %-34s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $record

write_db $build_dir/floorplan.odb
