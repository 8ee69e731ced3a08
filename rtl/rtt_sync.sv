module rtt_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      first_stage <= d;
      q <= first_stage;
    end
  end

  // reset checks
  logic in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (in_reset && !rst_n) begin
      assert (first_stage == RESET_VALUE) else $error("%m: first stage leaves its reset value in reset");
      assert (q == RESET_VALUE) else $error("%m: second stage leaves its reset value in reset");
    end
  end

endmodule
