module rtt_corr_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               first,
  input  logic        [15:0] sample,
  input  logic        [15:0] coefficient,
  output logic signed [25:0] sum_i,
  output logic signed [25:0] sum_q
);

  logic lane_clock;

  rtt_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (lane_clock)
  );

  // operands
  // each lane registers its own copy of the coefficient and the sample to keep the broadcast
  // net off the multiplier paths
  logic [15:0] sample_operand;
  logic [15:0] coefficient_operand;

  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample_operand <= '0;
      coefficient_operand <= '0;
    end else begin
      sample_operand <= sample;
      coefficient_operand <= coefficient;
    end
  end

  // real products
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [7:0]  coefficient_i;
  logic signed [7:0]  coefficient_q;
  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;

  assign sample_i = sample_operand[15:8];
  assign sample_q = sample_operand[7:0];
  assign coefficient_i = coefficient_operand[15:8];
  assign coefficient_q = coefficient_operand[7:0];

  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_qi <= '0;
      product_iq <= '0;
    end else begin
      product_ii <= sample_i * coefficient_i;
      product_qq <= sample_q * coefficient_q;
      product_qi <= sample_q * coefficient_i;
      product_iq <= sample_i * coefficient_q;
    end
  end

  // accumulate the conjugate product
  // the first two edges of every pass add zero products, because the coefficient is zero
  // between passes, so the previous sums can still be read until the edge that adds the first
  // product
  logic first_q;
  logic signed [25:0] next_i;
  logic signed [25:0] next_q;

  assign next_i = (first_q ? 26'sd0 : sum_i) + 26'(product_ii) + 26'(product_qq);
  assign next_q = (first_q ? 26'sd0 : sum_q) + 26'(product_qi) - 26'(product_iq);

  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      first_q <= first;
      sum_i <= next_i;
      sum_q <= next_q;
    end
  end

endmodule
