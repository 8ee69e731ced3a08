module rtt_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         tap_bist_req,
  output logic         bist_pending,
  input  logic         engine_drained,
  output logic         bist_active,
  output logic         bist_done,
  output logic [172:0] bist_status,
  output logic         mem_bist_en,
  output logic         mem_port_b,
  output logic         mem_ren,
  output logic         mem_wen,
  output logic [8:0]   mem_addr,
  output logic         mem_background,
  output logic         mem_misr_clear,
  input  logic [159:0] mem_signatures,
  input  logic [9:0]   mem_fail
);

  typedef enum logic [3:0] {
    IDLE,
    PENDING,
    ENTRY,
    RAISE,
    SETTLE,
    MARCH,
    DRAIN_FIRST,
    DRAIN_SECOND,
    SWITCH,
    DROP,
    EXIT
  } run_state_t;

  localparam logic [8:0] PORT_A_LAST = 9'd511;
  localparam logic [8:0] PORT_B_LAST = 9'd255;

  logic         request_sync;
  logic         request_previous;
  logic         busy;
  logic         request_rise;
  logic         engine_enable;
  logic         engine_clock;
  run_state_t   state;
  logic [2:0]   element;
  logic         second_operation;
  logic [8:0]   address;
  logic [8:0]   last_address;
  logic         element_down;
  logic         two_operations;
  logic         address_end;
  logic [159:0] signature_hold;
  logic [9:0]   fail_hold;

  // start request, ungated
  // the stages and the previous value reset to 1, so a core reset with the request held high is no start
  rtt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_bist_req),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request_previous <= 1'b1;
    else
      request_previous <= request_sync;
  end

  assign request_rise = request_sync & ~request_previous & ~test_mode;

  // engine clock
  assign engine_enable = request_rise | (state != IDLE);

  rtt_clock_gate u_gate_engine (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gclk        (engine_clock)
  );

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign last_address = mem_port_b ? PORT_B_LAST : PORT_A_LAST;
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign address_end = element_down ? (address == 9'd0) : (address == last_address);

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= 9'd0;
    end else if (state == MARCH) begin
      if (two_operations && !second_operation) begin
        second_operation <= 1'b1;
      end else if (!address_end) begin
        second_operation <= 1'b0;
        address <= element_down ? address - 9'd1 : address + 9'd1;
      end else if (element == 3'd5) begin
        second_operation <= 1'b0;
        element <= 3'd0;
        address <= 9'd0;
      end else begin
        second_operation <= 1'b0;
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;
      end
    end
  end

  // run sequence
  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      mem_bist_en <= 1'b0;
      mem_port_b <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      if (bist_active && !test_mode && !scan_en) begin
        assert (engine_drained)
          else $error("memory bist active while the engine is not drained");
      end

      case (state)
        IDLE: begin
          if (request_rise) begin
            state <= PENDING;
            bist_done <= 1'b0;
          end
        end
        PENDING: begin
          if (engine_drained)
            state <= ENTRY;
        end
        ENTRY: begin
          state <= RAISE;
          mem_bist_en <= 1'b1;
        end
        RAISE: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= MARCH;
        end
        MARCH: begin
          if (address_end && element == 3'd5)
            state <= DRAIN_FIRST;
        end
        // keep bist_en and the port until the last read has reached its misr, two cycles after the read
        DRAIN_FIRST: begin
          state <= DRAIN_SECOND;
        end
        DRAIN_SECOND: begin
          if (mem_port_b) begin
            state <= DROP;
            mem_bist_en <= 1'b0;
            mem_port_b <= 1'b0;
          end else begin
            state <= SWITCH;
            mem_port_b <= 1'b1;
          end
        end
        SWITCH: begin
          state <= SETTLE;
        end
        DROP: begin
          state <= EXIT;
        end
        EXIT: begin
          state <= IDLE;
          bist_done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // operation decode
  assign mem_ren = (state == MARCH) & (two_operations ? ~second_operation : (element == 3'd5));
  assign mem_wen = (state == MARCH) & (two_operations ? second_operation : (element == 3'd0));
  assign mem_background = two_operations & (second_operation ^ ~element[0]);
  assign mem_addr = address;
  assign mem_misr_clear = state == ENTRY;

  // result snapshot, loaded only at the end of a run so that a tap read behind a stale done stays
  // coherent. It has no reset: the tap still sees done for two tck edges after a core reset clears
  // bist_done, and it captures these bits in that time, so they hold still through the reset.
  always_ff @(posedge engine_clock) begin
    if (state == EXIT) begin
      signature_hold <= mem_signatures;
      fail_hold <= mem_fail;
    end
  end

  assign bist_pending = state == PENDING;
  assign bist_active = (state != IDLE) & (state != PENDING);
  // The busy bit crosses to tck, so it comes straight from a flop and not from the state decode,
  // which can glitch when several state bits change together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= bist_pending | bist_active;
  end

  assign bist_status = {signature_hold, fail_hold, |fail_hold, busy, bist_done};

endmodule
