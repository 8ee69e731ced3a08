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

  logic reset_sampled_n;
  logic core_reset_n;

  // port outputs assert at once
  rtt_reset_sync u_port_reset (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  // the core reset is sampled, not applied asynchronously, so that no flop feeding an SRAM pin
  // changes in mid access, and the memory enables drop one edge ahead of it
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
  assign rst_n = test_mode ? rst_in_n : core_reset_n;
  assign mem_en = test_mode ? 1'b0 : reset_sampled_n;

  // order checks
  logic rst_last_n;
  logic mem_en_last;

  always_ff @(posedge clk) begin
    rst_last_n <= rst_n;
    mem_en_last <= mem_en;
  end

  always @(posedge clk) begin
    if (!test_mode && (rst_n != rst_last_n)) begin
      assert (mem_en_last == rst_n) else $error("%m: core reset changes ahead of the memory enables");
    end
  end

endmodule
