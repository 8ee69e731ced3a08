`timescale 1ns/1ps

module memduty_top;

  logic window_open;
  logic window_closed;
  logic reset_seen = 1'b0;
  logic armed = 1'b0;

  bench_run run (
    .window_open   (window_open),
    .window_closed (window_closed)
  );

  // enables count from the first release of the core reset
  always @(negedge run.bench.rst_core_n) reset_seen = 1'b1;
  always @(posedge run.bench.rst_core_n) if (reset_seen) armed = 1'b1;

endmodule

bind RM_IHPSG13_1P_512x16_c2_bm_bist memory_port_monitor #(.PORT("A")) u_monitor_a (
  .clk (A_CLK), .men (A_MEN), .ren (A_REN), .wen (A_WEN),
  .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN), .bist_ren (A_BIST_REN), .bist_wen (A_BIST_WEN),
  .armed (memduty_top.armed), .window_open (memduty_top.window_open)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist memory_port_monitor #(.PORT("A")) u_monitor_a (
  .clk (A_CLK), .men (A_MEN), .ren (A_REN), .wen (A_WEN),
  .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN), .bist_ren (A_BIST_REN), .bist_wen (A_BIST_WEN),
  .armed (memduty_top.armed), .window_open (memduty_top.window_open)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist memory_port_monitor #(.PORT("A")) u_monitor_a (
  .clk (A_CLK), .men (A_MEN), .ren (A_REN), .wen (A_WEN),
  .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN), .bist_ren (A_BIST_REN), .bist_wen (A_BIST_WEN),
  .armed (memduty_top.armed), .window_open (memduty_top.window_open)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist memory_port_monitor #(.PORT("A")) u_monitor_a (
  .clk (A_CLK), .men (A_MEN), .ren (A_REN), .wen (A_WEN),
  .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN), .bist_ren (A_BIST_REN), .bist_wen (A_BIST_WEN),
  .armed (memduty_top.armed), .window_open (memduty_top.window_open)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist memory_port_monitor #(.PORT("A")) u_monitor_a (
  .clk (A_CLK), .men (A_MEN), .ren (A_REN), .wen (A_WEN),
  .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN), .bist_ren (A_BIST_REN), .bist_wen (A_BIST_WEN),
  .armed (memduty_top.armed), .window_open (memduty_top.window_open)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist memory_port_monitor #(.PORT("B")) u_monitor_b (
  .clk (B_CLK), .men (B_MEN), .ren (B_REN), .wen (B_WEN),
  .bist_en (B_BIST_EN), .bist_men (B_BIST_MEN), .bist_ren (B_BIST_REN), .bist_wen (B_BIST_WEN),
  .armed (memduty_top.armed), .window_open (memduty_top.window_open)
);
