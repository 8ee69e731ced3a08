`timescale 1ns/1ps

module scan_tb;
  localparam real shift_period = 50.0;
  localparam int max_chains = 8;
  localparam int max_length = 4096;
  localparam int extra_bits = 64;

  logic clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire desc_ready;
  wire ref_ready;
  wire smp_ready;
  wire res_valid;
  wire reg_ack;
  wire tdo;
  wire [31:0] reg_rdata;
  wire [63:0] res_data;

  // every clock runs at the 20 MHz shift rate, in phase. The TAP is held in reset because no chain
  // passes through it.
  rtt_engine dut (
    .clk_core   (clock),
    .rst_core_n (1'b1),
    .clk_reg    (clock),
    .rst_reg_n  (1'b1),
    .smp_valid  (1'b0),
    .smp_ready  (smp_ready),
    .smp_data   (16'h0000),
    .ref_valid  (1'b0),
    .ref_ready  (ref_ready),
    .ref_data   (32'h0000_0000),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .desc_data  (32'h0000_0000),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (16'h0000),
    .reg_wdata  (32'h0000_0000),
    .reg_rdata  (reg_rdata),
    .tck        (clock),
    .trst_n     (1'b0),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int chains;
  int length [max_chains];
  int inverted [max_chains];
  logic pattern [max_chains][0:2 * max_length + extra_bits];
  int compared [max_chains];
  int errors [max_chains];
  int unknown [max_chains];
  string first_error [max_chains];
  string report_file;
  int report;
  int cycles;
  int seed;
  int random_state;
  int value;
  logic [31:0] random_word;
  logic expected;
  int longest;
  int total_compared;
  int failed;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > max_chains) begin
      $display("SCAN SHIFT FAIL: no chain list");
      $finish;
    end
    if (!$value$plusargs("report=%s", report_file)) begin
      report_file = "scan_shift.rpt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: chain %0d has no length", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: chain %0d has no polarity", chain);
        $finish;
      end
      inverted[chain] = value;
      if (length[chain] < 1 || length[chain] > max_length) begin
        $display("SCAN SHIFT FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      compared[chain] = 0;
      errors[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = "";
    end

    // enough cycles to fill the longest chain and shift all of it out again
    cycles = 2 * longest + extra_bits;
    random_state = seed;
    random_word = $urandom(random_state);

    // outputs are sampled and new data is driven at the falling edge, away from the shifting edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(shift_period / 2);
      clock = 1'b0;
      for (int chain = 0; chain < chains; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            errors[chain]++;
          end
          if (scan_out[chain] !== expected && first_error[chain] == "") begin
            first_error[chain] = $sformatf("bit %0d is %b at shift cycle %0d, expected %b",
                                           cycle - length[chain], scan_out[chain], cycle, expected);
          end
        end
      end

      random_word = $urandom;
      for (int chain = 0; chain < chains; chain++) begin
        pattern[chain][cycle] = random_word[chain];
      end
      scan_in = random_word[7:0];
      #(shift_period / 2);
      clock = 1'b1;
    end

    // report
    report = $fopen(report_file, "w");
    if (report == 0) begin
      $display("SCAN SHIFT FAIL: cannot write %s", report_file);
      $finish;
    end
    total_compared = 0;
    failed = 0;
    $fdisplay(report, "shift cycles %0d at %0.1f ns, pattern seed %0d", cycles, shift_period, seed);
    $fdisplay(report, "");
    $fdisplay(report, "%-5s %-11s %-12s %6s %8s %6s %7s %-6s  %s", "chain", "scan_in", "scan_out", "length",
              "compared", "wrong", "unknown", "result", "first failure");
    for (int chain = 0; chain < chains; chain++) begin
      total_compared += compared[chain];
      if (errors[chain] + unknown[chain] > 0) begin
        failed++;
      end
      $fdisplay(report, "%-5d %-11s %-12s %6d %8d %6d %7d %-6s  %s", chain, $sformatf("scan_in[%0d]", chain),
                $sformatf("scan_out[%0d]", chain), length[chain], compared[chain], errors[chain],
                unknown[chain], errors[chain] + unknown[chain] > 0 ? "FAIL" : "pass", first_error[chain]);
    end
    $fdisplay(report, "");
    if (failed == 0) begin
      $fdisplay(report, "scan shift: PASS, %0d chains, %0d bits compared", chains, total_compared);
      $display("scan shift: PASS, %0d chains, %0d bits compared", chains, total_compared);
    end else begin
      for (int chain = 0; chain < chains; chain++) begin
        if (first_error[chain] != "") begin
          $fdisplay(report, "FAIL chain %0d (scan_in[%0d] to scan_out[%0d]): %s", chain, chain, chain,
                    first_error[chain]);
          $display("FAIL chain %0d (scan_in[%0d] to scan_out[%0d]): %s", chain, chain, chain,
                   first_error[chain]);
        end
      end
      $fdisplay(report, "scan shift: FAIL, %0d of %0d chains wrong, %0d bits compared", failed, chains,
                total_compared);
      $display("scan shift: FAIL, %0d of %0d chains wrong, %0d bits compared", failed, chains,
               total_compared);
    end
    $fclose(report);
    $finish;
  end
endmodule
