`timescale 1ns/1ps

module rtt_engine_tb;

  // register map
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0004;
  localparam logic [15:0] SEARCH_ADDRESS = 16'h0008;
  localparam logic [15:0] STATUS_ADDRESS = 16'h000C;
  localparam logic [15:0] CAL_ADDR_ADDRESS = 16'h0010;
  localparam logic [15:0] CAL_WDATA_LO_ADDRESS = 16'h0014;
  localparam logic [15:0] CAL_WDATA_HI_ADDRESS = 16'h0018;
  localparam logic [15:0] CAL_RDATA_LO_ADDRESS = 16'h001C;
  localparam logic [15:0] CAL_RDATA_HI_ADDRESS = 16'h0020;
  localparam logic [15:0] CAL_CMD_ADDRESS = 16'h0024;

  localparam logic [31:0] BLOCK_ID = 32'h52545402;
  localparam logic [31:0] SEARCH_RESET = 32'h0000C030;
  localparam logic [31:0] IDCODE = 32'h1B0C7001;

  // tap instructions
  localparam logic [3:0] IDCODE_INSTRUCTION = 4'b0001;
  localparam logic [3:0] MBIST_START_INSTRUCTION = 4'b1000;
  localparam logic [3:0] MBIST_STATUS_INSTRUCTION = 4'b1001;
  localparam logic [3:0] BYPASS_INSTRUCTION = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam int MBIST_STATUS_BITS = 173;
  localparam int MACROS = 10;
  localparam logic [15:0] MISR_POLYNOMIAL = 16'h6801;

  // timing
  localparam real REG_PERIOD = 25.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real REG_DRIVE = 2.0;
  localparam real CORE_RESET_MIN = 160.0;
  localparam real REG_RESET_MIN = 150.0;
  localparam real TAP_RESET_MIN = 100.0;
  localparam real CONFIG_LOOP_LIMIT = 2000.0;
  localparam int FULL_LOAD_INTERVAL = 3200;
  localparam longint BIST_MIN_CYCLES = 5120;
  localparam int CAL_COMMAND_LIMIT = 1200;
  localparam longint STALL_CYCLES = 3400;
  localparam int ILLEGAL_PREFIX = 10;
  localparam real SWEEP_STEP = 2.5;
  localparam int SWEEP_POINTS = 61;
  localparam real REG_SETTLE = 4 * REG_PERIOD;
  localparam real COPY_FROM = 165.0;
  localparam int COPY_EDGES = 5;
  localparam real WAIT_PROBE = 600.0;
  localparam real BIST_WAIT_LIMIT = 400000.0;
  localparam real BIST_ABORT_FROM = 5000.0;
  localparam int BIST_ABORT_SPAN_NS = 50000;
  localparam real BIST_CUT_FROM = 20000.0;
  localparam int BIST_CUT_SPAN_NS = 30000;
  localparam real BIST_RUN_NS = 64000.0;
  localparam real CAPTURE_FROM = 60000.0;
  localparam int CAPTURE_POINTS = 48;
  localparam real RESET_LEAD_FROM = -25.0;
  localparam int RESET_LEAD_POINTS = 29;
  localparam real TCK_PHASE = 4.0;

  // case storage
  localparam string CASE_FOLDER = "tests/cases/";
  localparam int STEP_LIMIT = 256;
  localparam int SAMPLE_LIMIT = 65536;
  localparam int REFERENCE_LIMIT = 32768;
  localparam int FILE_LIMIT = 16384;
  localparam int CAL_WORDS = 512;
  localparam int INTERP_BASE = 480;
  localparam int INTERP_WORDS = 6;
  localparam int SPARE_BASE = 474;
  localparam int TABLE_STRIDE = 7;
  localparam int RESET_WORD = 289;

  // clocks
  real core_period = 8.333;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    #1.3;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #4.9;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // A low phase is stretched when tck_resume lies beyond its normal end, so that the next rising
  // edge falls exactly at tck_resume. This moves tck against clk_core while the TAP rests.
  real tck_resume = 0.0;

  initial begin
    #11.7;
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = tck_running ? ~tck : 1'b0;
      if (!tck && tck_resume > $realtime + TCK_PERIOD / 2.0) #(tck_resume - $realtime - TCK_PERIOD / 2.0);
    end
  end

  // ports
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [15:0] smp_data = 16'h0000;
  logic ref_valid = 1'b0;
  logic ref_ready;
  logic [31:0] ref_data = 32'h0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [31:0] desc_data = 32'h0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = 16'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic [31:0] reg_rdata;

  rtt_engine dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .ref_data   (ref_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // run state
  string test_name = "workload";
  int error_count = 0;
  int checked_results = 0;
  longint core_cycle = 0;
  bit checks_armed = 1'b0;
  real run_start_ns = 0.0;

  function automatic void fail(input string message);
    error_count++;
    $display("error: %s: %s (%0.1f ns, core cycle %0d)", test_name, message, $realtime, core_cycle);
    if (error_count >= 20) begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  function automatic string describe(input logic [63:0] result);
    return $sformatf("%016h (tag %02h err %0d acc %0d nopath %0d start %0d shift %0d edge %0d peak_index %0d peak %0d noise %0d)",
                     result, result[63:56], result[55], result[54], result[53], result[52], result[51:48],
                     result[47:36], result[35:28], result[27:14], result[13:0]);
  endfunction

  // case files
  logic [64:0] file_words [FILE_LIMIT];
  logic [31:0] step_descriptor [STEP_LIMIT];
  logic [63:0] step_expected [STEP_LIMIT];
  int step_sample_base [STEP_LIMIT];
  int step_sample_count [STEP_LIMIT];
  int step_reference_base [STEP_LIMIT];
  int step_reference_count [STEP_LIMIT];
  int step_samples_taken [STEP_LIMIT];
  int step_references_taken [STEP_LIMIT];
  string step_label [STEP_LIMIT];
  int step_total = 0;
  logic [15:0] sample_beat [SAMPLE_LIMIT];
  logic [31:0] reference_beat [REFERENCE_LIMIT];
  int sample_total = 0;
  int reference_total = 0;
  int sequence_base [string];
  int sequence_steps [string];
  logic [31:0] sequence_ctrl [string];
  logic [31:0] sequence_search [string];
  logic [63:0] calibration [CAL_WORDS];
  bit calibration_written [CAL_WORDS];

  function automatic int read_case_file(input string path);
    int count = 0;
    for (int i = 0; i < FILE_LIMIT; i++) file_words[i] = {1'b1, 64'h0};
    $readmemh(path, file_words);
    while (count < FILE_LIMIT && !file_words[count][64]) count++;
    if (count == 0) fail($sformatf("case file %s is missing or empty", path));
    return count;
  endfunction

  // channels 0, 1, 23 to 25, 77 and 78 are reserved
  function automatic bit channel_legal(input logic [6:0] channel);
    return (channel >= 7'd2 && channel <= 7'd22) || (channel >= 7'd26 && channel <= 7'd76);
  endfunction

  function automatic bit step_legal(input int step);
    return channel_legal(step_descriptor[step][6:0]) && step_descriptor[step][9:8] != 2'd3;
  endfunction

  function automatic int step_channel(input int step);
    return int'(step_descriptor[step][6:0]);
  endfunction

  function automatic void load_calibration_file();
    int count = read_case_file({CASE_FOLDER, "cal.hex"});
    if (count != CAL_WORDS) fail($sformatf("cal.hex holds %0d words, not %0d", count, CAL_WORDS));
    for (int i = 0; i < CAL_WORDS; i++) begin
      calibration[i] = file_words[i][63:0];
      calibration_written[i] = 1'b0;
    end
  endfunction

  // sequences that moved off the reserved channels have files of their own
  function automatic string case_stem(input string name);
    case (name)
      "edge", "faint", "mixed", "partial32": return {name, "_v2"};
      default: return name;
    endcase
  endfunction

  function automatic void load_sequence(input string name);
    string prefix = {CASE_FOLDER, case_stem(name)};
    int descriptors;
    int results;
    int samples;
    int references;
    int configs;
    int base = step_total;
    int sample_start = sample_total;
    int reference_start = reference_total;
    int sample_next;
    int reference_next;
    if (sequence_base.exists(name)) return;

    descriptors = read_case_file({prefix, ".desc.hex"});
    if (base + descriptors > STEP_LIMIT) begin
      fail("too many steps for the bench's tables");
      return;
    end
    for (int i = 0; i < descriptors; i++) begin
      step_descriptor[base + i] = file_words[i][31:0];
      step_label[base + i] = $sformatf("%s step %0d", name, i);
    end

    results = read_case_file({prefix, ".res.hex"});
    if (results != descriptors) fail($sformatf("%s has %0d descriptors and %0d results", name, descriptors, results));
    for (int i = 0; i < descriptors; i++) step_expected[base + i] = file_words[i][63:0];

    samples = read_case_file({prefix, ".smp.hex"});
    for (int i = 0; i < samples && sample_start + i < SAMPLE_LIMIT; i++) sample_beat[sample_start + i] = file_words[i][15:0];
    references = read_case_file({prefix, ".ref.hex"});
    for (int i = 0; i < references && reference_start + i < REFERENCE_LIMIT; i++) reference_beat[reference_start + i] = file_words[i][31:0];

    configs = read_case_file({prefix, ".cfg.hex"});
    if (configs != 2) fail($sformatf("%s.cfg.hex holds %0d lines, not 2", name, configs));
    sequence_ctrl[name] = file_words[0][31:0];
    sequence_search[name] = file_words[1][31:0];

    // beats of each step
    sample_next = sample_start;
    reference_next = reference_start;
    for (int i = 0; i < descriptors; i++) begin
      int code = int'(step_descriptor[base + i][9:8]);
      int taps = 128 * (code + 1);
      step_sample_base[base + i] = sample_next;
      step_reference_base[base + i] = reference_next;
      step_sample_count[base + i] = code == 3 ? 0 : taps + 63;
      step_reference_count[base + i] = code == 3 ? 0 : taps / 2;
      sample_next += step_sample_count[base + i];
      reference_next += step_reference_count[base + i];
    end
    if (sample_next - sample_start != samples || reference_next - reference_start != references)
      fail($sformatf("%s holds %0d sample and %0d reference beats, its descriptors need %0d and %0d",
                     name, samples, references, sample_next - sample_start, reference_next - reference_start));
    if (sample_next > SAMPLE_LIMIT || reference_next > REFERENCE_LIMIT) fail("too many beats for the bench's tables");

    sample_total = sample_next;
    reference_total = reference_next;
    step_total = base + descriptors;
    sequence_base[name] = base;
    sequence_steps[name] = descriptors;
  endfunction

  function automatic int step_of(input string name, input int index);
    if (!sequence_base.exists(name) || index >= sequence_steps[name]) begin
      fail($sformatf("no step %0d in sequence %s", index, name));
      return 0;
    end
    return sequence_base[name] + index;
  endfunction

  // core side traffic
  typedef struct packed {
    int step;
    longint not_before;
  } offer_t;

  offer_t descriptor_queue [$];
  int sample_queue [$];
  int reference_queue [$];
  int expected_queue [$];
  longint accept_queue [$];
  longint result_cycles [$];
  int sample_position = 0;
  int reference_position = 0;
  int offered_step = -1;
  int sample_outstanding = 0;
  int reference_outstanding = 0;
  int accepted_total = 0;
  int results_total = 0;
  int dropped_results = 0;
  longint last_result_cycle = 0;
  longint last_latency = 0;
  longint first_accept_cycle = -1;
  int reset_epoch = 0;

  // stream knobs
  int descriptor_gap = 0;
  int sample_gap = 0;
  int reference_gap = 0;
  int result_ready_percent = 100;
  bit result_hold = 1'b0;
  int result_allowance = 0;
  bit descriptor_pause = 1'b0;
  bit reference_strict = 1'b0;
  bit idle_noise = 1'b1;

  // sampled at the falling edge, committed at the next rising edge
  bit sampled_descriptor_fire = 1'b0;
  bit sampled_sample_fire = 1'b0;
  bit sampled_reference_fire = 1'b0;
  bit sampled_result_fire = 1'b0;
  logic [63:0] sampled_result = 64'h0;
  int sampled_epoch = 0;
  bit descriptor_fired = 1'b0;
  bit sample_fired = 1'b0;
  bit reference_fired = 1'b0;

  // monitor state
  bit result_held = 1'b0;
  logic [63:0] held_result = 64'h0;
  bit last_reference_ready = 1'b0;
  longint last_reference_cycle = 0;
  int last_reference_step = -1;
  int monitor_epoch = 0;
  bit expect_descriptor_ready = 1'b0;
  bit enable_state = 1'b0;
  real enable_low_since = 0.0;
  longint reg_reset_cycle = -1;
  bit bist_hold = 1'b0;
  longint bist_hold_from = 0;

  function automatic void flush_core();
    descriptor_queue.delete();
    sample_queue.delete();
    reference_queue.delete();
    dropped_results += expected_queue.size();
    expected_queue.delete();
    accept_queue.delete();
    sample_position = 0;
    reference_position = 0;
    offered_step = -1;
    sample_outstanding = 0;
    reference_outstanding = 0;
    first_accept_cycle = -1;
    desc_valid = 1'b0;
    smp_valid = 1'b0;
    ref_valid = 1'b0;
    result_held = 1'b0;
    result_allowance = 0;
    last_reference_ready = 1'b0;
    last_reference_step = -1;
  endfunction

  function automatic void issue_at(input int step, input longint not_before);
    offer_t entry;
    entry.step = step;
    entry.not_before = not_before;
    descriptor_queue.push_back(entry);
  endfunction

  function automatic void issue(input int step);
    issue_at(step, 0);
  endfunction

  function automatic void issue_range(input string name, input int first, input int last);
    for (int i = first; i <= last; i++) issue(step_of(name, i));
  endfunction

  function automatic void check_result(input logic [63:0] got);
    int step;
    longint accepted;
    if (expected_queue.size() == 0) begin
      fail($sformatf("result %s with no descriptor outstanding", describe(got)));
      return;
    end
    step = expected_queue.pop_front();
    accepted = accept_queue.pop_front();
    results_total++;
    last_result_cycle = core_cycle;
    last_latency = core_cycle - accepted;
    result_cycles.push_back(core_cycle);
    if (got != step_expected[step])
      fail($sformatf("%s: expected %s, got %s", step_label[step], describe(step_expected[step]), describe(got)));
    else
      checked_results++;
  endfunction

  always @(negedge clk_core) begin
    sampled_epoch = reset_epoch;
    sampled_descriptor_fire = desc_valid && desc_ready;
    sampled_sample_fire = smp_valid && smp_ready;
    sampled_reference_fire = ref_valid && ref_ready;
    sampled_result_fire = res_valid && res_ready;
    sampled_result = res_data;

    if (checks_armed) begin
      if (monitor_epoch != reset_epoch) begin
        result_held = 1'b0;
        last_reference_ready = 1'b0;
        monitor_epoch = reset_epoch;
      end
      if (!rst_core_n) begin
        if (desc_ready || smp_ready || ref_ready || res_valid)
          fail($sformatf("core port active while rst_core_n is low (desc_ready %0d smp_ready %0d ref_ready %0d res_valid %0d)",
                         desc_ready, smp_ready, ref_ready, res_valid));
      end else begin
        if (smp_ready && sample_outstanding == 0) fail("smp_ready high outside a step");
        if (ref_ready && reference_outstanding == 0) fail("ref_ready high outside a step");
        if (ref_ready && last_reference_ready) fail("ref_ready high in two consecutive cycles");
        if (result_held && !res_valid) fail("res_valid fell before its result was taken");
        if (result_held && res_valid && res_data != held_result)
          fail($sformatf("res_data changed from %016h to %016h while res_ready was low", held_result, res_data));
        if (res_valid && expected_queue.size() == 0) fail($sformatf("res_valid with no descriptor outstanding (%016h)", res_data));
        if (desc_ready && !enable_state && $realtime - enable_low_since > CONFIG_LOOP_LIMIT)
          fail("desc_ready high with CTRL.ENABLE at 0");
        if (desc_ready && !rst_reg_n && reg_reset_cycle >= 0 && core_cycle - reg_reset_cycle >= 3)
          fail("desc_ready high three cycles into a register reset");
        if (desc_ready && bist_hold && core_cycle >= bist_hold_from) begin
          if (expected_queue.size() != 0 || core_cycle - last_result_cycle < BIST_MIN_CYCLES)
            fail($sformatf("desc_ready rose %0d cycles after the last result of the drain, before the BIST could have run",
                           core_cycle - last_result_cycle));
          bist_hold = 1'b0;
        end
        if (expect_descriptor_ready && !desc_ready) fail("desc_ready low while enabled and idle");
        result_held = res_valid && !res_ready;
        held_result = res_data;
        last_reference_ready = ref_ready;
      end
    end
  end

  // reset falls at once
  always @(negedge rst_core_n) begin
    #0.01;
    if (checks_armed && (desc_ready || smp_ready || ref_ready || res_valid))
      fail("a core port output did not fall at once when rst_core_n was asserted");
  end

  initial begin
    forever begin
      @(posedge clk_core);
      core_cycle++;
      commit_core();
      #(core_period * 0.15);
      drive_core();
    end
  end

  function automatic void commit_core();
    descriptor_fired = 1'b0;
    sample_fired = 1'b0;
    reference_fired = 1'b0;
    if (!checks_armed || sampled_epoch != reset_epoch || !rst_core_n) return;

    // results
    if (sampled_result_fire) begin
      check_result(sampled_result);
      if (result_allowance > 0) result_allowance--;
    end

    // beats, ahead of a descriptor taken at the same edge
    if (sampled_sample_fire) begin
      if (sample_outstanding == 0) fail("a sample beat was taken with no step expecting it");
      else sample_outstanding--;
      step_samples_taken[sample_queue[0]]++;
      sample_position++;
      if (sample_position == step_sample_count[sample_queue[0]]) begin
        void'(sample_queue.pop_front());
        sample_position = 0;
      end
      sample_fired = 1'b1;
    end
    if (sampled_reference_fire) begin
      if (reference_outstanding == 0) fail("a reference beat was taken with no step expecting it");
      else reference_outstanding--;
      if (reference_strict && last_reference_step == reference_queue[0] && core_cycle - last_reference_cycle != 2)
        fail($sformatf("reference beats %0d cycles apart with ref_valid held high", core_cycle - last_reference_cycle));
      last_reference_cycle = core_cycle;
      last_reference_step = reference_queue[0];
      step_references_taken[reference_queue[0]]++;
      reference_position++;
      if (reference_position == step_reference_count[reference_queue[0]]) begin
        void'(reference_queue.pop_front());
        reference_position = 0;
        last_reference_step = -1;
      end
      reference_fired = 1'b1;
    end

    // descriptor
    if (sampled_descriptor_fire) begin
      expected_queue.push_back(offered_step);
      accept_queue.push_back(core_cycle);
      sample_outstanding += step_sample_count[offered_step];
      reference_outstanding += step_reference_count[offered_step];
      accepted_total++;
      if (first_accept_cycle < 0) first_accept_cycle = core_cycle;
      descriptor_fired = 1'b1;
    end
  endfunction

  function automatic void drive_core();
    // descriptor
    if (desc_valid && descriptor_fired) begin
      desc_valid = 1'b0;
      offered_step = -1;
    end
    if (!desc_valid && !descriptor_pause && descriptor_queue.size() > 0 && core_cycle >= descriptor_queue[0].not_before
        && !chance(descriptor_gap)) begin
      offer_t entry = descriptor_queue.pop_front();
      offered_step = entry.step;
      desc_valid = 1'b1;
      desc_data = step_descriptor[entry.step];
      if (step_sample_count[entry.step] > 0) sample_queue.push_back(entry.step);
      if (step_reference_count[entry.step] > 0) reference_queue.push_back(entry.step);
    end
    if (!desc_valid && idle_noise) desc_data = $urandom;

    // samples
    if (smp_valid && sample_fired) smp_valid = 1'b0;
    if (!smp_valid && sample_queue.size() > 0 && !chance(sample_gap)) begin
      smp_valid = 1'b1;
      smp_data = sample_beat[step_sample_base[sample_queue[0]] + sample_position];
    end
    if (!smp_valid && idle_noise) smp_data = 16'($urandom);

    // reference
    if (ref_valid && reference_fired) ref_valid = 1'b0;
    if (!ref_valid && reference_queue.size() > 0 && !chance(reference_gap)) begin
      ref_valid = 1'b1;
      ref_data = reference_beat[step_reference_base[reference_queue[0]] + reference_position];
    end
    if (!ref_valid && idle_noise) ref_data = $urandom;

    // results
    res_ready = checks_armed && (!result_hold || result_allowance > 0) && chance(result_ready_percent);
  endfunction

  task automatic wait_cycles(input longint count);
    for (longint i = 0; i < count; i++) @(posedge clk_core);
  endtask

  task automatic wait_drained(input longint patience = 40000);
    longint progress_cycle = core_cycle;
    int progress_count = results_total + accepted_total;
    while (descriptor_queue.size() > 0 || desc_valid || expected_queue.size() > 0) begin
      @(posedge clk_core);
      if (results_total + accepted_total != progress_count) begin
        progress_count = results_total + accepted_total;
        progress_cycle = core_cycle;
      end
      if (core_cycle - progress_cycle > patience) begin
        fail($sformatf("no progress for %0d cycles (%0d descriptors waiting, %0d results outstanding, %0d sample and %0d reference beats outstanding)",
                       patience, descriptor_queue.size() + int'(desc_valid), expected_queue.size(), sample_outstanding,
                       reference_outstanding));
        flush_core();
        return;
      end
    end
    if (sample_queue.size() > 0 || reference_queue.size() > 0)
      fail($sformatf("every result arrived with beats still untaken (%0d sample, %0d reference)", sample_outstanding,
                     reference_outstanding));
  endtask

  task automatic wait_descriptor_ready(input real limit_ns, input string what);
    real start = $realtime;
    while (!desc_ready) begin
      @(negedge clk_core);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("desc_ready did not rise within %0.0f ns %s", limit_ns, what));
        return;
      end
    end
  endtask

  // resets
  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    reset_epoch++;
    flush_core();
  endtask

  task automatic assert_reg_reset();
    rst_reg_n = 1'b0;
    reg_abort = 1'b1;
    enable_state = 1'b0;
    enable_low_since = $realtime;
    reg_reset_cycle = core_cycle;
  endtask

  task automatic release_reg_reset();
    rst_reg_n = 1'b1;
    reg_abort = 1'b0;
  endtask

  // every clock runs a few cycles with the resets released first, so that each synchronizer output is
  // high and every reset net then sees a falling edge, whatever state the flops started in
  task automatic power_up(input real core_low, input real reg_low, input real tap_low, input bit tap_aligned = 1'b1);
    #(160.0);
    tms = 1'b1;
    tap_abort = 1'b1;
    trst_n = 1'b0;
    assert_reg_reset();
    assert_core_reset();
    checks_armed = 1'b1;
    reg_checks_armed = 1'b1;
    tap_checks_armed = 1'b1;
    fork
      begin
        #(tap_low);
        if (tap_aligned) begin
          @(posedge tck);
          #(TCK_PERIOD * 0.1);
        end
        trst_n = 1'b1;
        tap_abort = 1'b0;
      end
      begin
        #(reg_low);
        release_reg_reset();
      end
      begin
        #(core_low);
        rst_core_n = 1'b1;
      end
    join
  endtask

  // register port host
  bit reg_checks_armed = 1'b0;
  bit reg_abort = 1'b0;
  bit reg_holding = 1'b0;
  bit reg_busy = 1'b0;
  bit last_reg_ack = 1'b0;
  real cal_command_worst = 0.0;
  int cal_command_count = 0;
  logic [63:0] last_calibration_read = 64'h0;

  always @(negedge clk_reg) begin
    if (reg_checks_armed) begin
      if (!rst_reg_n && reg_ack) fail("reg_ack while rst_reg_n is low");
      if (reg_ack && !reg_req) fail("reg_ack with no transfer");
      if (reg_ack && last_reg_ack) fail("reg_ack high in two consecutive cycles");
      if (reg_rdata != 32'h0 && !(reg_req && reg_ack && !reg_write))
        fail($sformatf("reg_rdata is %08h outside a read transfer", reg_rdata));
    end
    last_reg_ack = reg_ack;
  end

  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data,
                              output bit completed, input bit keep = 1'b0, input int limit = CAL_COMMAND_LIMIT);
    int waited = 0;
    real started;
    if (reg_busy) fail("bench error: two register transfers at once");
    reg_busy = 1'b1;
    if (!reg_holding) begin
      @(posedge clk_reg);
      #(REG_DRIVE);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : idle_noise ? $urandom : 32'h0;
    started = $realtime;
    if (write && address == CAL_CMD_ADDRESS) cal_command_count++;
    completed = 1'b0;
    forever begin
      @(negedge clk_reg);
      if (reg_abort) break;
      if (reg_ack) begin
        completed = 1'b1;
        break;
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("no reg_ack within %0d cycles for a %s of %04h", limit, write ? "write" : "read", address));
        break;
      end
    end
    read_data = reg_rdata;
    @(posedge clk_reg);
    #(REG_DRIVE);
    if (completed && write && address[15:2] == CTRL_ADDRESS[15:2]) begin
      if (enable_state && !data[0]) enable_low_since = $realtime;
      enable_state = data[0];
    end
    if (completed && write && address == CAL_CMD_ADDRESS && $realtime - started > cal_command_worst)
      cal_command_worst = $realtime - started;
    if (!keep || !completed) begin
      reg_req = 1'b0;
      reg_write = 1'b0;
      if (idle_noise) begin
        reg_addr = 16'($urandom);
        reg_wdata = $urandom;
      end
      reg_holding = 1'b0;
    end else begin
      reg_holding = 1'b1;
    end
    reg_busy = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input bit keep = 1'b0);
    logic [31:0] unused;
    bit completed;
    reg_transfer(1'b1, address, data, unused, completed, keep);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, input bit keep = 1'b0);
    bit completed;
    reg_transfer(1'b0, address, 32'h0, data, completed, keep);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF,
                                 input string what = "");
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %04h %s reads %08h, expected %08h under mask %08h", address, what, value, expected, mask));
  endtask

  task automatic calibration_write(input int word, input logic [63:0] value);
    write_register(CAL_ADDR_ADDRESS, 32'(word), 1'b1);
    write_register(CAL_WDATA_LO_ADDRESS, value[31:0], 1'b1);
    write_register(CAL_WDATA_HI_ADDRESS, value[63:32], 1'b1);
    write_register(CAL_CMD_ADDRESS, 32'h1);
  endtask

  task automatic calibration_read(input int word, output logic [63:0] value);
    write_register(CAL_ADDR_ADDRESS, 32'(word), 1'b1);
    write_register(CAL_CMD_ADDRESS, 32'h2, 1'b1);
    read_register(CAL_RDATA_LO_ADDRESS, value[31:0], 1'b1);
    read_register(CAL_RDATA_HI_ADDRESS, value[63:32]);
    last_calibration_read = value;
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS_ADDRESS, status);
  endtask

  task automatic write_calibration_words(input int first, input int last);
    for (int word = first; word <= last; word++) begin
      calibration_write(word, calibration[word]);
      calibration_written[word] = 1'b1;
    end
  endtask

  task automatic load_calibration_for(input string name);
    int base = sequence_base[name];
    for (int i = 0; i < sequence_steps[name]; i++)
      if (step_legal(base + i) && !calibration_written[6 * step_channel(base + i)])
        write_calibration_words(6 * step_channel(base + i), 6 * step_channel(base + i) + 5);
    if (!calibration_written[INTERP_BASE]) write_calibration_words(INTERP_BASE, INTERP_BASE + INTERP_WORDS - 1);
  endtask

  task automatic load_calibration_all();
    write_calibration_words(0, CAL_WORDS - 1);
  endtask

  task automatic verify_calibration(input int first, input int last);
    logic [63:0] value;
    for (int word = first; word <= last; word++) begin
      calibration_read(word, value);
      if (value != calibration[word]) fail($sformatf("calibration word %0d reads %016h, expected %016h", word, value, calibration[word]));
    end
  endtask

  function automatic logic [63:0] table_pattern(input int word);
    return {16'hC3A5 ^ 16'(word), 16'(word), 16'h5A3C, ~16'(word)};
  endfunction

  // Sampled words after a BIST run, every seventh and the last. Each holds a March C- background,
  // the backgrounds change at most once along the addresses, and a finished run leaves 0.
  task automatic check_bist_table(input bit finished, input string when);
    logic [63:0] value;
    logic [63:0] previous;
    int changes = 0;
    for (int word = 0; word < CAL_WORDS; word += TABLE_STRIDE) begin
      calibration_read(word, value);
      if (finished && value != 64'h0)
        fail($sformatf("calibration word %0d reads %016h %s, expected 0 from the finished run", word, value, when));
      else if (value != 64'h0 && value != ~64'h0)
        fail($sformatf("calibration word %0d reads %016h %s, not a March C- background", word, value, when));
      if (word > 0 && value != previous) changes++;
      previous = value;
    end
    if (changes > 1) fail($sformatf("the sampled words change background %0d times along the addresses %s", changes, when));
  endtask

  task automatic configure(input string name);
    write_register(SEARCH_ADDRESS, sequence_search[name]);
    write_register(CTRL_ADDRESS, sequence_ctrl[name]);
  endtask

  // test access port host
  bit tap_checks_armed = 1'b0;
  bit tap_abort = 1'b0;
  logic tdo_after_fall = 1'b0;
  int tap_epoch = 0;
  int tdo_epoch = 0;

  always @(negedge trst_n) tap_epoch++;

  always @(negedge tck) begin
    #(TCK_PERIOD * 0.1);
    tdo_after_fall = tdo;
    tdo_epoch = tap_epoch;
  end

  always @(posedge tck) begin
    #(TCK_PERIOD * 0.1);
    if (tap_checks_armed && trst_n && tdo_epoch == tap_epoch && tdo != tdo_after_fall) fail("tdo changed at a rising edge of tck");
  end

  task automatic tap_cycle(input bit mode, input bit data_in, output bit data_out);
    data_out = 1'b0;
    if (tap_abort) return;
    @(negedge tck);
    if (tap_abort) return;
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle();
    bit unused;
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit out;
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, instruction[i], out);
      captured[i] = out;
    end
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured != IR_CAPTURE) fail($sformatf("the instruction register captured %04b, not %04b", captured, IR_CAPTURE));
  endtask

  task automatic tap_shift_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    bit out;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
  endtask

  task automatic tap_pause(input bit to_update);
    bit unused;
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(to_update, 1'b0, unused);
  endtask

  // scans that rest in the pause state after bit pause_after and after their last bit
  task automatic tap_shift_dr_paused(input int length, input int pause_after, input logic [255:0] data_in,
                                     output logic [255:0] data_out);
    bit out;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == pause_after || i == length - 1, data_in[i], out);
      data_out[i] = out;
      if (i == pause_after || i == length - 1) tap_pause(i == length - 1);
    end
    tap_cycle(1'b0, 1'b0, out);
  endtask

  task automatic tap_shift_ir_paused(input logic [3:0] instruction, output logic [3:0] captured);
    bit out;
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 1 || i == 3, instruction[i], out);
      captured[i] = out;
      if (i == 1 || i == 3) tap_pause(i == 3);
    end
    tap_cycle(1'b0, 1'b0, out);
  endtask

  // capture, then exit1 and update with no shift
  task automatic tap_capture_update(input bit instruction_scan);
    bit unused;
    tap_cycle(1'b1, 1'b0, unused);
    if (instruction_scan) tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_check_idcode(input string when);
    logic [255:0] value;
    tap_shift_dr(32, 256'h0, value);
    if (value[31:0] != IDCODE) fail($sformatf("IDCODE reads %08h %s, expected %08h", value[31:0], when, IDCODE));
  endtask

  task automatic tap_read_bist(output logic [255:0] status);
    tap_instruction(MBIST_STATUS_INSTRUCTION);
    tap_shift_dr(MBIST_STATUS_BITS, 256'h0, status);
  endtask

  task automatic tap_request_bist(input bit value);
    logic [255:0] unused;
    tap_instruction(MBIST_START_INSTRUCTION);
    tap_shift_dr(1, {255'h0, value}, unused);
  endtask

  task automatic tap_reset();
    bit unused;
    for (int i = 0; i < 5; i++) tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  // Test-Logic-Reset, then MBIST_START updated with 0 and 1; the request is the falling tck edge in
  // the last Update-DR
  task automatic tap_start_bist(output real requested);
    tap_reset();
    tap_request_bist(1'b0);
    tap_request_bist(1'b1);
    requested = $realtime - TCK_PERIOD / 2.0;
  endtask

  // tck rising edges `phase` ns after a clk_core rising edge, with the TAP at rest
  task automatic tck_align(input real phase);
    real first;
    real period;
    @(posedge clk_core);
    first = $realtime;
    @(posedge clk_core);
    period = $realtime - first;
    tck_resume = $realtime + 24.0 * period + phase;
    #(24.0 * period + phase - 1.0);
    if (tck) fail("bench error: tck is not held low ahead of its new phase");
    @(posedge tck);
    if ($realtime - tck_resume > 0.01 || tck_resume - $realtime > 0.01) fail("bench error: tck did not move to its new phase");
  endtask

  // one MBIST_STATUS scan from Run-Test/Idle whose Capture-DR edge falls at capture_time; tck is held
  // low before the Select-DR-Scan edge, so the two synchronizer edges ahead of the capture are regular
  task automatic tap_capture_status_at(input real capture_time, output logic [255:0] value);
    bit out;
    real select_time = capture_time - 2.0 * TCK_PERIOD;
    value = '0;
    if (select_time - $realtime < 3.0 * TCK_PERIOD) begin
      fail($sformatf("bench error: a capture at %0.2f ns is too close to start", capture_time));
      return;
    end
    #(select_time - 3.0 * TCK_PERIOD - $realtime);
    tck_resume = select_time;
    #(2.8 * TCK_PERIOD);
    if (tck) fail("bench error: tck is not held low ahead of the capture");
    tms = 1'b1;
    tdi = 1'b0;
    @(posedge tck);
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    if ($realtime - capture_time > 0.01 || capture_time - $realtime > 0.01)
      fail($sformatf("bench error: Capture-DR edge at %0.3f ns, planned at %0.3f ns", $realtime, capture_time));
    for (int i = 0; i < MBIST_STATUS_BITS; i++) begin
      tap_cycle(i == MBIST_STATUS_BITS - 1, 1'b0, out);
      value[i] = out;
    end
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
  endtask

  // one MBIST_STATUS scan with rst_core_n falling `lead` ns ahead of its Capture-DR edge, or after
  // it when `lead` is negative, and held low for the minimum length
  task automatic tap_capture_across_reset(input real lead, output logic [255:0] value);
    logic [255:0] captured;
    real capture_time = $realtime + 6.0 * TCK_PERIOD;
    fork
      tap_capture_status_at(capture_time, captured);
      begin
        #(capture_time - lead - $realtime);
        assert_core_reset();
        #(CORE_RESET_MIN);
        rst_core_n = 1'b1;
      end
    join
    value = captured;
  endtask

  // DONE and BUSY captured every six tck periods until DONE shows without BUSY, with MBIST_STATUS
  // already selected; gives the Capture-DR time of that capture
  task automatic tap_poll_done(input string when, output real done_time);
    bit out;
    bit done;
    bit busy;
    real started = $realtime;
    real capture_time;
    done_time = 0.0;
    tap_cycle(1'b1, 1'b0, out);
    forever begin
      tap_cycle(1'b0, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);
      capture_time = $realtime;
      tap_cycle(1'b0, 1'b0, done);
      tap_cycle(1'b1, 1'b0, busy);
      tap_cycle(1'b1, 1'b0, out);
      if (done && busy) fail($sformatf("MBIST_STATUS captured at %0.2f ns %s reads DONE 1 and BUSY 1", capture_time, when));
      if (!done && !busy) fail($sformatf("MBIST_STATUS captured at %0.2f ns %s reads neither DONE nor BUSY", capture_time, when));
      if ((done && !busy) || $realtime - started > BIST_WAIT_LIMIT) break;
      tap_cycle(1'b1, 1'b0, out);
    end
    tap_cycle(1'b0, 1'b0, out);
    if (!done || busy) fail($sformatf("no run ended within %0.0f us %s", BIST_WAIT_LIMIT / 1000.0, when));
    done_time = capture_time;
  endtask

  // stuck bit of the SRAM models, read from the plusargs that the models read
  string sram_fault = "";
  int sram_fault_word = 0;
  int sram_fault_bit = 0;
  int sram_fault_value = 0;

  function automatic string macro_instance(input int macro);
    case (macro)
      0: return "u_cap_a";
      1: return "u_cap_b";
      2: return "u_ref_a";
      3: return "u_ref_b";
      4: return "u_prof_a";
      5: return "u_prof_b";
      6: return "u_mag_a";
      7: return "u_mag_b";
      8: return "u_acc";
      default: return "u_cal";
    endcase
  endfunction

  function automatic int macro_words(input int macro);
    if (macro == 4 || macro == 5) return 64;
    if (macro >= 6 && macro <= 8) return 256;
    return 512;
  endfunction

  function automatic int macro_width(input int macro);
    if (macro < 4) return 16;
    if (macro >= 6 && macro <= 8) return 32;
    return 64;
  endfunction

  function automatic bit text_contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // A model takes the fault when a listed name is part of its instance path. The names are meant
  // to be instance names such as u_cap_a, which the netlists keep, so only those are matched here.
  function automatic bit macro_faulty(input int macro);
    string path = {"dut.u_memories.", macro_instance(macro), ".u_macro"};
    int first = 0;
    if (sram_fault_word < 0 || sram_fault_word >= macro_words(macro)) return 1'b0;
    if (sram_fault_bit < 0 || sram_fault_bit >= macro_width(macro)) return 1'b0;
    for (int i = 0; i <= sram_fault.len(); i++) begin
      if (i == sram_fault.len() || sram_fault[i] == ",") begin
        if (i > first && text_contains(path, sram_fault.substr(first, i - 1))) return 1'b1;
        first = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // signature and fail bit of one macro after a run: the reads of March C- in their order, port a and
  // then port b of the two-port macro
  function automatic void bist_expected(input int macro, output logic [15:0] signature, output bit failed);
    bit faulty = macro_faulty(macro);
    int words = macro_words(macro);
    int width = macro_width(macro);
    signature = '0;
    failed = 1'b0;
    for (int port = 0; port < (macro == 8 ? 2 : 1); port++) begin
      for (int element = 1; element <= 5; element++) begin
        for (int i = 0; i < words; i++) begin
          int address;
          logic [63:0] good;
          logic [63:0] word;
          logic [15:0] folded;
          address = (element == 3 || element == 4) ? words - 1 - i : i;
          good = (element == 2 || element == 4) ? ~64'h0 >> (64 - width) : 64'h0;
          word = good;
          if (faulty && address == sram_fault_word) word[sram_fault_bit] = sram_fault_value != 0;
          folded = '0;
          for (int slice = 0; slice < width; slice += 16) folded ^= word[slice +: 16];
          signature = {signature[14:0], 1'b0} ^ (signature[15] ? MISR_POLYNOMIAL : 16'h0) ^ folded;
          if (word != good) failed = 1'b1;
        end
      end
    end
  endfunction

  task automatic check_bist_status(input logic [255:0] value, input string when);
    logic [15:0] signature;
    logic [MACROS-1:0] fails;
    bit failed;
    if (value[1:0] != 2'b01) fail($sformatf("MBIST_STATUS reads DONE %0d BUSY %0d %s", value[0], value[1], when));
    for (int macro = 0; macro < MACROS; macro++) begin
      bist_expected(macro, signature, failed);
      fails[macro] = failed;
      if (value[13 + 16 * macro +: 16] != signature)
        fail($sformatf("signature of %s is %04h %s, expected %04h", macro_instance(macro), value[13 + 16 * macro +: 16], when,
                       signature));
    end
    if (value[12:3] != fails) fail($sformatf("MBIST_STATUS fail bits %03h %s, expected %03h", value[12:3], when, fails));
    if (value[2] != |fails) fail($sformatf("MBIST_STATUS FAIL is %0d %s, expected %0d", value[2], when, |fails));
  endtask

  // watchdog, for the latest test of a run
  int watchdog_count = 0;

  task automatic start_watchdog(input real limit_ns);
    int count;
    watchdog_count++;
    count = watchdog_count;
    fork
      begin
        #(limit_ns);
        if (count == watchdog_count) begin
          fail($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_ns / 1000.0));
          $display("BENCH FAIL: watchdog");
          $finish;
        end
      end
    join_none
  endtask

  task automatic finish_run();
    wait_cycles(1000);
    if (expected_queue.size() != 0 || descriptor_queue.size() != 0)
      fail($sformatf("%0d results outstanding and %0d descriptors unsent at the end", expected_queue.size(), descriptor_queue.size()));
    $display("%s: %0d results checked, %0d dropped by resets, %0d core cycles, %0.1f us simulated", test_name, checked_results,
             dropped_results, core_cycle, ($realtime - run_start_ns) / 1000.0);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    end
    $finish;
  endtask

  // full load
  task automatic run_workload();
    longint count;
    longint span;
    start_watchdog(1500000.0);
    idle_noise = 1'b0;
    load_sequence("full96");
    power_up(300.0, 300.0, 300.0);
    load_calibration_for("full96");
    configure("full96");
    issue_range("full96", 0, sequence_steps["full96"] - 1);
    wait_drained();

    // the first result carries the pipeline fill
    count = longint'(result_cycles.size());
    if (count < 3) begin
      fail("too few results for a step interval");
      return;
    end
    span = result_cycles[count - 1] - result_cycles[1];
    foreach (result_cycles[i]) $display("result %0d at core cycle %0d", i, result_cycles[i]);
    $display("FIGURE step_cycles %0d", (span + (count - 2) / 2) / (count - 2));
  endtask

  // partial load
  task automatic run_partial();
    longint start;
    int interval;
    start_watchdog(1500000.0);

    // the power check sets the interval to the workload's step_cycles
    if (!$value$plusargs("step_interval=%d", interval)) interval = FULL_LOAD_INTERVAL;
    if (interval < 1) begin
      fail($sformatf("step interval %0d is not a positive cycle count", interval));
      return;
    end
    $display("partial steps every %0d core cycles", interval);

    idle_noise = 1'b0;
    load_sequence("partial32");
    power_up(300.0, 300.0, 300.0);
    load_calibration_for("partial32");
    configure("partial32");
    wait_descriptor_ready(5000.0, "after configuration");
    start = core_cycle + 16;
    for (int i = 0; i < sequence_steps["partial32"]; i++)
      issue_at(step_of("partial32", i), start + longint'(i) * interval);
    wait_drained();
  endtask

  // idle
  task automatic run_idle();
    real idle_from;
    start_watchdog(1000000.0);
    idle_noise = 1'b0;
    load_sequence("short");
    power_up(300.0, 300.0, 300.0);
    load_calibration_for("short");
    configure("short");
    wait_descriptor_ready(5000.0, "after configuration");
    wait_cycles(64);
    idle_from = $realtime;
    expect_descriptor_ready = 1'b1;
    wait_cycles(10000);
    expect_descriptor_ready = 1'b0;
    $display("idle from %0.1f ns to %0.1f ns", idle_from, $realtime);
    issue(step_of("short", 0));
    wait_drained();
  endtask

  // procedure boundary
  task automatic run_boundary();
    int holds [4] = '{0, 300, 800, 3200};
    int variant [$];
    longint boundary = 0;
    longint start;
    int prior;
    logic [31:0] status;
    start_watchdog(3000000.0);
    load_sequence("partial32");
    load_sequence("short");
    if (sequence_search["partial32"] != sequence_search["short"]) fail("bench error: partial32 and short differ in SEARCH");
    power_up(300.0, 300.0, 300.0);
    load_calibration_for("partial32");
    load_calibration_for("short");
    configure("partial32");
    wait_descriptor_ready(5000.0, "after configuration");

    // a lone step ahead of procedure P fills the result queue, so the last step of P waits at the boundary
    variant.push_back(step_of("partial32", 4));
    for (int i = 0; i < 4; i++) variant.push_back(step_of("partial32", i));
    variant.push_back(step_of("short", 0));
    variant.push_back(step_of("short", 1));

    foreach (holds[h]) begin
      wait_cycles(200);
      start = core_cycle;
      prior = results_total;
      result_hold = holds[h] > 0;
      foreach (variant[i]) issue(variant[i]);
      if (holds[h] == 0) begin
        while (results_total < prior + 5) @(posedge clk_core);
        boundary = last_result_cycle - start;
        $display("boundary at %0d cycles into the variant", boundary);
      end else begin
        while (core_cycle < start + boundary + longint'(holds[h])) @(posedge clk_core);
        if (results_total != prior) fail($sformatf("a result left while res_ready was held low"));
        read_status(status);
        if (status[15:8] != 8'(prior + 4))
          fail($sformatf("STATUS.STEP_COUNT is %0d at the boundary, so the last search of P did not wait on a full queue",
                         status[15:8]));
        result_hold = 1'b0;
      end
      wait_drained();
    end
  endtask

  // core reset alone
  task automatic core_reset_with_restart(input int restart [$]);
    #(real'($urandom_range(0, 8332)) / 1000.0);
    assert_core_reset();
    foreach (restart[i]) issue(restart[i]);
    #(CORE_RESET_MIN);
    rst_core_n = 1'b1;
    fork
      begin
        logic [31:0] value;
        read_register(ID_ADDRESS, value);
        if (value != BLOCK_ID) fail($sformatf("ID reads %08h right after a core reset", value));
      end
      tap_check_idcode("right after a core reset");
    join_none
  endtask

  // Only the ready outputs, desc_ready and res_valid fall at once. The result queue belongs to the
  // core logic, which is reset one edge after the memory enables drop at the second clk_core edge,
  // so with res_ready low res_data keeps the waiting result through the first two edges.
  task automatic core_reset_with_results(input int steps);
    logic [63:0] waiting;
    real reset_time;
    result_hold = 1'b1;
    issue_range("partial32", 0, steps - 1);
    while (!res_valid) @(negedge clk_core);
    wait_cycles(longint'($urandom_range(0, (steps - 1) * FULL_LOAD_INTERVAL)));
    @(posedge clk_core);
    #(core_period * (0.25 + real'($urandom_range(0, 500)) / 1000.0));
    waiting = res_data;
    if (!res_valid || expected_queue.size() == 0) fail("bench error: no result waiting at the core reset");
    else if (waiting != step_expected[expected_queue[0]])
      fail($sformatf("waiting result %s, expected %s", describe(waiting), describe(step_expected[expected_queue[0]])));
    reset_time = $realtime;
    assert_core_reset();
    #(0.01);
    if (res_data != waiting) fail($sformatf("res_data changed from %016h to %016h at once when rst_core_n fell", waiting, res_data));
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      @(posedge clk_core);
      #(core_period * 0.1);
      if (res_data != waiting)
        fail($sformatf("res_data changed from %016h to %016h by clk_core edge %0d of a core reset", waiting, res_data, edge_count));
    end
    #(CORE_RESET_MIN - ($realtime - reset_time));
    rst_core_n = 1'b1;
    result_hold = 1'b0;
    wait_descriptor_ready(5000.0, "after a core reset with results waiting");
  endtask

  task automatic run_reset_core();
    int restart [$];
    longint offset;
    start_watchdog(4000000.0);
    load_sequence("partial32");
    power_up(300.0, 300.0, 300.0);
    tap_idle();
    load_calibration_all();
    configure("partial32");
    wait_descriptor_ready(5000.0, "after configuration");

    // latency of a lone step
    issue(step_of("partial32", 4));
    wait_drained();
    $display("lone step latency %0d cycles", last_latency);

    // resets while the fir reads the table
    for (int i = 4; i < 8; i++) restart.push_back(step_of("partial32", i));
    foreach (restart[i]) issue(restart[i]);
    for (int round = 0; round < 6; round++) begin
      while (first_accept_cycle < 0) @(posedge clk_core);
      offset = last_latency - 800 - longint'($urandom_range(0, 1500));
      while (core_cycle < first_accept_cycle + offset) @(posedge clk_core);
      core_reset_with_restart(restart);
      wait_cycles(400);
    end
    wait_drained();

    // results waiting in the queue
    for (int steps = 1; steps <= 4; steps++) core_reset_with_results(steps);

    // every channel, and the table itself
    issue_range("partial32", 0, 3);
    wait_drained();
    verify_calibration(0, CAL_WORDS - 1);
  endtask

  // STATUS until CORE_RESET shows, where a copy holding CFG_LOADED before rst_core_n fell must
  // hold it until then
  task automatic poll_status_across_reset(ref real reset_time, ref int snapshots, input bit loaded, input string when);
    logic [31:0] status;
    real accepted;
    do begin
      read_register(STATUS_ADDRESS, status, 1'b1);
      accepted = $realtime - REG_DRIVE - REG_PERIOD;
      if (status[4]) begin
        if ((status & 32'h0000FF0F) != 32'h0)
          fail($sformatf("STATUS reads %08h with CORE_RESET %s", status, when));
      end else if (accepted < reset_time) begin
        loaded |= status[0];
      end else if (loaded) begin
        snapshots++;
        if (!status[0])
          fail($sformatf("STATUS taken %0.1f ns after rst_core_n fell reads %08h, CFG_LOADED 0 without CORE_RESET, %s",
                         accepted - reset_time, status, when));
      end
    end while (!status[4]);
    read_register(STATUS_ADDRESS, status);
  endtask

  // core reset across the end of a calibration read, and across the copy of a status snapshot
  task automatic run_held_data();
    logic [63:0] pattern [2] = '{64'h0F1E2D3C4B5A6978, 64'hC3A55A3C96E1781E};
    logic [63:0] value;
    logic [31:0] status;
    logic [31:0] unused;
    int word;
    int points;
    int count_before;
    int kept = 0;
    int flagged = 0;
    int read_snapshots = 0;
    int copy_snapshots = 0;
    real offset;
    real command_end;
    real reset_time;
    real ready_time;
    real part_start;
    real edge_time;
    real gap;
    bit completed;
    start_watchdog(1000000.0);
    power_up(300.0, 300.0, 300.0);
    write_register(CTRL_ADDRESS, 32'h1);
    calibration_write(SPARE_BASE, pattern[0]);
    calibration_write(SPARE_BASE + 1, pattern[1]);
    wait_descriptor_ready(5000.0, "after configuration");

    // length of an undisturbed read
    cal_command_worst = 0.0;
    calibration_read(SPARE_BASE, value);
    if (value != pattern[0]) fail($sformatf("calibration word %0d reads %016h, expected %016h", SPARE_BASE, value, pattern[0]));
    points = int'((cal_command_worst + REG_PERIOD) / (1.25 * core_period)) + 1;
    $display("%s: calibration read takes %0.1f ns, sweeping %0d core resets %0.2f ns apart from its request", test_name,
             cal_command_worst, points, 1.25 * core_period);

    // one reset in each clk_core cycle of a read, a quarter cycle later each time
    part_start = $realtime;
    for (int point = 0; point < points; point++) begin
      offset = 1.25 * core_period * real'(point);
      word = SPARE_BASE + point % 2;
      write_register(CAL_ADDR_ADDRESS, 32'(word), 1'b1);
      count_before = cal_command_count;
      reset_time = $realtime + 1.0e6;
      fork
        begin
          reg_transfer(1'b1, CAL_CMD_ADDRESS, 32'h2, unused, completed, 1'b1);
          command_end = $realtime - REG_DRIVE;
          poll_status_across_reset(reset_time, read_snapshots, 1'b1,
                                   $sformatf("after a calibration read met by a core reset %0.1f ns in", offset));
        end
        begin
          wait (cal_command_count != count_before);
          #(offset);
          reset_time = $realtime;
          assert_core_reset();
          #(CORE_RESET_MIN);
          rst_core_n = 1'b1;
        end
      join
      wait_descriptor_ready(5000.0, "after a core reset in a calibration read");

      // the read ends with its word or with CAL_ERROR
      read_status(status);
      read_register(CAL_RDATA_LO_ADDRESS, value[31:0], 1'b1);
      read_register(CAL_RDATA_HI_ADDRESS, value[63:32]);
      if (status[5]) begin
        flagged++;
        if (command_end < reset_time)
          fail($sformatf("a calibration read that ended %0.1f ns before a core reset reports CAL_ERROR", reset_time - command_end));
      end else if (value != pattern[point % 2]) begin
        fail($sformatf("calibration read of word %0d completed without CAL_ERROR and reads %016h, expected %016h, core reset %0.1f ns after the request and %0.1f ns before its end",
                       word, value, pattern[point % 2], offset, command_end - reset_time));
      end else begin
        kept++;
      end
    end
    if (flagged == 0) fail("no calibration read of the sweep reports CAL_ERROR, so the sweep missed the reset");
    if (kept == 0) fail("every calibration read of the sweep reports CAL_ERROR, so the sweep missed the end of the read");
    $display("%s: %0d calibration reads, %0d read the word, %0d with CAL_ERROR, %0d STATUS reads between rst_core_n falling and CORE_RESET, %0.1f us",
             test_name, points, kept, flagged, read_snapshots, ($realtime - part_start) / 1000.0);

    // The reset falls across the copy of the status snapshot that follows the first one holding
    // CFG_LOADED. The loop runs at a fixed rate from the rise of desc_ready. The hazard lies between
    // a clk_reg edge and the next clk_core edge, so the reset falls inside that gap, and STATUS is
    // polled in both clk_reg phases because a read takes two cycles.
    part_start = $realtime;
    assert_core_reset();
    #(CORE_RESET_MIN);
    rst_core_n = 1'b1;
    wait_descriptor_ready(5000.0, "after a core reset");
    for (int point = 0; point < 4 * COPY_EDGES; point++) begin
      ready_time = $realtime;
      offset = COPY_FROM + REG_PERIOD * real'(point / 4);
      reset_time = $realtime + 1.0e6;
      fork
        begin
          if (point % 2 == 1) @(posedge clk_reg);
          poll_status_across_reset(reset_time, copy_snapshots, 1'b0,
                                   $sformatf("at point %0d of the status sweep", point));
        end
        begin
          #(ready_time + offset - $realtime);
          @(posedge clk_reg);
          edge_time = $realtime;
          @(posedge clk_core);
          gap = $realtime - edge_time;
          #(edge_time + REG_PERIOD + gap * (point % 4 < 2 ? 0.25 : 0.75) - $realtime);
          reset_time = $realtime;
          assert_core_reset();
          #(CORE_RESET_MIN);
          rst_core_n = 1'b1;
        end
      join
      wait_descriptor_ready(5000.0, "after a core reset across a status copy");
    end
    $display("%s: %0d core resets in the clk_reg cycles from %0.1f ns after desc_ready rose, %0d STATUS reads between rst_core_n falling and CORE_RESET, %0.1f us",
             test_name, 4 * COPY_EDGES, COPY_FROM + REG_PERIOD, copy_snapshots, ($realtime - part_start) / 1000.0);
    if (read_snapshots + copy_snapshots == 0)
      fail("no STATUS read of the sweeps was taken between rst_core_n falling and CORE_RESET");
  endtask

  // register reset alone, and both release orders
  task automatic sweep_command_reg_reset(input bit write);
    logic [63:0] prior;
    logic [63:0] attempted;
    logic [63:0] value;
    logic [31:0] status;
    logic [31:0] unused;
    bit completed;
    int word = write ? SPARE_BASE + 3 : SPARE_BASE;
    int count_before;
    string command = "read";
    if (write) command = "write";
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      calibration_read(word, prior);
      attempted = write ? ~prior : prior;
      write_register(CAL_ADDR_ADDRESS, 32'(word), 1'b1);
      if (write) begin
        write_register(CAL_WDATA_LO_ADDRESS, attempted[31:0], 1'b1);
        write_register(CAL_WDATA_HI_ADDRESS, attempted[63:32], 1'b1);
      end
      count_before = cal_command_count;
      fork
        reg_transfer(1'b1, CAL_CMD_ADDRESS, write ? 32'h1 : 32'h2, unused, completed);
        begin
          wait (cal_command_count != count_before);
          #(SWEEP_STEP * real'(point));
          assert_reg_reset();
          #(REG_RESET_MIN);
          release_reg_reset();
        end
      join
      calibration_read(word, value);
      read_status(status);
      if (value != prior && value != attempted)
        fail($sformatf("calibration word %0d reads %016h after a register reset %0.1f ns into its %s (old %016h, new %016h)",
                       word, value, SWEEP_STEP * real'(point), command, prior, attempted));
      if (completed && value != attempted)
        fail($sformatf("a calibration write acknowledged before a register reset was not performed (reset %0.1f ns in)",
                       SWEEP_STEP * real'(point)));
      if (status[5])
        fail($sformatf("the first calibration read after a register reset %0.1f ns into a command has CAL_ERROR",
                       SWEEP_STEP * real'(point)));
    end
  endtask

  task automatic run_reset_reg();
    int accepted_before;
    longint start;
    int prior_results;
    logic [63:0] prior;
    logic [63:0] attempted;
    logic [63:0] value;
    logic [31:0] unused;
    bit completed;
    bit waiting;
    bit command_open;
    start_watchdog(3000000.0);
    load_sequence("partial32");
    load_sequence("short");
    power_up(300.0, 300.0, 300.0);
    load_calibration_for("partial32");
    load_calibration_for("short");
    configure("partial32");
    wait_descriptor_ready(5000.0, "after configuration");
    start = core_cycle + 16;
    for (int i = 0; i < 8; i++) issue_at(step_of("partial32", i), start + longint'(i) * FULL_LOAD_INTERVAL);
    issue_range("short", 0, 1);

    // pulse in mid traffic, with room in the descriptor buffer so that desc_ready must fall
    while (results_total < 1) @(posedge clk_core);
    while (!desc_ready) @(negedge clk_core);
    #(real'($urandom_range(0, 8332)) / 1000.0);
    if (!desc_ready) fail("bench error: desc_ready fell before the register reset");
    assert_reg_reset();
    #(REG_RESET_MIN);
    release_reg_reset();
    accepted_before = accepted_total;
    expect_register(ID_ADDRESS, BLOCK_ID, 32'hFFFFFFFF, "in the first cycle after a register reset");
    expect_register(CTRL_ADDRESS, 32'h0, 32'hFFFFFFFF, "after a register reset");
    expect_register(SEARCH_ADDRESS, SEARCH_RESET, 32'hFFFFFFFF, "after a register reset");
    expect_register(CAL_ADDR_ADDRESS, 32'h0, 32'hFFFFFFFF, "after a register reset");
    expect_register(CAL_WDATA_LO_ADDRESS, 32'h0, 32'hFFFFFFFF, "after a register reset");
    expect_register(CAL_WDATA_HI_ADDRESS, 32'h0, 32'hFFFFFFFF, "after a register reset");
    while (expected_queue.size() > 0) @(posedge clk_core);
    wait_cycles(400);
    if (accepted_total != accepted_before) fail("a descriptor was taken after a register reset left ENABLE at 0");
    if (descriptor_queue.size() + int'(desc_valid) == 0) fail("bench error: no descriptor left to test the register reset with");
    configure("partial32");
    wait_drained();

    // core released first, register domain later
    #(real'($urandom_range(0, 8332)) / 1000.0);
    assert_core_reset();
    assert_reg_reset();
    #(CORE_RESET_MIN);
    rst_core_n = 1'b1;
    issue_range("short", 0, 1);
    #(2500.0);
    release_reg_reset();
    write_register(SEARCH_ADDRESS, sequence_search["short"]);
    write_register(CTRL_ADDRESS, sequence_ctrl["short"]);
    wait_descriptor_ready(5000.0, "after the register domain was released last");
    wait_drained();

    // register domain released first, configured while the core is in reset
    #(real'($urandom_range(0, 8332)) / 1000.0);
    assert_core_reset();
    assert_reg_reset();
    #(REG_RESET_MIN);
    release_reg_reset();
    configure("short");
    issue_range("short", 0, 1);
    #(1000.0);
    rst_core_n = 1'b1;
    wait_descriptor_ready(5000.0, "after the core was released last");
    wait_drained();

    // register reset in each cycle of a calibration command
    write_calibration_words(0, 5);
    sweep_command_reg_reset(1'b1);
    sweep_command_reg_reset(1'b0);

    // register reset while a calibration write waits for the fir
    configure("partial32");
    prior_results = results_total;
    issue_range("partial32", 0, 3);
    while (results_total == prior_results) @(posedge clk_core);
    waiting = 1'b0;
    for (int attempt = 0; attempt < 8 && !waiting; attempt++) begin
      calibration_read(SPARE_BASE + 3, prior);
      attempted = ~prior;
      write_register(CAL_ADDR_ADDRESS, 32'(SPARE_BASE + 3), 1'b1);
      write_register(CAL_WDATA_LO_ADDRESS, attempted[31:0], 1'b1);
      write_register(CAL_WDATA_HI_ADDRESS, attempted[63:32], 1'b1);
      command_open = 1'b1;
      fork
        begin
          reg_transfer(1'b1, CAL_CMD_ADDRESS, 32'h1, unused, completed);
          command_open = 1'b0;
        end
        begin
          #(WAIT_PROBE);
          if (command_open) begin
            waiting = 1'b1;
            assert_reg_reset();
            #(REG_RESET_MIN);
            release_reg_reset();
          end
        end
      join
      calibration_read(SPARE_BASE + 3, value);
      if (value != prior && value != attempted)
        fail($sformatf("calibration word %0d reads %016h after a register reset met its write (old %016h, new %016h)",
                       SPARE_BASE + 3, value, prior, attempted));
    end
    if (!waiting) fail("bench error: no calibration write waited for the FIR");
    $display("calibration write met by a register reset while waiting for the FIR, word %0d reads %016h", SPARE_BASE + 3, value);
    configure("partial32");
    wait_drained();
    for (int word = SPARE_BASE; word <= SPARE_BASE + 3; word++) calibration_write(word, calibration[word]);
    verify_calibration(0, 5);
    verify_calibration(SPARE_BASE, SPARE_BASE + 3);
  endtask

  // Register reset in every clk_core cycle of calibration commands with the FIR idle. The word's
  // address has three bits set, so every address that clearing some of them gives is checked
  // afterwards, along with the word itself.
  task automatic run_cal_reset();
    int words [$];
    logic [63:0] expected [int];
    logic [63:0] attempted;
    logic [63:0] value;
    logic [31:0] unused;
    bit completed;
    bit write;
    int span;
    string command;
    start_watchdog(2000000.0);
    power_up(300.0, 300.0, 300.0);
    for (int word = 0; word < CAL_WORDS; word++)
      if ((word & ~RESET_WORD) == 0) words.push_back(word);
    foreach (words[i]) begin
      calibration_write(words[i], table_pattern(words[i]));
      expected[words[i]] = table_pattern(words[i]);
    end

    // length of an undisturbed write
    cal_command_worst = 0.0;
    calibration_write(RESET_WORD, ~expected[RESET_WORD]);
    expected[RESET_WORD] = ~expected[RESET_WORD];
    span = int'((cal_command_worst + REG_PERIOD) / core_period) + 4;
    $display("%s: calibration write takes %0.1f ns, sweeping %0d clk_core cycles from one clk_reg cycle before the request",
             test_name, cal_command_worst, span + 1);

    for (int pass = 0; pass < 2; pass++) begin
      write = pass == 0;
      command = "read";
      if (write) command = "write";
      for (int offset = 0; offset <= span; offset++) begin
        attempted = write ? ~expected[RESET_WORD] : expected[RESET_WORD];
        write_register(CAL_ADDR_ADDRESS, 32'(RESET_WORD));
        if (write) begin
          write_register(CAL_WDATA_LO_ADDRESS, attempted[31:0]);
          write_register(CAL_WDATA_HI_ADDRESS, attempted[63:32]);
        end

        // the command raises reg_req one clk_reg cycle after this edge
        @(posedge clk_reg);
        fork
          reg_transfer(1'b1, CAL_CMD_ADDRESS, write ? 32'h1 : 32'h2, unused, completed);
          begin
            @(posedge clk_core);
            wait_cycles(longint'(offset));
            #(core_period * 0.5);
            $display("%s: register reset at %0.1f ns, %0d clk_core cycles into a calibration %s", test_name, $realtime, offset,
                     command);
            assert_reg_reset();
            #(REG_RESET_MIN);
            release_reg_reset();
          end
        join

        foreach (words[i]) begin
          calibration_read(words[i], value);
          if (write && words[i] == RESET_WORD) begin
            if (value != expected[RESET_WORD] && value != attempted)
              fail($sformatf("calibration word %0d reads %016h after a register reset %0d cycles into its write (old %016h, new %016h)",
                             RESET_WORD, value, offset, expected[RESET_WORD], attempted));
            else if (completed && value != attempted)
              fail($sformatf("a calibration write acknowledged before a register reset %0d cycles in was not performed", offset));
            expected[RESET_WORD] = value;
          end else if (value != expected[words[i]]) begin
            fail($sformatf("calibration word %0d reads %016h after a register reset %0d cycles into a %s of word %0d, expected %016h",
                           words[i], value, offset, command, RESET_WORD, expected[words[i]]));
            expected[words[i]] = value;
          end
        end
      end
    end
    foreach (words[i]) calibration_written[words[i]] = 1'b0;
  endtask

  // every reset together
  task automatic run_reset_all();
    logic [63:0] prior;
    logic [63:0] attempted;
    logic [63:0] value;
    logic [31:0] status;
    int word;
    int span;
    real command_end;
    real reset_time;
    start_watchdog(3000000.0);
    load_sequence("short");
    load_sequence("partial32");

    // from the power-up state, at the minimum lengths
    power_up(CORE_RESET_MIN, REG_RESET_MIN, TAP_RESET_MIN, 1'b0);
    tap_idle();
    tap_check_idcode("after trst_n at its minimum length");
    load_calibration_for("short");
    load_calibration_for("partial32");
    configure("short");
    issue_range("short", 0, 1);
    wait_drained();

    // from a random state in mid traffic
    descriptor_gap = 30;
    sample_gap = 20;
    reference_gap = 20;
    result_ready_percent = 70;
    issue_range("partial32", 0, 3);
    fork
      begin
        while (!reg_abort) begin
          case ($urandom_range(0, 3))
            0: write_register(CAL_ADDR_ADDRESS, $urandom);
            1: write_register(CAL_WDATA_LO_ADDRESS, $urandom);
            2: write_register(CAL_WDATA_HI_ADDRESS, $urandom);
            default: read_status(status);
          endcase
        end
      end
      begin
        logic [255:0] unused;
        while (!tap_abort) tap_read_bist(unused);
      end
      begin
        wait_cycles(longint'($urandom_range(1500, 5000)));
        #(real'($urandom_range(0, 8332)) / 1000.0);
        tms = 1'b1;
        tap_abort = 1'b1;
        trst_n = 1'b0;
        assert_reg_reset();
        assert_core_reset();
        fork
          begin
            #(TAP_RESET_MIN);
            trst_n = 1'b1;
          end
          begin
            #(REG_RESET_MIN);
            rst_reg_n = 1'b1;
          end
          begin
            #(CORE_RESET_MIN);
            rst_core_n = 1'b1;
          end
        join
      end
    join
    tap_abort = 1'b0;
    reg_abort = 1'b0;
    descriptor_gap = 0;
    sample_gap = 0;
    reference_gap = 0;
    result_ready_percent = 100;
    tms = 1'b1;
    tap_idle();
    tap_check_idcode("after every reset at its minimum length");
    configure("short");
    issue_range("short", 0, 1);
    issue_range("partial32", 0, 3);
    wait_drained();

    // rst_core_n in each cycle of a calibration write
    word = 6 * 60;
    write_calibration_words(word - 6, word + 11);
    cal_command_worst = 0.0;
    calibration_write(word, ~calibration[word]);
    span = int'(cal_command_worst / core_period) + 6;
    calibration_write(word, calibration[word]);
    $display("calibration write takes %0.1f ns, sweeping %0d cycles", cal_command_worst, span);
    for (int offset = 0; offset <= span; offset++) begin
      int count_before;
      calibration_read(word, prior);
      attempted = ~prior;
      write_register(CAL_ADDR_ADDRESS, 32'(word), 1'b1);
      write_register(CAL_WDATA_LO_ADDRESS, attempted[31:0], 1'b1);
      write_register(CAL_WDATA_HI_ADDRESS, attempted[63:32], 1'b1);
      count_before = cal_command_count;
      fork
        begin
          write_register(CAL_CMD_ADDRESS, 32'h1);
          command_end = $realtime;
        end
        begin
          wait (cal_command_count != count_before);
          wait_cycles(longint'(offset));
          #(real'($urandom_range(0, 8332)) / 1000.0);
          reset_time = $realtime;
          assert_core_reset();
          #(CORE_RESET_MIN);
          rst_core_n = 1'b1;
        end
      join
      wait_descriptor_ready(5000.0, $sformatf("after a core reset %0d cycles into a calibration write", offset));
      read_status(status);
      calibration_read(word, value);
      if (value != prior && value != attempted)
        fail($sformatf("calibration word %0d reads %016h after a reset %0d cycles into its write (old %016h, new %016h)", word,
                       value, offset, prior, attempted));
      if (!status[5] && value != attempted)
        fail($sformatf("a calibration write completed without CAL_ERROR but was not performed (reset %0d cycles in)", offset));
      if (command_end < reset_time && status[5])
        fail($sformatf("a calibration write that completed before the reset reports CAL_ERROR (reset %0d cycles in)", offset));
    end
    calibration_write(word, calibration[word]);
    verify_calibration(word - 6, word + 11);
    issue_range("short", 0, 1);
    wait_drained();

    // calibration writes in the reset and in each clk_reg cycle after its end, where a refused
    // write must not be performed later
    word = 6 * step_channel(step_of("short", 0));
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = -1; offset <= 6; offset++) begin
        attempted = ~calibration[word];
        write_register(CAL_ADDR_ADDRESS, 32'(word), 1'b1);
        write_register(CAL_WDATA_LO_ADDRESS, attempted[31:0], 1'b1);
        write_register(CAL_WDATA_HI_ADDRESS, attempted[63:32]);
        #(real'($urandom_range(0, 24999)) / 1000.0);
        assert_core_reset();
        #(CORE_RESET_MIN);
        if (offset < 0) begin
          write_register(CAL_CMD_ADDRESS, 32'h1, 1'b1);
          read_status(status);
          rst_core_n = 1'b1;
        end else begin
          rst_core_n = 1'b1;
          repeat (offset) @(posedge clk_reg);
          write_register(CAL_CMD_ADDRESS, 32'h1, 1'b1);
          read_status(status);
        end
        #(1000.0);
        calibration_read(word, value);
        if (status[5] && value != calibration[word])
          fail($sformatf("a calibration write refused %0d clk_reg cycles after a core reset was performed (word %0d reads %016h)",
                         offset, word, value));
        if (!status[5] && value != attempted)
          fail($sformatf("a calibration write accepted %0d clk_reg cycles after a core reset was not performed (word %0d reads %016h)",
                         offset, word, value));
        if (offset < 0 && !status[5]) fail("a calibration write during a core reset completed without CAL_ERROR");
        if (value != calibration[word]) calibration_write(word, calibration[word]);
      end
    end
    wait_descriptor_ready(5000.0, "after the calibration writes around a core reset");
    verify_calibration(word, word + 5);
    issue_range("short", 0, 1);
    wait_drained();
  endtask

  // a reset in the last REG_SETTLE of a transfer can reach the register side after its acknowledge,
  // so the command may then also complete normally, provided that it was performed
  task automatic sweep_command_core_reset(input bit write, output int wrong, output int unflagged);
    logic [63:0] pattern [2] = '{64'hA5A50F0F5A5AF0F0, 64'h13579BDF2468ACE0};
    logic [63:0] prior;
    logic [63:0] attempted;
    logic [63:0] value;
    logic [31:0] status;
    int word;
    int count_before;
    real offset;
    real command_end;
    real reset_time;
    bit met;
    bit refused;
    bit performed;
    string verdict;
    string command = "read";
    if (write) command = "write";
    wrong = 0;
    unflagged = 0;
    if (!write) begin
      calibration_write(SPARE_BASE, pattern[0]);
      calibration_write(SPARE_BASE + 1, pattern[1]);
    end
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      offset = SWEEP_STEP * real'(point);
      word = write ? SPARE_BASE + 2 : SPARE_BASE + point % 2;
      if (write) begin
        calibration_read(word, prior);
        attempted = ~prior;
        write_register(CAL_ADDR_ADDRESS, 32'(word), 1'b1);
        write_register(CAL_WDATA_LO_ADDRESS, attempted[31:0], 1'b1);
        write_register(CAL_WDATA_HI_ADDRESS, attempted[63:32], 1'b1);
      end else begin
        prior = pattern[point % 2];
        attempted = prior;
        write_register(CAL_ADDR_ADDRESS, 32'(word), 1'b1);
      end
      count_before = cal_command_count;
      fork
        begin
          write_register(CAL_CMD_ADDRESS, write ? 32'h1 : 32'h2);
          command_end = $realtime - REG_DRIVE;
        end
        begin
          wait (cal_command_count != count_before);
          #(offset);
          reset_time = $realtime;
          assert_core_reset();
          #(CORE_RESET_MIN);
          rst_core_n = 1'b1;
        end
      join
      wait_descriptor_ready(5000.0, "after a core reset in a calibration command");
      read_status(status);
      refused = status[5];
      if (write) begin
        calibration_read(word, value);
        if (value != prior && value != attempted)
          fail($sformatf("calibration word %0d reads %016h after a core reset %0.1f ns into its write (old %016h, new %016h)",
                         word, value, offset, prior, attempted));
      end else begin
        read_register(CAL_RDATA_LO_ADDRESS, value[31:0], 1'b1);
        read_register(CAL_RDATA_HI_ADDRESS, value[63:32]);
      end
      performed = value == attempted;
      met = reset_time < command_end;
      verdict = "";
      if (met && !refused && !performed) begin
        wrong++;
        verdict = "wrong";
      end else if (met && !refused && command_end - reset_time > REG_SETTLE) begin
        unflagged++;
        verdict = "unflagged";
      end else if (!met && (refused || !performed)) begin
        wrong++;
        verdict = "wrong after the end";
      end
      if (verdict != "")
        $display("%s: %s calibration %s of word %0d, core reset %0.1f ns after the command and %0.1f ns before its end, CAL_ERROR %0d, %s %016h, expected %016h",
                 test_name, verdict, command, word, offset, command_end - reset_time, refused,
                 write ? "word" : "CAL_RDATA", value, attempted);
    end
  endtask

  // registers
  task automatic run_regs();
    int read_wrong;
    int read_unflagged;
    int write_wrong;
    int write_unflagged;
    logic [31:0] value;
    logic [31:0] status;
    logic [63:0] word_value;
    logic [63:0] first_value;
    logic [15:0] unmapped [6] = '{16'h0028, 16'h002C, 16'h0040, 16'h0100, 16'h8000, 16'hFFFC};
    bit busy_seen;
    bit completed;
    start_watchdog(3000000.0);
    load_sequence("partial32");
    load_sequence("short");
    power_up(300.0, 300.0, 300.0);

    // reset values
    expect_register(ID_ADDRESS, BLOCK_ID);
    expect_register(CTRL_ADDRESS, 32'h0);
    expect_register(SEARCH_ADDRESS, SEARCH_RESET);
    expect_register(CAL_ADDR_ADDRESS, 32'h0);
    expect_register(CAL_WDATA_LO_ADDRESS, 32'h0);
    expect_register(CAL_WDATA_HI_ADDRESS, 32'h0);
    expect_register(CAL_RDATA_LO_ADDRESS, 32'h0);
    expect_register(CAL_RDATA_HI_ADDRESS, 32'h0);
    #(CONFIG_LOOP_LIMIT);
    expect_register(STATUS_ADDRESS, 32'h00000001, 32'h0000FF3F, "after power-up");

    // read and write
    write_register(SEARCH_ADDRESS, 32'h0000A55A);
    expect_register(SEARCH_ADDRESS, 32'h0000A55A, 32'h0000FFFF);
    write_register(SEARCH_ADDRESS, 32'hFFFFFFFF);
    expect_register(SEARCH_ADDRESS, 32'h0000FFFF, 32'h0000FFFF);
    write_register(CAL_ADDR_ADDRESS, 32'h000001A5);
    expect_register(CAL_ADDR_ADDRESS, 32'h000001A5, 32'h000001FF);
    write_register(CAL_ADDR_ADDRESS, 32'hFFFFFFFF);
    expect_register(CAL_ADDR_ADDRESS, 32'h000001FF, 32'h000001FF);
    write_register(CAL_WDATA_LO_ADDRESS, 32'hDEADBEEF);
    write_register(CAL_WDATA_HI_ADDRESS, 32'h01234567);
    expect_register(CAL_WDATA_LO_ADDRESS, 32'hDEADBEEF);
    expect_register(CAL_WDATA_HI_ADDRESS, 32'h01234567);
    write_register(CTRL_ADDRESS, 32'hFFFFFFFE);
    expect_register(CTRL_ADDRESS, 32'h0, 32'h1, "with ENABLE written 0");

    // read-only registers keep their values
    write_register(ID_ADDRESS, 32'h0);
    expect_register(ID_ADDRESS, BLOCK_ID);
    write_register(CAL_RDATA_LO_ADDRESS, 32'hFFFFFFFF);
    write_register(CAL_RDATA_HI_ADDRESS, 32'hFFFFFFFF);
    expect_register(CAL_RDATA_LO_ADDRESS, 32'h0);
    expect_register(CAL_RDATA_HI_ADDRESS, 32'h0);
    write_register(STATUS_ADDRESS, 32'hFFFFFFFF);
    expect_register(STATUS_ADDRESS, 32'h00000001, 32'h0000FF3F, "after a write to it");

    // low address bits are ignored
    write_register(SEARCH_ADDRESS | 16'h3, 32'h00001234);
    expect_register(SEARCH_ADDRESS, 32'h00001234, 32'h0000FFFF, "written at offset 3");
    expect_register(SEARCH_ADDRESS | 16'h1, 32'h00001234, 32'h0000FFFF, "read at offset 1");
    expect_register(ID_ADDRESS | 16'h2, BLOCK_ID);

    // unmapped addresses
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFFFFFF);
      expect_register(unmapped[i], 32'h0);
    end
    expect_register(SEARCH_ADDRESS, 32'h00001234, 32'h0000FFFF, "after writes to unmapped addresses");
    expect_register(CAL_ADDR_ADDRESS, 32'h000001FF, 32'h000001FF, "after writes to unmapped addresses");
    expect_register(CTRL_ADDRESS, 32'h0, 32'h1, "after writes to unmapped addresses");

    // transfers back to back with reg_req held high
    write_register(CAL_WDATA_LO_ADDRESS, 32'h13579BDF, 1'b1);
    read_register(ID_ADDRESS, value, 1'b1);
    if (value != BLOCK_ID) fail($sformatf("ID reads %08h in a back-to-back transfer", value));
    read_register(CAL_WDATA_LO_ADDRESS, value, 1'b1);
    if (value != 32'h13579BDF) fail($sformatf("CAL_WDATA_LO reads %08h in a back-to-back transfer", value));
    write_register(CAL_WDATA_HI_ADDRESS, 32'h2468ACE0, 1'b1);
    read_register(CAL_WDATA_HI_ADDRESS, value, 1'b1);
    if (value != 32'h2468ACE0) fail($sformatf("CAL_WDATA_HI reads %08h in a back-to-back transfer", value));
    read_register(SEARCH_ADDRESS, value);
    if (value[15:0] != 16'h1234) fail($sformatf("SEARCH reads %08h in a back-to-back transfer", value));

    // calibration access, and the write bit wins
    calibration_write(500, 64'h0123456789ABCDEF);
    calibration_write(501, 64'hFEDCBA9876543210);
    calibration_read(500, first_value);
    if (first_value != 64'h0123456789ABCDEF) fail($sformatf("calibration word 500 reads %016h", first_value));
    write_register(CAL_ADDR_ADDRESS, 32'd501, 1'b1);
    write_register(CAL_WDATA_LO_ADDRESS, 32'h55AA55AA, 1'b1);
    write_register(CAL_WDATA_HI_ADDRESS, 32'hAA55AA55, 1'b1);
    write_register(CAL_CMD_ADDRESS, 32'h3);
    expect_register(CAL_RDATA_LO_ADDRESS, first_value[31:0], 32'hFFFFFFFF, "after a command with both bits");
    expect_register(CAL_RDATA_HI_ADDRESS, first_value[63:32], 32'hFFFFFFFF, "after a command with both bits");
    calibration_read(501, word_value);
    if (word_value != 64'hAA55AA5555AA55AA) fail($sformatf("calibration word 501 reads %016h after a command with both bits", word_value));
    read_status(status);
    if (status[5]) fail($sformatf("STATUS %08h has CAL_ERROR after accepted commands", status));

    // table access during traffic, on channels that no step uses
    load_calibration_for("partial32");
    load_calibration_for("short");
    configure("partial32");
    issue_range("partial32", 0, 7);
    cal_command_worst = 0.0;
    while (results_total < 1) @(posedge clk_core);
    word_value = {$urandom, $urandom};
    calibration_write(6 * 50, word_value);
    calibration[6 * 50] = word_value;
    calibration_write(475, {32'd475, 32'hC0FFEE00});
    calibration[475] = {32'd475, 32'hC0FFEE00};
    verify_calibration(6 * 50, 6 * 50);
    verify_calibration(6 * 9, 6 * 9);
    verify_calibration(INTERP_BASE + 2, INTERP_BASE + 2);
    if (expected_queue.size() == 0) fail("bench error: the traffic ended before the calibration commands");
    if (cal_command_worst > 30000.0) fail($sformatf("a calibration command took %0.1f us during traffic", cal_command_worst / 1000.0));
    busy_seen = 1'b0;
    while (expected_queue.size() > 0 && !busy_seen) begin
      read_status(status);
      busy_seen = status[1];
    end
    if (!busy_seen) fail("STATUS.BUSY never read 1 during traffic");
    wait_drained();
    verify_calibration(475, 475);
    #(CONFIG_LOOP_LIMIT);
    expect_register(STATUS_ADDRESS, 32'h00000801, 32'h0000FF3F, "after eight results");

    // the core in reset
    write_register(SEARCH_ADDRESS, SEARCH_RESET);
    #(CONFIG_LOOP_LIMIT);
    assert_core_reset();
    #(CONFIG_LOOP_LIMIT);
    expect_register(STATUS_ADDRESS, 32'h00000010, 32'h0000FF1F, "while rst_core_n is low");
    write_register(CAL_WDATA_LO_ADDRESS, 32'hFFFFFFFF, 1'b1);
    write_register(CAL_WDATA_HI_ADDRESS, 32'hFFFFFFFF, 1'b1);
    write_register(CAL_ADDR_ADDRESS, 32'(6 * 21), 1'b1);
    reg_transfer(1'b1, CAL_CMD_ADDRESS, 32'h1, value, completed, 1'b0, 12);
    if (!completed) fail("a calibration write did not complete at once while the core was in reset");
    read_status(status);
    if (!status[5]) fail($sformatf("STATUS %08h has no CAL_ERROR after a write while the core was in reset", status));
    reg_transfer(1'b1, CAL_CMD_ADDRESS, 32'h2, value, completed, 1'b0, 12);
    if (!completed) fail("a calibration read did not complete at once while the core was in reset");
    expect_register(CAL_RDATA_LO_ADDRESS, last_calibration_read[31:0], 32'hFFFFFFFF, "after a refused read");
    expect_register(CAL_RDATA_HI_ADDRESS, last_calibration_read[63:32], 32'hFFFFFFFF, "after a refused read");
    expect_register(STATUS_ADDRESS, 32'h00000030, 32'h0000FF3F, "after a refused read");
    write_register(SEARCH_ADDRESS, sequence_search["short"]);
    expect_register(SEARCH_ADDRESS, sequence_search["short"], 32'hFFFFFFFF, "written while the core is in reset");
    write_register(CTRL_ADDRESS, sequence_ctrl["short"]);
    expect_register(CTRL_ADDRESS, sequence_ctrl["short"], 32'h1, "written while the core is in reset");
    issue_range("short", 0, 1);
    rst_core_n = 1'b1;
    wait_drained();
    #(CONFIG_LOOP_LIMIT);
    expect_register(STATUS_ADDRESS, 32'h00000221, 32'h0000FF3F, "after two results since the core reset");
    verify_calibration(6 * 21, 6 * 21);
    read_status(status);
    if (status[5]) fail($sformatf("STATUS %08h keeps CAL_ERROR after an accepted command", status));

    // calibration commands that meet the start of a core reset
    sweep_command_core_reset(1'b0, read_wrong, read_unflagged);
    sweep_command_core_reset(1'b1, write_wrong, write_unflagged);
    if (read_wrong > 0)
      fail($sformatf("%0d of %0d calibration reads around a core reset completed without CAL_ERROR and with the wrong CAL_RDATA",
                     read_wrong, SWEEP_POINTS));
    if (write_wrong > 0)
      fail($sformatf("%0d of %0d calibration writes around a core reset completed without CAL_ERROR and without the write",
                     write_wrong, SWEEP_POINTS));
    if (read_unflagged + write_unflagged > 0)
      fail($sformatf("%0d of %0d reads and %0d of %0d writes met a core reset more than %0.0f ns before their end and completed without CAL_ERROR",
                     read_unflagged, SWEEP_POINTS, write_unflagged, SWEEP_POINTS, REG_SETTLE));
    for (int word = SPARE_BASE; word < INTERP_BASE; word++) calibration_write(word, calibration[word]);
    verify_calibration(SPARE_BASE, INTERP_BASE + INTERP_WORDS - 1);
    issue_range("short", 0, 1);
    wait_drained();
  endtask

  // illegal descriptors
  task automatic run_illegal();
    start_watchdog(3000000.0);
    load_sequence("illegal");
    power_up(300.0, 300.0, 300.0);
    load_calibration_for("illegal");
    configure("illegal");
    issue_range("illegal", 0, sequence_steps["illegal"] - 1);
    wait_drained();

    // again with gaps, so that discarded beats arrive at any time
    descriptor_gap = 40;
    sample_gap = 30;
    reference_gap = 40;
    result_ready_percent = 60;
    issue_range("illegal", 0, sequence_steps["illegal"] - 1);
    wait_drained();
    #(CONFIG_LOOP_LIMIT);
    expect_register(STATUS_ADDRESS, {16'h0, 8'(2 * sequence_steps["illegal"]), 8'h01}, 32'h0000FF3F, "after the illegal sequence twice");

    // a full queue drained one result at a time, so that each step behind meets exactly one free entry
    descriptor_gap = 0;
    sample_gap = 0;
    reference_gap = 0;
    result_ready_percent = 100;
    result_hold = 1'b1;
    issue_range("illegal", 0, ILLEGAL_PREFIX - 1);
    while (expected_queue.size() > 0 || descriptor_queue.size() > 0 || desc_valid) begin
      wait_cycles(STALL_CYCLES);
      if (expected_queue.size() > 0) begin
        result_allowance = 1;
        while (result_allowance > 0) @(posedge clk_core);
      end
    end
    result_hold = 1'b0;
    wait_drained();
  endtask

  // memory bist through the tap
  task automatic run_mbist();
    logic [255:0] value;
    logic [255:0] again;
    logic [31:0] status;
    logic [63:0] word_value;
    logic [3:0] captured;
    bit completed;
    bit waiting;
    bit command_open;
    int prior_results;
    real start_time;
    real end_time;
    start_watchdog(4000000.0);
    load_sequence("partial32");
    load_sequence("short");

    // idcode straight after trst_n, with tms 0,1,0,0
    power_up(300.0, 300.0, 400.0);
    tap_idle();
    tap_check_idcode("with tms 0,1,0,0 after trst_n");

    // bypass and the instruction register
    tap_instruction(BYPASS_INSTRUCTION);
    tap_shift_dr(16, 256'hA5C3, value);
    if (value[15:0] != 16'h4B86) fail($sformatf("BYPASS shifts out %04h for A5C3", value[15:0]));
    tap_instruction(4'b0110);
    tap_shift_dr(8, 256'h81, value);
    if (value[7:0] != 8'h02) fail($sformatf("an unused instruction shifts out %02h for 81, not as BYPASS", value[7:0]));
    tap_instruction(IDCODE_INSTRUCTION);
    tap_check_idcode("after an IDCODE instruction");

    // pause states, and capture straight to update
    tap_shift_ir_paused(BYPASS_INSTRUCTION, captured);
    if (captured != IR_CAPTURE) fail($sformatf("the instruction register captured %04b in a paused scan", captured));
    tap_shift_dr_paused(16, 6, 256'hA5C3, value);
    if (value[15:0] != 16'h4B86) fail($sformatf("BYPASS shifts out %04h for A5C3 in a paused scan", value[15:0]));
    tap_capture_update(1'b1);
    tap_check_idcode("after Capture-IR went straight to Update-IR");
    tap_shift_dr_paused(32, 12, 256'h0, value);
    if (value[31:0] != IDCODE) fail($sformatf("IDCODE reads %08h in a paused scan", value[31:0]));
    tap_read_bist(value);
    if (value[MBIST_STATUS_BITS-1:0] != '0) fail($sformatf("MBIST_STATUS reads %h before any run", value[MBIST_STATUS_BITS-1:0]));

    // start in mid step
    load_calibration_for("partial32");
    load_calibration_for("short");
    configure("partial32");
    tap_request_bist(1'b0);
    issue_range("partial32", 0, 3);
    while (sample_queue.size() == 0 || sample_queue[0] != step_of("partial32", 1) || sample_position < 60) @(posedge clk_core);
    tap_shift_dr(1, 256'h1, value);
    bist_hold_from = core_cycle + 12;
    bist_hold = 1'b1;
    if (accepted_total < 4) fail("bench error: the start met fewer steps in flight than planned");
    #(1000.0);
    read_status(status);
    if (!status[2]) fail($sformatf("STATUS %08h has BIST_ACTIVE clear with a start pending", status));
    reg_transfer(1'b1, CAL_CMD_ADDRESS, 32'h2, status, completed);
    read_status(status);
    if (!status[5]) fail($sformatf("STATUS %08h has no CAL_ERROR after a command with a start pending", status));
    tap_read_bist(value);
    if (value[1:0] != 2'b10 || value[MBIST_STATUS_BITS-1:2] != '0)
      fail($sformatf("MBIST_STATUS reads %h with a start pending", value[MBIST_STATUS_BITS-1:0]));

    // in-flight steps finish, then the run
    wait_drained();
    do begin
      #(2000.0);
      read_status(status);
    end while (status[2] && $realtime < 3000000.0);
    if (bist_hold) wait_descriptor_ready(5000.0, "after the BIST");
    tap_read_bist(value);
    tap_read_bist(again);
    $display("MBIST_STATUS %h", value[MBIST_STATUS_BITS-1:0]);
    check_bist_status(value, "after the run");
    if (value != again) fail("MBIST_STATUS changed between two reads after the run");
    read_status(status);
    if (status[3:2] != 2'b10) fail($sformatf("STATUS %08h after the run, expected BIST_CLEARED and no BIST_ACTIVE", status));
    tap_instruction(MBIST_START_INSTRUCTION);
    tap_capture_update(1'b0);
    tap_shift_dr(1, 256'h1, value);
    if (!value[0]) fail("the BIST request bit reads 0 after Capture-DR went straight to Update-DR");
    calibration_read(6 * 9, word_value);
    if (word_value != 64'h0) fail($sformatf("calibration word %0d reads %016h after the BIST", 6 * 9, word_value));
    calibration_read(INTERP_BASE, word_value);
    if (word_value != 64'h0) fail($sformatf("calibration word %0d reads %016h after the BIST", INTERP_BASE, word_value));

    // table written again
    for (int i = 0; i < CAL_WORDS; i++) calibration_written[i] = 1'b0;
    load_calibration_for("partial32");
    load_calibration_for("short");
    #(CONFIG_LOOP_LIMIT);
    read_status(status);
    if (status[3]) fail($sformatf("STATUS %08h keeps BIST_CLEARED after calibration writes", status));
    issue_range("short", 0, 1);
    issue_range("partial32", 4, 7);
    wait_drained();

    // core reset with tck stopped and the request still 1
    tck_running = 1'b0;
    #(200.0);
    #(real'($urandom_range(0, 8332)) / 1000.0);
    assert_core_reset();
    #(300.0);
    rst_core_n = 1'b1;
    for (int i = 0; i < 5; i++) begin
      #(2000.0);
      read_status(status);
      if (status[2]) fail($sformatf("STATUS %08h shows a BIST start after a core reset with the request held", status));
    end
    issue_range("short", 0, 1);
    wait_drained();
    tck_running = 1'b1;

    // a start while a calibration read waits for the fir
    tap_idle();
    tap_request_bist(1'b0);
    prior_results = results_total;
    issue_range("partial32", 0, 3);
    while (results_total == prior_results) @(posedge clk_core);
    waiting = 1'b0;
    start_time = 0.0;
    end_time = 0.0;
    for (int attempt = 0; attempt < 8 && !waiting; attempt++) begin
      write_register(CAL_ADDR_ADDRESS, 32'(6 * 9), 1'b1);
      command_open = 1'b1;
      fork
        begin
          reg_transfer(1'b1, CAL_CMD_ADDRESS, 32'h2, status, completed);
          end_time = $realtime;
          command_open = 1'b0;
        end
        begin
          #(WAIT_PROBE);
          if (command_open) begin
            waiting = 1'b1;
            tap_shift_dr(1, 256'h1, value);
            start_time = $realtime;
            bist_hold_from = core_cycle + 12;
            bist_hold = 1'b1;
          end
        end
      join
    end
    if (!waiting) fail("bench error: no calibration read waited for the FIR");
    read_status(status);
    $display("calibration read at the BIST start: CAL_ERROR %0d, completed %0.1f ns after the start", status[5],
             end_time - start_time);

    // a read acknowledged this late was performed with the start pending
    if (!status[5] && end_time - start_time > 2 * REG_SETTLE)
      fail($sformatf("a calibration read that waited for the FIR completed without CAL_ERROR %0.1f ns after a BIST start",
                     end_time - start_time));
    if (!status[5]) begin
      read_register(CAL_RDATA_LO_ADDRESS, word_value[31:0], 1'b1);
      read_register(CAL_RDATA_HI_ADDRESS, word_value[63:32]);
      if (word_value != calibration[6 * 9])
        fail($sformatf("a calibration read ahead of a BIST start returned %016h, expected %016h", word_value, calibration[6 * 9]));
    end
    wait_drained();
    do begin
      #(2000.0);
      read_status(status);
    end while (status[2] && $realtime < 4000000.0);
    if (bist_hold) wait_descriptor_ready(5000.0, "after the second BIST");
    tap_read_bist(value);
    check_bist_status(value, "after the second run");
  endtask

  // one BIST run from a request edge, read back once DONE is seen without BUSY
  task automatic tap_run_bist(output logic [255:0] value, output logic [255:0] again);
    real started;
    tap_request_bist(1'b0);
    tap_request_bist(1'b1);
    started = $realtime;
    do begin
      #(2000.0);
      tap_read_bist(value);
    end while (!(value[0] && !value[1]) && $realtime - started < BIST_WAIT_LIMIT);
    tap_read_bist(again);
    $display("MBIST_STATUS %h", value[MBIST_STATUS_BITS-1:0]);
  endtask

  // memory bist with a stuck bit in the models, twice so that the second run must clear the first, then
  // a run cut short by a core reset
  task automatic run_mbist_fault();
    logic [255:0] value;
    logic [255:0] again;
    logic [31:0] status;
    real abort_after;
    real requested;
    bit any_faulty = 1'b0;
    start_watchdog(1000000.0);
    for (int macro = 0; macro < MACROS; macro++) any_faulty |= macro_faulty(macro);
    if (!any_faulty) fail($sformatf("bench error: +sram_fault=%s places no stuck bit", sram_fault));
    power_up(300.0, 300.0, 300.0);
    tap_idle();
    for (int run = 0; run < 2; run++) begin
      tap_run_bist(value, again);
      check_bist_status(value, run == 0 ? "after a run with a stuck bit" : "after a second run with a stuck bit");
      if (value != again) fail("MBIST_STATUS changed between two reads after the run");
    end
    #(CONFIG_LOOP_LIMIT);
    read_status(status);
    if (status[3:2] != 2'b10) fail($sformatf("STATUS %08h after the runs, expected BIST_CLEARED and no BIST_ACTIVE", status));

    // core reset at a random point of a run, port A or port B, with the request left at 1
    tap_request_bist(1'b0);
    tap_request_bist(1'b1);
    requested = $realtime;
    abort_after = BIST_ABORT_FROM + real'($urandom_range(0, BIST_ABORT_SPAN_NS));
    #(abort_after);
    read_status(status);
    if (!status[2]) fail($sformatf("bench error: STATUS %08h shows no BIST run %0.1f us after the request", status,
                                   abort_after / 1000.0));
    #(real'($urandom_range(0, 8332)) / 1000.0);
    $display("core reset %0.1f us after the BIST request", ($realtime - requested) / 1000.0);
    assert_core_reset();
    #(CORE_RESET_MIN);
    rst_core_n = 1'b1;
    #(CONFIG_LOOP_LIMIT);
    read_status(status);
    if (status[4:2] != 3'b010)
      fail($sformatf("STATUS %08h after a core reset in mid run, expected BIST_CLEARED without CORE_RESET or BIST_ACTIVE", status));
    tap_read_bist(value);
    if (value[MBIST_STATUS_BITS-1:0] != '0)
      fail($sformatf("MBIST_STATUS reads %h after a core reset in mid run, expected 0", value[MBIST_STATUS_BITS-1:0]));

    // a whole run after the aborted one
    tap_run_bist(value, again);
    check_bist_status(value, "after a run that followed a core reset in mid run");
    if (value != again) fail("MBIST_STATUS changed between two reads after the run");
  endtask

  task automatic tap_wait_bist(output logic [255:0] value, input string when);
    real done_time;
    tap_instruction(MBIST_STATUS_INSTRUCTION);
    tap_poll_done(when, done_time);
    tap_read_bist(value);
  endtask

  // BIST_CLEARED across a core reset and a register reset, each after a run and in mid run
  task automatic run_bist_cleared();
    logic [255:0] value;
    logic [31:0] status;
    real requested;
    real reset_at;
    bit register_reset;
    bit in_run;
    string reset_name;
    string when;
    start_watchdog(3000000.0);
    load_sequence("short");
    power_up(300.0, 300.0, 300.0);
    configure("short");
    wait_descriptor_ready(5000.0, "after configuration");
    tap_idle();

    for (int variant = 0; variant < 4; variant++) begin
      register_reset = variant >= 2;
      in_run = variant % 2 == 1;
      reset_name = "core reset";
      if (register_reset) reset_name = "register reset";
      when = {"after a ", reset_name, " after the run"};
      if (in_run) when = {"after a ", reset_name, " in mid run"};

      // known table, whose first write clears the flag
      calibration_write(0, table_pattern(0));
      #(CONFIG_LOOP_LIMIT);
      read_status(status);
      if (status[3]) fail($sformatf("STATUS %08h keeps BIST_CLEARED after a calibration write", status));
      for (int word = 1; word < CAL_WORDS; word++) calibration_write(word, table_pattern(word));

      // run on the idle engine
      tap_start_bist(requested);
      if (in_run) begin
        reset_at = requested + BIST_CUT_FROM + real'($urandom_range(0, BIST_CUT_SPAN_NS)) + real'($urandom_range(0, 8332)) / 1000.0;
        #(reset_at - CONFIG_LOOP_LIMIT - $realtime);
        read_status(status);
        if (status[3:2] != 2'b11)
          fail($sformatf("STATUS %08h %0.1f us into a run, expected BIST_CLEARED and BIST_ACTIVE", status,
                         ($realtime - requested) / 1000.0));
        #(reset_at - $realtime);
      end else begin
        tap_wait_bist(value, "before the reset");
        check_bist_status(value, "before the reset");
        #(CONFIG_LOOP_LIMIT);
        read_status(status);
        if (status[3:2] != 2'b10) fail($sformatf("STATUS %08h after the run, expected BIST_CLEARED and no BIST_ACTIVE", status));
        #(real'($urandom_range(0, 8332)) / 1000.0);
      end
      $display("%s: %s %0.1f us after the BIST request", test_name, reset_name, ($realtime - requested) / 1000.0);

      if (register_reset) begin
        assert_reg_reset();
        #(REG_RESET_MIN);
        release_reg_reset();
        configure("short");
      end else begin
        assert_core_reset();
        #(CORE_RESET_MIN);
        rst_core_n = 1'b1;
      end

      // the run goes on through a register reset
      if (register_reset && in_run) begin
        #(CONFIG_LOOP_LIMIT);
        read_status(status);
        if ($realtime < requested + BIST_RUN_NS - 4000.0 && status[3:2] != 2'b11)
          fail($sformatf("STATUS %08h %0.1f us into a run %s, expected BIST_CLEARED and BIST_ACTIVE", status,
                         ($realtime - requested) / 1000.0, when));
        tap_wait_bist(value, when);
        check_bist_status(value, when);
      end

      wait_descriptor_ready(5000.0, when);
      #(CONFIG_LOOP_LIMIT);
      read_status(status);
      if (status[4:2] != 3'b010) fail($sformatf("STATUS %08h %s, expected BIST_CLEARED without CORE_RESET or BIST_ACTIVE", status, when));
      check_bist_table(register_reset || !in_run, when);
    end

    // both resets together clear the flag, as at power-up
    assert_reg_reset();
    assert_core_reset();
    #(CORE_RESET_MIN);
    release_reg_reset();
    rst_core_n = 1'b1;
    configure("short");
    wait_descriptor_ready(5000.0, "after both resets together");
    #(CONFIG_LOOP_LIMIT);
    read_status(status);
    if (status[3]) fail($sformatf("STATUS %08h keeps BIST_CLEARED after both resets together", status));
    for (int word = 0; word < CAL_WORDS; word++) calibration_written[word] = 1'b0;
  endtask

  // MBIST_STATUS captured with its Capture-DR edge swept over the end of a run in eighths of a tck
  // period. A first run captures every six periods to find the capture that first shows DONE. tck is
  // moved to one phase against clk_core before every request, so every run ends at the same time
  // after its request. After each of the first runs, rst_core_n falls at a time stepped in the same
  // eighths across one more capture, which must read the whole result or 0.
  task automatic run_bist_capture();
    logic [255:0] value;
    logic [255:0] result;
    real requested;
    real first_done;
    real offset;
    real done_time;
    real lead;
    int both = 0;
    int done_from = -1;
    int kept = 0;
    int cleared = 0;
    int mixed = 0;
    start_watchdog(6000000.0);
    load_sequence("short");
    power_up(300.0, 300.0, 300.0);
    configure("short");
    wait_descriptor_ready(5000.0, "after configuration");
    tap_idle();

    // coarse run
    tck_align(TCK_PHASE);
    tap_start_bist(requested);
    tap_instruction(MBIST_STATUS_INSTRUCTION);
    #(requested + CAPTURE_FROM - $realtime);
    tap_poll_done("in the first run", done_time);
    first_done = done_time - requested;
    tap_read_bist(result);
    check_bist_status(result, "after the first run");
    $display("%s: first capture with DONE %0.2f ns after the request", test_name, first_done);

    // sweep over the six periods up to that capture
    for (int point = 1; point <= CAPTURE_POINTS; point++) begin
      offset = first_done - 6.0 * TCK_PERIOD + real'(point) * TCK_PERIOD / 8.0;
      tck_align(TCK_PHASE);
      tap_start_bist(requested);
      tap_instruction(MBIST_STATUS_INSTRUCTION);
      tap_capture_status_at(requested + offset, value);
      if (value[0] && value[1]) begin
        both++;
        fail($sformatf("MBIST_STATUS captured %0.2f ns after the request (point %0d) reads DONE 1 and BUSY 1 (%h)", offset, point,
                       value[MBIST_STATUS_BITS-1:0]));
      end else if (value[0]) begin
        check_bist_status(value, $sformatf("captured %0.2f ns after the request", offset));
        if (done_from < 0) done_from = point;
      end else begin
        if (!value[1])
          fail($sformatf("MBIST_STATUS captured %0.2f ns after the request reads neither DONE nor BUSY", offset));
        if (value[MBIST_STATUS_BITS-1:2] != '0)
          fail($sformatf("MBIST_STATUS captured %0.2f ns after the request has bits 172:2 %h without DONE", offset,
                         value[MBIST_STATUS_BITS-1:2]));
        if (done_from >= 0)
          fail($sformatf("MBIST_STATUS captured %0.2f ns after the request lacks the DONE of point %0d", offset, done_from));
        tap_poll_done($sformatf("after point %0d", point), done_time);
      end

      // core reset across a capture of the result
      if (point <= RESET_LEAD_POINTS) begin
        lead = RESET_LEAD_FROM + real'(point - 1) * TCK_PERIOD / 8.0;
        tap_capture_across_reset(lead, value);
        if (value[MBIST_STATUS_BITS-1:0] == result[MBIST_STATUS_BITS-1:0]) begin
          kept++;
        end else if (value[MBIST_STATUS_BITS-1:0] == '0 && lead > 0.0) begin
          cleared++;
        end else begin
          mixed++;
          fail($sformatf("MBIST_STATUS captured %0.2f ns after rst_core_n fell after a run reads %h, expected %h%s", lead,
                         value[MBIST_STATUS_BITS-1:0], result[MBIST_STATUS_BITS-1:0], lead > 0.0 ? " or 0" : ""));
        end
        wait_descriptor_ready(5000.0, "after a core reset across a capture");
      end
    end
    if (done_from < 0) fail("no capture of the sweep shows DONE");
    if (done_from == 1) fail("every capture of the sweep shows DONE, so the sweep missed the end of the run");
    if (cleared == 0) fail("no capture across a core reset reads 0, so the reset sweep missed the clearing");
    $display("%s: %0d captures from %0.2f to %0.2f ns after the request, DONE from point %0d, %0d with DONE and BUSY", test_name,
             CAPTURE_POINTS, first_done - 6.0 * TCK_PERIOD + TCK_PERIOD / 8.0, first_done, done_from, both);
    $display("%s: %0d captures from %0.2f to %0.2f ns after rst_core_n fell, %0d read the result, %0d read 0, %0d neither", test_name,
             RESET_LEAD_POINTS, RESET_LEAD_FROM, RESET_LEAD_FROM + real'(RESET_LEAD_POINTS - 1) * TCK_PERIOD / 8.0, kept, cleared,
             mixed);
  endtask

  // streams
  task automatic run_stream();
    start_watchdog(3000000.0);
    load_sequence("short");
    load_sequence("mixed");
    if (sequence_search["mixed"] != sequence_search["short"]) fail("bench error: mixed and short differ in SEARCH");
    power_up(300.0, 300.0, 300.0);
    load_calibration_for("short");
    load_calibration_for("mixed");
    configure("mixed");

    // ref_valid held high
    reference_strict = 1'b1;
    issue_range("short", 0, 1);
    wait_drained();
    reference_strict = 1'b0;

    // gaps and back-pressure
    descriptor_gap = 60;
    sample_gap = 35;
    reference_gap = 50;
    result_ready_percent = 40;
    issue_range("mixed", 0, sequence_steps["mixed"] - 1);
    fork
      begin
        while (expected_queue.size() > 0 || descriptor_queue.size() > 0 || desc_valid) begin
          wait_cycles(longint'($urandom_range(200, 2000)));
          result_hold = 1'b1;
          wait_cycles(longint'($urandom_range(1, 600)));
          result_hold = 1'b0;
        end
      end
    join_none
    wait_drained(60000);
  endtask

  // edge cases of the search
  task automatic run_edge();
    int trailing;
    start_watchdog(4000000.0);
    load_sequence("edge");
    power_up(300.0, 300.0, 300.0);
    load_calibration_for("edge");
    configure("edge");
    issue_range("edge", 0, sequence_steps["edge"] - 1);
    wait_drained();

    // weak steps, whose results depend on the low bits of every power
    load_sequence("faint");
    load_calibration_for("faint");
    configure("faint");
    #(CONFIG_LOOP_LIMIT);
    issue_range("faint", 0, sequence_steps["faint"] - 1);
    wait_drained();

    // SEARCH changes while two steps wait in the buffer, and one more descriptor is taken behind
    // them, so the waiting steps must keep the values of their own descriptors through a write to
    // the buffer. A pass takes five descriptors, so the second pass finds the two entries swapped.
    load_sequence("illegal");
    trailing = step_of("illegal", 4);
    if (step_legal(trailing) || step_sample_count[trailing] != 0 || step_descriptor[trailing][13:12] != 2'b00)
      fail("bench error: illegal step 4 is not a LENGTH 3 descriptor without FIRST and LAST");
    for (int pass = 0; pass < 2; pass++) begin
      issue_range("faint", 4, 7);
      while (descriptor_queue.size() > 0 || desc_valid) @(posedge clk_core);
      write_register(SEARCH_ADDRESS, ~sequence_search["faint"] & 32'h0000FFFF);
      #(CONFIG_LOOP_LIMIT);
      issue(trailing);
      wait_drained();
      configure("faint");
      #(CONFIG_LOOP_LIMIT);
    end

    // a saturated sum against the threshold at its limit
    load_sequence("bright");
    load_calibration_for("bright");
    configure("bright");
    #(CONFIG_LOOP_LIMIT);
    issue_range("bright", 0, sequence_steps["bright"] - 1);
    wait_drained();
  endtask

  // descriptors on reserved channels
  task automatic run_reserved();
    int base;
    int steps;
    int passes = 0;
    int discarded_steps = 0;
    int discarded_samples = 0;
    int discarded_references = 0;
    longint start;
    start_watchdog(6000000.0);
    load_sequence("reserved");
    base = sequence_base["reserved"];
    steps = sequence_steps["reserved"];

    // the case against the bench's own channel rule
    for (int i = base; i < base + steps; i++) begin
      if (step_expected[i][55] == step_legal(i) || step_expected[i][63:56] != step_descriptor[i][31:24])
        fail($sformatf("bench error: %s (%08h) expects %s", step_label[i], step_descriptor[i], describe(step_expected[i])));
      step_samples_taken[i] = 0;
      step_references_taken[i] = 0;
    end

    power_up(300.0, 300.0, 300.0);
    expect_register(ID_ADDRESS, BLOCK_ID, 32'hFFFFFFFF, "with the reserved channels");
    load_calibration_for("reserved");
    configure("reserved");

    // back to back
    issue_range("reserved", 0, steps - 1);
    wait_drained();
    passes++;

    // Each descriptor alone. A step ends only when its result and all of its beats have been
    // taken, since the interface leaves their order free.
    for (int i = base; i < base + steps; i++) begin
      issue(i);
      start = core_cycle;
      while (descriptor_queue.size() > 0 || desc_valid || expected_queue.size() > 0 || sample_queue.size() > 0
             || reference_queue.size() > 0) begin
        @(posedge clk_core);
        if (core_cycle - start > 20000) begin
          fail($sformatf("%s alone: %0d results outstanding, %0d sample and %0d reference beats untaken after %0d cycles",
                         step_label[i], expected_queue.size(), sample_outstanding, reference_outstanding, core_cycle - start));
          flush_core();
          break;
        end
      end
      if (!step_legal(i) && step_sample_count[i] > 0) $display("%s alone: ERR and %0d beats discarded in %0d cycles", step_label[i],
                                                               step_sample_count[i] + step_reference_count[i], core_cycle - start);
    end
    passes++;

    // gaps and back-pressure, so that discarded beats arrive at any time
    descriptor_gap = 40;
    sample_gap = 30;
    reference_gap = 40;
    result_ready_percent = 60;
    issue_range("reserved", 0, steps - 1);
    wait_drained();
    passes++;
    descriptor_gap = 0;
    sample_gap = 0;
    reference_gap = 0;
    result_ready_percent = 100;

    // every beat of an illegal step with a legal LENGTH was taken
    for (int i = base; i < base + steps; i++) begin
      if (step_samples_taken[i] != passes * step_sample_count[i] || step_references_taken[i] != passes * step_reference_count[i])
        fail($sformatf("%s: %0d sample and %0d reference beats taken in %0d passes, expected %0d and %0d", step_label[i],
                       step_samples_taken[i], step_references_taken[i], passes, passes * step_sample_count[i],
                       passes * step_reference_count[i]));
      if (!step_legal(i) && step_sample_count[i] > 0) begin
        discarded_steps++;
        discarded_samples += step_samples_taken[i];
        discarded_references += step_references_taken[i];
      end
    end
    $display("reserved: %0d illegal steps with beats, %0d sample and %0d reference beats discarded in %0d passes", discarded_steps,
             discarded_samples, discarded_references, passes);
    #(CONFIG_LOOP_LIMIT);
    expect_register(STATUS_ADDRESS, {16'h0, 8'(passes * steps), 8'h01}, 32'h0000FF3F, "after the reserved sequence");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "partial": run_partial();
      "idle": run_idle();
      "boundary": run_boundary();
      "reset_core": run_reset_core();
      "held_data": run_held_data();
      "reset_reg": run_reset_reg();
      "reset_all": run_reset_all();
      "regs": run_regs();
      "illegal": run_illegal();
      "mbist": run_mbist();
      "mbist_fault": run_mbist_fault();
      "bist_cleared": run_bist_cleared();
      "bist_capture": run_bist_capture();
      "cal_reset": run_cal_reset();
      "stream": run_stream();
      "edge": run_edge();
      "reserved": run_reserved();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test can list several tests, separated by commas, which run in turn, each from its own power-up
  initial begin
    static int unsigned seed = 1;
    static int first = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($value$plusargs("sram_fault=%s", sram_fault)) begin
      void'($value$plusargs("sram_fault_word=%d", sram_fault_word));
      void'($value$plusargs("sram_fault_bit=%d", sram_fault_bit));
      void'($value$plusargs("sram_fault_value=%d", sram_fault_value));
    end
    load_calibration_file();
    run_start_ns = $realtime;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    finish_run();
  end

endmodule
