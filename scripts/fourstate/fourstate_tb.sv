`timescale 1ns/1ps

module fourstate_tb;
  localparam real core_period = 8.333;
  localparam real reg_period = 25.0;
  localparam real tck_period = 50.0;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic trst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = 16'h0000;
  logic [31:0] reg_wdata = 32'h0000_0000;

  wire desc_ready;
  wire smp_ready;
  wire ref_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire tdo;
  wire [7:0] scan_out;

  // inputs are idle and known, apart from one register write that enables the engine. tms is
  // held at 1, so the TAP stays in Test-Logic-Reset.
  rtt_engine dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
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
    .res_ready  (1'b1),
    .res_data   (res_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // asynchronous clocks, with unrelated phases
  initial begin
    #1.3;
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  initial begin
    #4.1;
    forever #(reg_period / 2) clk_reg = ~clk_reg;
  end

  initial begin
    #9.7;
    forever #(tck_period / 2) tck = ~tck;
  end

  // checked ports (res_data is undefined while res_valid is low)
  localparam int port_count = 9;
  string port_name [port_count] = '{"desc_ready", "smp_ready", "ref_ready", "res_valid", "reg_ack",
                                    "reg_rdata", "tdo", "scan_out", "res_data"};
  int port_width [port_count] = '{1, 1, 1, 1, 1, 32, 1, 8, 64};
  logic [63:0] port_value [port_count];
  int checked [port_count] = '{1, 1, 1, 1, 1, 1, 1, 1, 0};
  // rst_core_n clears these asynchronously, so they are also checked while it is low
  int during_reset [port_count] = '{1, 1, 1, 1, 0, 0, 0, 0, 0};

  always_comb begin
    port_value[0] = {63'b0, desc_ready};
    port_value[1] = {63'b0, smp_ready};
    port_value[2] = {63'b0, ref_ready};
    port_value[3] = {63'b0, res_valid};
    port_value[4] = {63'b0, reg_ack};
    port_value[5] = {32'b0, reg_rdata};
    port_value[6] = {63'b0, tdo};
    port_value[7] = {56'b0, scan_out};
    port_value[8] = res_data;
  end

  int core_reset_ns;
  int reg_reset_ns;
  int tap_reset_ns;
  int cycles;
  int release_ns;
  string report_file;
  int report;
  int unknown_samples [port_count];
  string first_unknown [port_count];
  int samples;
  string access_error;
  logic [31:0] read_data;
  int failed;
  logic [63:0] value;
  string mode;
  int checked_count;
  string count;

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        @(negedge clk_reg);
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 16'h0000;
        reg_wdata = 32'h0000_0000;
        return;
      end
    end
    if (access_error == "") begin
      access_error = $sformatf("register %s of 0x%04h not acknowledged in 100 clk_reg cycles",
                               write ? "write" : "read", address);
    end
    reg_req = 1'b0;
  endtask

  task automatic check_ports(input string when, input bit in_reset);
    for (int port = 0; port < port_count; port++) begin
      if (!checked[port] || (in_reset && !during_reset[port])) begin
        continue;
      end
      value = port_value[port];
      for (int bit_index = 0; bit_index < port_width[port]; bit_index++) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          unknown_samples[port]++;
          if (first_unknown[port] == "" && port_width[port] == 1) begin
            first_unknown[port] = $sformatf("%s is %b %s", port_name[port], value[bit_index], when);
          end else if (first_unknown[port] == "") begin
            first_unknown[port] = $sformatf("%s[%0d] is %b %s", port_name[port], bit_index,
                                            value[bit_index], when);
          end
          break;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("core_reset_ns=%d", core_reset_ns)
        || !$value$plusargs("reg_reset_ns=%d", reg_reset_ns)
        || !$value$plusargs("tap_reset_ns=%d", tap_reset_ns)
        || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("report=%s", report_file)) begin
      $display("FOURSTATE FAIL: missing reset lengths, cycle count or report file");
      $finish;
    end
    for (int port = 0; port < port_count; port++) begin
      unknown_samples[port] = 0;
      first_unknown[port] = "";
    end
    samples = 0;
    access_error = "";

    // resets asserted together, each released after its minimum length
    fork
      #(core_reset_ns) rst_core_n = 1'b1;
      #(reg_reset_ns) rst_reg_n = 1'b1;
      #(tap_reset_ns) trst_n = 1'b1;
      begin
        #1;
        while (!rst_core_n) begin
          check_ports($sformatf("during reset at %0.3f ns", $realtime), 1'b1);
          #1;
        end
      end
    join
    release_ns = $rtoi($realtime);

    // ports are sampled at every falling edge of clk_core. CTRL.ENABLE is set and STATUS read
    // meanwhile, so that desc_ready rises.
    fork
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        @(negedge clk_core);
        check_ports($sformatf("in clk_core cycle %0d after release (%0.3f ns)", cycle, $realtime), 1'b0);
        samples++;
      end
      begin
        repeat (10) @(posedge clk_reg);
        register_access(1'b1, 16'h0004, 32'h0000_0001);
        repeat (100) @(posedge clk_reg);
        register_access(1'b0, 16'h000C, 32'h0000_0000);
      end
    join

    // report
    report = $fopen(report_file, "w");
    if (report == 0) begin
      $display("FOURSTATE FAIL: cannot write %s", report_file);
      $finish;
    end
    failed = 0;
    checked_count = 0;
    $fdisplay(report, "resets: rst_core_n %0d ns, rst_reg_n %0d ns, trst_n %0d ns, all released at %0d ns",
              core_reset_ns, reg_reset_ns, tap_reset_ns, release_ns);
    $fdisplay(report, "checked for %0d clk_core cycles after release, sampled at the falling edge", samples);
    $fdisplay(report, "");
    $fdisplay(report, "%-11s %5s %-16s %8s %18s  %s", "port", "width", "checked", "unknown", "value at end",
              "first unknown");
    for (int port = 0; port < port_count; port++) begin
      if (unknown_samples[port] > 0) begin
        failed++;
      end
      checked_count += checked[port];
      if (!checked[port]) begin
        mode = "no";
        count = "-";
      end else begin
        mode = during_reset[port] ? "reset and after" : "after reset";
        count = $sformatf("%0d", unknown_samples[port]);
      end
      $fdisplay(report, "%-11s %5d %-16s %8s %18s  %s", port_name[port], port_width[port], mode, count,
                $sformatf("%0d'h%0h", port_width[port], port_value[port] & ((64'd1 << port_width[port]) - 1)),
                first_unknown[port]);
    end
    $fdisplay(report, "");
    $fdisplay(report, "CTRL written with ENABLE = 1, STATUS read 0x%08h", read_data);
    $fdisplay(report, "");
    if (access_error != "") begin
      $fdisplay(report, "FAIL %s", access_error);
      $display("FAIL %s", access_error);
    end
    if (failed == 0 && access_error == "") begin
      $fdisplay(report, "four-state: PASS, no unknown control output in %0d cycles after reset", samples);
      $display("four-state: PASS, no unknown control output in %0d cycles after reset", samples);
    end else begin
      for (int port = 0; port < port_count; port++) begin
        if (first_unknown[port] != "") begin
          $fdisplay(report, "FAIL %s", first_unknown[port]);
          $display("FAIL %s", first_unknown[port]);
        end
      end
      $fdisplay(report, "four-state: FAIL, %0d of %0d checked ports unknown", failed, checked_count);
      $display("four-state: FAIL, %0d of %0d checked ports unknown", failed, checked_count);
    end
    $fclose(report);
    $finish;
  end
endmodule
