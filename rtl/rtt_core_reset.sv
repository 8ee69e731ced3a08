module rtt_core_reset (
  input  logic clk,
  // verilator lint_off SYNCASYNCNET
  input  logic rst_in_n,
  // verilator lint_on SYNCASYNCNET
  input  logic test_mode,
  output logic port_rst_n,
  output logic mem_en,
  output logic rst_n
);

  logic port_reset_n;
  logic reset_sampled_n;
  logic core_reset_n;

  // port outputs assert at once
  rtt_reset_sync u_port_reset (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (port_reset_n)
  );

  // The core reset is sampled rather than applied asynchronously, so that the flops feeding
  // SRAM pins never change in the middle of an access. The enables drop one edge ahead of it.
  rtt_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_in_n),
    .q     (reset_sampled_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n <= reset_sampled_n;
  end

  // test mode bypass
  assign port_rst_n = port_reset_n;
  assign rst_n = test_mode ? rst_in_n : core_reset_n;
  assign mem_en = test_mode ? 1'b0 : reset_sampled_n;

endmodule
