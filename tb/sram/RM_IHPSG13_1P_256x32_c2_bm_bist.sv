module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  // A_DLY only trims the access time, so it does not change the function
  rtt_sram_array #(
    .ADDRESS_BITS (8),
    .WIDTH        (32),
    .PORTS        (1)
  ) u_array (
    .a_clk       (A_CLK),
    .a_men       (A_MEN),
    .a_wen       (A_WEN),
    .a_ren       (A_REN),
    .a_addr      (A_ADDR),
    .a_din       (A_DIN),
    .a_dout      (A_DOUT),
    .a_bm        (A_BM),
    .a_bist_clk  (A_BIST_CLK),
    .a_bist_en   (A_BIST_EN),
    .a_bist_men  (A_BIST_MEN),
    .a_bist_wen  (A_BIST_WEN),
    .a_bist_ren  (A_BIST_REN),
    .a_bist_addr (A_BIST_ADDR),
    .a_bist_din  (A_BIST_DIN),
    .a_bist_bm   (A_BIST_BM),
    .b_clk       (1'b0),
    .b_men       (1'b0),
    .b_wen       (1'b0),
    .b_ren       (1'b0),
    .b_addr      ({8{1'b0}}),
    .b_din       ({32{1'b0}}),
    .b_dout      (),
    .b_bm        ({32{1'b0}}),
    .b_bist_clk  (1'b0),
    .b_bist_en   (1'b0),
    .b_bist_men  (1'b0),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (1'b0),
    .b_bist_addr ({8{1'b0}}),
    .b_bist_din  ({32{1'b0}}),
    .b_bist_bm   ({32{1'b0}})
  );

endmodule
