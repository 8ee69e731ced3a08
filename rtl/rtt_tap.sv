module rtt_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         scan_en,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         bist_req,
  input  logic         bist_done,
  // bit 0 repeats bist_done
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [172:0] bist_status
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_START = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B0C7001;

  logic [3:0]   state;
  logic [3:0]   state_next;
  logic [3:0]   instruction_shift;
  logic [3:0]   instruction;
  logic         select_idcode;
  logic         select_start;
  logic         select_status;
  logic [172:0] data_shift;
  logic [172:0] data_shift_next;
  logic [172:0] data_capture;
  logic         data_enable;
  logic         gclk_data;
  logic         done_sync;
  logic         busy_sync;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction_shift <= IR_CAPTURE;
    else if (state == CAPTURE_IR)
      instruction_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  assign select_idcode = instruction == IDCODE;
  assign select_start = instruction == MBIST_START;
  assign select_status = instruction == MBIST_STATUS;

  // status crossing
  rtt_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  rtt_sync u_busy_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_status[1]),
    .q     (busy_sync)
  );

  // data registers
  // busy is masked while done is set, because the two synchronizers can take a run's end in
  // different tck cycles
  // status bits 172:2 are sampled without synchronizers, because they hold still while done is high
  always_comb begin
    data_capture = '0;
    if (select_idcode)
      data_capture[31:0] = IDCODE_VALUE;
    else if (select_start)
      data_capture[0] = bist_req;
    else if (select_status)
      data_capture = {done_sync ? bist_status[172:2] : 171'd0, busy_sync & ~done_sync, done_sync};
  end

  // one register serves every instruction, with tdi entering at the top of the selected length
  always_comb begin
    data_shift_next = {tdi, data_shift[172:1]};
    if (select_idcode)
      data_shift_next[31] = tdi;
    else if (!select_status)
      data_shift_next[0] = tdi;
  end

  // the tap is on no scan chain and scan_en opens this gate, so the register keeps its own
  // enable to stay still in scan shift
  assign data_enable = (state == CAPTURE_DR) | (state == SHIFT_DR);

  rtt_clock_gate u_gate_data (
    .clk         (tck),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gclk        (gclk_data)
  );

  always_ff @(posedge gclk_data or negedge trst_n) begin
    if (!trst_n)
      data_shift <= '0;
    else if (state == CAPTURE_DR)
      data_shift <= data_capture;
    else if (state == SHIFT_DR)
      data_shift <= data_shift_next;
  end

  // bist request
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_req <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      bist_req <= 1'b0;
    else if (state == UPDATE_DR && select_start)
      bist_req <= data_shift[0];
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
  end

endmodule
