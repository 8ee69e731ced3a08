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

  // complex multiply by the conjugate
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [7:0]  coefficient_i;
  logic signed [7:0]  coefficient_q;
  logic signed [16:0] product_i_next;
  logic signed [16:0] product_q_next;
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;

  assign sample_i = sample[15:8];
  assign sample_q = sample[7:0];
  assign coefficient_i = coefficient[15:8];
  assign coefficient_q = coefficient[7:0];
  assign product_i_next = 17'(sample_i * coefficient_i) + 17'(sample_q * coefficient_q);
  assign product_q_next = 17'(sample_q * coefficient_i) - 17'(sample_i * coefficient_q);

  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= product_i_next;
      product_q <= product_q_next;
    end
  end

  // accumulate
  // the first edge of every pass adds a zero product, because the coefficient is zero outside
  // a pass, so the previous sums can still be read until the edge that loads the first product
  logic first_q;
  logic signed [25:0] next_i;
  logic signed [25:0] next_q;

  assign next_i = (first_q ? 26'sd0 : sum_i) + 26'(product_i);
  assign next_q = (first_q ? 26'sd0 : sum_q) + 26'(product_q);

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
