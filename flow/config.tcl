# design
set design rtt_engine
set build_dir build/$design
set rtl_dir rtl
# an ECO builds in a folder of its own, and synthesizes its patched copy of the RTL
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
if {[info exists ::env(RTL_DIR)]} {
  set rtl_dir $::env(RTL_DIR)
}
set rtl_files [lsort [glob $rtl_dir/*.sv]]
set threads 4

set sdc_file flow/constraints/func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# kit views
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_dir $kit_dir/sg13g2_stdcell
set sram_dir $kit_dir/sg13g2_sram
set tech_lef $stdcell_dir/lef/sg13g2_tech.lef
set stdcell_lef $stdcell_dir/lef/sg13g2_stdcell.lef
set stdcell_slow_lib $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set sram_macros {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set sram_lefs {}
set sram_slow_libs {}
foreach macro $sram_macros {
  lappend sram_lefs $sram_dir/lef/$macro.lef
  lappend sram_slow_libs $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# synthesis
set clock_gate_cell sg13g2_slgcp_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}

# Scan flops are left out here and put in by scan replacement at the floorplan.
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}

# architecture estimates, cells per unit
set unit_estimates {
  correlator {u_correlator} 14000
  fir {u_fir} 4500
  magnitude {u_magnitude} 2500
  search {u_search} 3000
  register_port {u_regs u_core_config u_result_queue} 1500
  test {u_mbist u_tap} 2000
  control {u_control u_capture u_memories u_core_reset u_reg_reset u_gate_*} 3500
}

# floorplan
set utilization 0.52
set aspect_ratio 1.5
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_margin_x 10.08
set core_margin_y 11.34
set channel 40.0
set macro_halo 2.5

# Global routing tiles are 15 Metal2 tracks wide. A macro's pin edge is moved to lie 0.8 um past a
# tile boundary, so that the tile holding the pins is mostly free and keeps routing capacity.
set route_tile 7.2
set pin_edge_offset 0.8

set macro_column {
  u_memories.u_ref_a.u_macro
  u_memories.u_ref_b.u_macro
  u_memories.u_cap_a.u_macro
  u_memories.u_cap_b.u_macro
}
set macro_profile {u_memories.u_prof_a.u_macro u_memories.u_prof_b.u_macro}
set macro_magnitude {u_memories.u_mag_a.u_macro u_memories.u_mag_b.u_macro}
set macro_accumulated u_memories.u_acc.u_macro
set macro_calibration u_memories.u_cal.u_macro

# The profile strip is placed at the height where these units' cells, south of it, and all other
# cells, north of it, reach the same density.
set units_south {
  u_magnitude.* u_search.* u_result_queue.* u_control.* u_mbist.* u_tap.* u_core_reset.*
  u_memories.u_mag_* u_memories.u_acc.* u_gate_root.* u_gate_mag.* u_gate_search.* u_gate_queue.*
}

# The correlator lanes are held to the north-west during global placement, at this density,
# because the placer otherwise splits a lane across the profile strip.
set lane_cells {u_correlator.g_lane*}
set lane_density 0.45

set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pins_west {smp_* ref_*}
set pins_east {desc_* res_* reg_* clk_reg rst_reg_n}
set pins_south_test {tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}
# clk_core and rst_core_n are placed by location in the south row's gap (flow/pins.tcl)
set pins_south_clock {clk_core rst_core_n}

# power grid
set supply_taps {0.1 0.3 0.5 0.7 0.9}
set ground_offset 20.0
set tap_depth 10.0
set rail_width 0.44
set strap_width_m5 1.2
set strap_pitch_m5 37.8
set strap_width_tm1 3.0
set macro_strap_width 4.0
set macro_strap_spacing 2.0

# placement
set place_density 0.5
set cell_padding 0
# Repair builds its fanout trees and long-wire repeaters from the weakest buffer. On the trial
# routes those of sg13g2_buf_1 drove 0.15 to 0.26 pF at 1.0 to 1.6 ns slew on the worst paths.
set resizer_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_buf_1}
set derate 0.05

# spare cells
# The reach is the pitch less 40 um, half a group's length and some legalization, so that every
# row point has a spare of each kind within the pitch (doc/plan.rst, Spare cells).
set spare_group {
  inv sg13g2_inv_1 2
  nand2 sg13g2_nand2_1 3
  nor2 sg13g2_nor2_1 3
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  buffer sg13g2_buf_2 1
  delay sg13g2_dlygate4sd3_1 1
  flop sg13g2_sdfrbpq_1 1
}
set spare_pitch 200.0
set spare_reach [expr {$spare_pitch - 40.0}]
set spare_sample 20.0
set spare_tie_fanout 7

# scan
set scan_chains_core 7
set scan_chains_reg 1
set scan_excluded {u_tap.*}
set scan_sync_first_stage {*first_stage*}

# clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 250

# routing estimate
set route_layers Metal2-Metal5
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
