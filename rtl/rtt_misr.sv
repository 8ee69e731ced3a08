module rtt_misr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        shift,
  input  logic [15:0] data,
  input  logic        mismatch,
  output logic [15:0] signature,
  output logic        fail
);

  // x^16 + x^14 + x^13 + x^11 + 1
  localparam logic [15:0] POLYNOMIAL = 16'h6801;

  logic gclk;

  rtt_clock_gate u_gate (
    .clk         (clk),
    .enable      (clear | shift),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      signature <= '0;
      fail <= 1'b0;
    end else if (clear) begin
      signature <= '0;
      fail <= 1'b0;
    end else if (shift) begin
      signature <= {signature[14:0], 1'b0} ^ ({16{signature[15]}} & POLYNOMIAL) ^ data;
      fail <= fail | mismatch;
    end
  end

endmodule
