# Pin windows follow the placed macros: the modem enters through the gap in the west column, test
# pins through the channel east of the column, clk_core through the south row's gap as near the
# middle channel as it allows, and the east edge skips the macros that touch it. The windows are
# kept in the database, so a later call only orders the pins again. A pin's location is its center,
# so the two placed pins stand half their length above the south edge.
proc place_block_pins {{constrain true}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]

  foreach name [concat $::macro_column $::macro_profile $::macro_magnitude $::macro_accumulated $::macro_calibration] {
    set box [[$block findInst $name] getBBox]
    dict set macros $name [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  set column_east [lindex [dict get $macros [lindex $::macro_column 2]] 2]
  set gap_low [lindex [dict get $macros [lindex $::macro_column 2]] 3]
  set gap_high [lindex [dict get $macros [lindex $::macro_column 1]] 1]
  set row_west [lindex [dict get $macros [lindex $::macro_magnitude 0]] 0]
  set row_gap_low [lindex [dict get $macros [lindex $::macro_magnitude end]] 2]
  set row_gap_high [lindex [dict get $macros $::macro_accumulated] 0]
  set east_low [lindex [dict get $macros $::macro_accumulated] 3]
  set east_high [lindex [dict get $macros $::macro_calibration] 1]
  set middle_low [lindex [dict get $macros [lindex $::macro_profile 0]] 2]
  set middle_high [lindex [dict get $macros [lindex $::macro_profile 1]] 0]

  if {$constrain} {
    set_io_pin_constraint -pin_names [get_ports $::pins_west] -region left:[expr {$gap_low + 10}]-[expr {$gap_high - 10}]
    set_io_pin_constraint -pin_names [get_ports $::pins_south_test] -region bottom:[expr {$column_east + 4}]-[expr {$row_west - 4}]
    set_io_pin_constraint -pin_names [get_ports $::pins_east] -region right:[expr {$east_low + 10}]-[expr {$east_high - 10}]

    set middle [expr {0.5 * ($middle_low + $middle_high)}]
    set clock_x [expr {min(max($middle, $row_gap_low + 4.0), $row_gap_high - 8.0)}]
    set clock_x [expr {floor($clock_x / 0.48) * 0.48}]
    place_pin -pin_name clk_core -layer $::pin_layer_vertical -location [list $clock_x 0.5] -pin_size {0.2 1.0}
    place_pin -pin_name rst_core_n -layer $::pin_layer_vertical -location [list [expr {$clock_x + 2.4}] 0.5] -pin_size {0.2 1.0}
  }

  set exclude {}
  foreach name $::macro_profile {
    lassign [dict get $macros $name] xl yl xh yh
    if {$xh > $die_width - $::channel} {
      lappend exclude -exclude right:[expr {$yl - 5}]-[expr {$yh + 5}]
    }
  }

  place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical -min_distance 2 -min_distance_in_tracks {*}$exclude
}
