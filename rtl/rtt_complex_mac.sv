module rtt_complex_mac #(
  parameter int FRACTION = 14
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               operand_load,
  input  logic               coefficient_real,
  input  logic               sum_restart,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [15:0] coefficient_i,
  input  logic signed [15:0] coefficient_q,
  output logic signed [33-FRACTION:0] scaled_i,
  output logic signed [33-FRACTION:0] scaled_q
);

  localparam logic signed [33:0] ROUNDING = 34'sd1 <<< (FRACTION - 1);

  logic signed [11:0] operand_sample_i;
  logic signed [11:0] operand_sample_q;
  logic signed [15:0] operand_coefficient_i;
  logic signed [15:0] operand_coefficient_q;
  logic               operand_real;
  logic               coefficient_q_load;
  logic               product_load;
  logic               product_restart;
  logic               product_real;
  logic               product_q_load;
  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic               sum_load;
  logic               sum_clear;
  logic               sum_enable;
  logic signed [33:0] base_i;
  logic signed [33:0] base_q;
  logic signed [33:0] addend_i;
  logic signed [33:0] addend_q;
  logic               operand_clock;
  logic               coefficient_q_clock;
  logic               product_clock;
  logic               product_q_clock;
  logic               sum_clock;

  // operand registers
  rtt_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gclk        (operand_clock)
  );

  always_ff @(posedge operand_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand_sample_i <= '0;
      operand_sample_q <= '0;
      operand_coefficient_i <= '0;
      operand_real <= 1'b0;
    end else begin
      operand_sample_i <= sample_i;
      operand_sample_q <= sample_q;
      operand_coefficient_i <= coefficient_i;
      operand_real <= coefficient_real;
    end
  end

  // a real coefficient has a zero q part, so once that zero is held the q operand and its two
  // products keep their clock stopped until the next complex coefficient
  assign coefficient_q_load = operand_load && !(coefficient_real && operand_real);

  rtt_clock_gate u_gate_coefficient_q (
    .clk         (clk),
    .enable      (coefficient_q_load),
    .test_enable (scan_en),
    .gclk        (coefficient_q_clock)
  );

  always_ff @(posedge coefficient_q_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand_coefficient_q <= '0;
    end else begin
      operand_coefficient_q <= coefficient_real ? 16'sd0 : coefficient_q;
    end
  end

  // product registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_load <= 1'b0;
      product_restart <= 1'b0;
    end else begin
      product_load <= operand_load;
      product_restart <= sum_restart;
    end
  end

  rtt_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gclk        (product_clock)
  );

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_iq <= '0;
    end else begin
      product_ii <= operand_coefficient_i * operand_sample_i;
      product_iq <= operand_coefficient_i * operand_sample_q;
    end
  end

  assign product_q_load = product_load && !(operand_real && product_real);

  rtt_clock_gate u_gate_product_q (
    .clk         (clk),
    .enable      (product_q_load),
    .test_enable (scan_en),
    .gclk        (product_q_clock)
  );

  always_ff @(posedge product_q_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_qq <= '0;
      product_qi <= '0;
      product_real <= 1'b0;
    end else begin
      product_qq <= operand_coefficient_q * operand_sample_q;
      product_qi <= operand_coefficient_q * operand_sample_i;
      product_real <= operand_real;
    end
  end

  // accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_load <= 1'b0;
      sum_clear <= 1'b0;
    end else begin
      sum_load <= product_load;
      sum_clear <= product_restart;
    end
  end

  // each sum starts at half an output step, which makes the dropped fraction bits round to nearest
  // a restart loads even when its own tap is skipped, to clear the previous sum
  assign base_i = sum_clear ? ROUNDING : sum_i;
  assign base_q = sum_clear ? ROUNDING : sum_q;
  assign addend_i = sum_load ? 34'(product_ii) - 34'(product_qq) : '0;
  assign addend_q = sum_load ? 34'(product_iq) + 34'(product_qi) : '0;

  assign sum_enable = sum_load || sum_clear;

  rtt_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gclk        (sum_clock)
  );

  always_ff @(posedge sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= base_i + addend_i;
      sum_q <= base_q + addend_q;
    end
  end

  assign scaled_i = sum_i[33:FRACTION];
  assign scaled_q = sum_q[33:FRACTION];

endmodule
