`timescale 1ns/1ps

module bench_run (
  output logic window_open,
  output logic window_closed
);

  rtt_engine_tb bench ();

  // The workload and partial windows run from the first sample of step 2 to the first sample of
  // step 6. Every stage has a step in each of these four intervals, and both banks of every pair
  // are used equally.
  localparam int OPEN_STEP = 2;
  localparam int CLOSE_STEP = 6;

  string test_name;
  bit idle_run;
  int beats = 0;
  longint cycles = 0;
  realtime open_time = 0.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    idle_run = test_name == "idle";
    window_open = 1'b0;
    window_closed = 1'b0;
  end

  // The idle window is the bench's own span with desc_ready expected high.
  // Window edges fall between clock edges, where the bench's monitors sample.
  always @(negedge bench.clk_core) begin
    if (!window_open && !window_closed) begin
      if (idle_run ? bench.expect_descriptor_ready : bench.smp_valid && bench.smp_ready && beats == bench.step_sample_base[OPEN_STEP]) begin
        window_open = 1'b1;
        open_time = $realtime;
      end
    end else if (window_open) begin
      if (idle_run ? !bench.expect_descriptor_ready : bench.smp_valid && bench.smp_ready && beats == bench.step_sample_base[CLOSE_STEP]) begin
        window_open = 1'b0;
        window_closed = 1'b1;
        $display("window %s from %0.3f ns to %0.3f ns, %0d core cycles", test_name, open_time, $realtime, cycles);
      end
    end
    if (bench.smp_valid && bench.smp_ready) beats++;
  end

  always @(posedge bench.clk_core) begin
    if (window_open) cycles++;
  end

endmodule
