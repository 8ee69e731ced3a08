`timescale 1ns/1ps

module power_top;

  rtt_engine_tb bench ();

  // steady state: steps 2 to 6 of the workload and partial runs, each stage busy with a step
  localparam int OPEN_STEP = 2;
  localparam int CLOSE_STEP = 7;

  string test_name;
  string saif_file;
  logic open;
  logic closed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("saif=%s", saif_file)) saif_file = "activity.saif";
  end

  steady_window u_window (
    .clk          (bench.clk_core),
    .idle_run     (test_name == "idle"),
    .idle_span    (bench.expect_descriptor_ready),
    .sample_taken (bench.smp_valid && bench.smp_ready),
    .open_beat    (bench.step_sample_base[OPEN_STEP]),
    .close_beat   (bench.step_sample_base[CLOSE_STEP]),
    .open       (open),
    .closed       (closed)
  );

  always @(posedge open) begin
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

  // $dumpoff is ignored by Verilator, so the run ends with the window and the bench's checks are read here.
  always @(posedge closed) begin
    if (bench.error_count != 0) $display("POWER FAIL: the bench counted %0d errors", bench.error_count);
    else $display("POWER RUN %s: %0d results checked", test_name, bench.checked_results);
    $finish;
  end

endmodule
