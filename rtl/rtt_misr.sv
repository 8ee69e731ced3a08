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

  // flag and gate checks
  logic fail_last;
  logic mismatch_shifted;
  logic reset_seen;
  logic check_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_last <= 1'b0;
      mismatch_shifted <= 1'b0;
      reset_seen <= 1'b1;
      check_enable <= 1'b0;
    end else begin
      fail_last <= fail;
      mismatch_shifted <= shift & mismatch;
      // the state is unknown until a reset has acted, so the checks wait for one
      check_enable <= reset_seen;
    end
  end

  always @(posedge clk) begin
    if (check_enable) begin
      assert (!(fail && !fail_last && !mismatch_shifted)) else $error("%m: fail flag rises without a mismatch");
    end
  end

  always @(posedge gclk) begin
    if (check_enable && !scan_en) begin
      assert (clear || shift) else $error("%m: signature clocked without a clear or a shift");
    end
  end

endmodule
