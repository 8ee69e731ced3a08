`timescale 1ns/1ps

module power_top;

  logic window_open;
  logic window_closed;
  string saif_file = "";

  bench_run run (
    .window_open   (window_open),
    .window_closed (window_closed)
  );

  initial begin
    void'($value$plusargs("saif=%s", saif_file));
  end

  // Without +saif the bench runs to its own end, which the workload needs to print step_cycles.
  always @(posedge window_open) begin
    if (saif_file != "") begin
      $dumpfile(saif_file);
      $dumpvars(0, run.bench.dut);
    end
  end

  // $dumpoff is ignored by Verilator, so the run ends with the window and the bench's checks are read here.
  always @(posedge window_closed) begin
    if (saif_file != "") begin
      if (run.bench.error_count != 0) $display("POWER FAIL: the bench counted %0d errors", run.bench.error_count);
      else $display("POWER PASS: %0d results checked", run.bench.checked_results);
      $finish;
    end
  end

endmodule
