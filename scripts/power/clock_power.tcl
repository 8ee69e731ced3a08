set netlist $::env(NETLIST)
set spef $::env(SPEF)
set saif_file $::env(SAIF)
set out_file $::env(OUT)
set saif_scope power_top/run/bench/dut

proc fail {message} {
  puts "CLOCK POWER FAIL: $message"
  exit 1
}

foreach file [list $netlist $saif_file $spef] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# design at the typical corner, as the power check reads it
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
} {
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $netlist
link_design rtt_engine
read_sdc flow/constraints/func.sdc
if {[catch {read_spef $spef} message]} {
  fail "$spef not read: $message"
}
read_saif -scope $saif_scope $saif_file

# The tree is walked from each clock port through buffers, delay cells, inverters, muxes and clock
# gates. A cell belongs to the tree of the gate or port above it, a gate to the tree it hangs from.
set scene [sta::cmd_scene]
set voltage 1.2
set totals [dict create]
proc add {tree class internal switching leakage} {
  global totals
  set key [list $tree $class]
  if {![dict exists $totals $key]} {
    dict set totals $key {0 0.0 0.0 0.0}
  }
  set row [dict get $totals $key]
  lset row 0 [expr {[lindex $row 0] + 1}]
  lset row 1 [expr {[lindex $row 1] + $internal}]
  lset row 2 [expr {[lindex $row 2] + $switching}]
  lset row 3 [expr {[lindex $row 3] + $leakage}]
  dict set totals $key $row
}

proc cell_class {cell} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
    return gates
  }
  if {[string match clkload* $name]} {
    return "dummy loads"
  }
  if {[string match sg13g2_mux* $master]} {
    return muxes
  }
  if {[string match eco_clkdly_* $name]} {
    return "balancing delay of the ECO"
  }
  if {[string match sg13g2_dlygate* $master] || [string match clkdly_* $name] || [string match delaybuf_* $name]} {
    return "balancing delay"
  }
  if {[string match clkdrv_* $name]} {
    return "balancing drivers"
  }
  return "trunk and leaf buffers"
}

set seen [dict create]
set sink_count 0
foreach port {clk_core clk_reg tck} {
  set pending [list [list [get_nets $port] $port]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net tree
    set pending [lrange $pending 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set lib_cell [get_lib_cells -of_objects $cell]
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      set passes [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
        || [string match sg13g2_slgcp* [get_property $cell ref_name]] || [string match sg13g2_mux* [get_property $cell ref_name]]
        || [string match sg13g2_dlygate* [get_property $cell ref_name]]}]
      if {!$passes} {
        # sink pin: switching power of its own capacitance, already counted in its driver's switching
        set capacitance [get_property [get_lib_pins */[get_property $cell ref_name]/[get_property $pin lib_pin_name]] capacitance]
        set density [lindex [get_property $pin activity] 0]
        set kind [expr {[get_property $lib_cell is_memory] ? "macro clock pins" : "register clock pins"}]
        set class "$kind (part of the drivers' switching)"
        add $tree $class 0.0 [expr {0.5 * $capacitance * 1e-12 * $voltage * $voltage * $density}] 0.0
        incr sink_count
        continue
      }
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lassign [sta::instance_power $cell $scene] internal switching leakage
      add $tree [cell_class $cell] $internal $switching $leakage
      set below $tree
      if {[cell_class $cell] eq "gates"} {
        if {$name eq "u_gate_root.u_cell"} {
          set below "root gate"
        } elseif {$port eq "clk_core"} {
          set below "unit, lane and bank gates"
        } else {
          set below "$port below gates"
        }
      }
      foreach output $outputs {
        set out_net [get_nets -quiet -of_objects $output]
        if {$out_net ne ""} {
          lappend pending [list $out_net $below]
        }
      }
    }
  }
}
if {$sink_count == 0} {
  fail "no clock sinks found"
}

# table in milliwatts
set channel [open $out_file w]
puts $channel "tree\tclass\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set sum {0 0.0 0.0 0.0}
foreach key [lsort [dict keys $totals]] {
  lassign [dict get $totals $key] count internal switching leakage
  puts $channel [format "%s\t%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f" {*}$key $count [expr {1e3 * $internal}] [expr {1e3 * $switching}] \
    [expr {1e3 * $leakage}] [expr {1e3 * ($internal + $switching + $leakage)}]]
  if {![string match "* pins *" [lindex $key 1]]} {
    set sum [list [expr {[lindex $sum 0] + $count}] [expr {[lindex $sum 1] + $internal}] [expr {[lindex $sum 2] + $switching}] [expr {[lindex $sum 3] + $leakage}]]
  }
}
lassign $sum count internal switching leakage
puts $channel [format "all\tclock cells\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $count [expr {1e3 * $internal}] [expr {1e3 * $switching}] \
  [expr {1e3 * $leakage}] [expr {1e3 * ($internal + $switching + $leakage)}]]
set design [sta::design_power $scene]
puts $channel [format "all\tdesign\t%d\t%.4f\t%.4f\t%.4f\t%.4f" [llength [get_cells *]] {*}[lmap value [lrange $design 0 3] {expr {1e3 * $value}}]]
close $channel
puts "clock power table $out_file"
