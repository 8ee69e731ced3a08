{
  "top": "rtt_engine",
  "files": [
    "rtl/rtt_clock_gate.sv",
    "rtl/rtt_sync.sv",
    "rtl/rtt_reset_sync.sv",
    "rtl/rtt_core_reset.sv",
    "rtl/rtt_misr.sv",
    "rtl/rtt_sram_512x16.sv",
    "rtl/rtt_sram_64x64.sv",
    "rtl/rtt_sram_256x32.sv",
    "rtl/rtt_sram_2p_256x32.sv",
    "rtl/rtt_sram_512x64.sv",
    "rtl/rtt_memories.sv",
    "rtl/rtt_regs.sv",
    "rtl/rtt_core_config.sv",
    "rtl/rtt_control.sv",
    "rtl/rtt_capture.sv",
    "rtl/rtt_corr_lane.sv",
    "rtl/rtt_correlator.sv",
    "rtl/rtt_complex_mac.sv",
    "rtl/rtt_fir.sv",
    "rtl/rtt_magnitude.sv",
    "rtl/rtt_search.sv",
    "rtl/rtt_result_queue.sv",
    "rtl/rtt_tap.sv",
    "rtl/rtt_mbist.sv",
    "rtl/rtt_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_reg",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtt_engine_tb",
    "files": [
      "tb/rtt_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle,bist_capture",
      "+test=boundary",
      "+test=reset_core,held_data +seed=821098320",
      "+test=reset_reg,cal_reset",
      "+test=reset_all,bist_cleared",
      "+test=regs",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_cap_a,u_prof_a,u_mag_b,u_acc,u_cal +sram_fault_word=42 +sram_fault_bit=13",
      "+test=stream",
      "+test=illegal,edge,reserved"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rtt_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
