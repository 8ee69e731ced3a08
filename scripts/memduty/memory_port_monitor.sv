`timescale 1ns/1ps

module memory_port_monitor #(
  parameter string PORT = "A"
) (
  input logic clk,
  input logic men,
  input logic ren,
  input logic wen,
  input logic bist_en,
  input logic bist_men,
  input logic bist_ren,
  input logic bist_wen,
  input logic armed,
  input logic window_open
);

  longint edges = 0;
  longint idle_enables = 0;
  longint window_edges = 0;
  longint window_enables = 0;
  longint window_bist_enables = 0;

  // sampled at the macro's own clock edge, as the macro samples them
  always @(posedge clk) begin
    if (armed) begin
      edges++;
      if (men && !ren && !wen) idle_enables++;
      if (bist_men && !bist_ren && !bist_wen) idle_enables++;
    end
    if (window_open) begin
      window_edges++;
      if (men) window_enables++;
      if (bist_men) window_bist_enables++;
    end
  end

  final begin
    $display("memduty %m port %s edges %0d idle_enables %0d window_edges %0d window_enables %0d window_bist_enables %0d",
             PORT, edges, idle_enables, window_edges, window_enables, window_bist_enables);
  end

endmodule
