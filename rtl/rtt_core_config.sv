module rtt_core_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_alive,
  output logic        cfg_req,
  input  logic        cfg_ack,
  input  logic [16:0] cfg_hold,
  output logic [11:0] status_hold,
  input  logic        cal_req,
  input  logic        cal_write,
  input  logic [8:0]  cal_addr,
  input  logic [63:0] cal_wdata,
  output logic        cal_ack,
  output logic        cal_refused,
  output logic [63:0] cal_rdata_hold,
  output logic        cfg_loaded,
  output logic        cfg_enable,
  output logic [7:0]  cfg_thr_scale,
  output logic [7:0]  cfg_nf_start,
  input  logic        steps_busy,
  input  logic [7:0]  step_count,
  input  logic        bist_pending,
  input  logic        bist_active,
  input  logic        bist_wen,
  input  logic        fir_busy,
  input  logic        fir_start,
  output logic        cal_pending,
  output logic        cal_ren,
  output logic        cal_wen,
  output logic [8:0]  cal_mem_addr,
  output logic [63:0] cal_mem_wdata,
  input  logic [63:0] cal_mem_rdata
);

  typedef enum logic [1:0] {
    LOOP_IDLE,
    LOOP_REQUEST,
    LOOP_RELEASE,
    LOOP_SETTLE
  } loop_state_t;

  typedef enum logic [2:0] {
    CAL_IDLE,
    CAL_WAIT,
    CAL_ACCESS,
    CAL_READ_LATCH,
    CAL_READ_CAPTURE,
    CAL_ACK
  } cal_state_t;

  localparam logic [16:0] CFG_RESET = {16'hC030, 1'b0};
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;
  localparam logic [2:0] COMMAND_SETTLE_CYCLES = 3'd4;

  logic        reg_alive_sync;
  logic        cfg_ack_sync;
  logic        cal_req_sync;

  loop_state_t loop_state;
  logic [1:0]  settle_count;
  logic        copy_clean;
  logic        loop_start;
  logic        staging_load;
  logic        shadow_load;
  logic [16:0] staging;
  logic [16:0] shadow;

  cal_state_t  cal_state;
  logic        bist_busy;
  logic        table_free;
  logic        cal_accept;
  logic        cal_refuse;
  logic        cal_issue;
  logic        command_load;
  logic        wdata_load;
  logic        rdata_load;
  logic        command_write;
  logic        write_done;
  logic [2:0]  command_settle;
  logic        command_clean;
  logic        command_settled;
  logic        bist_cleared;
  logic        bist_flag_enable;
  logic        bist_flag_rst_n;
  logic        handshake_enable;

  logic        gclk_handshake;
  logic        gclk_staging;
  logic        gclk_shadow;
  logic        gclk_status;
  logic        gclk_command;
  logic        gclk_wdata;
  logic        gclk_rdata;
  logic        gclk_bist_flag;

  // crossings from the register domain
  rtt_sync u_reg_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_alive),
    .q     (reg_alive_sync)
  );

  rtt_sync u_cfg_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  rtt_sync u_cal_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cal_req),
    .q     (cal_req_sync)
  );

  // configuration loop
  assign loop_start = (loop_state == LOOP_IDLE) & reg_alive_sync & !cfg_ack_sync;
  assign staging_load = (loop_state == LOOP_REQUEST) & reg_alive_sync & cfg_ack_sync;
  assign shadow_load = (loop_state == LOOP_SETTLE) & (settle_count == 2'd0) & copy_clean & reg_alive_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_state <= LOOP_IDLE;
      cfg_req <= 1'b0;
      settle_count <= 2'd0;
    end else begin
      case (loop_state)
        LOOP_IDLE: begin
          if (loop_start) begin
            loop_state <= LOOP_REQUEST;
            cfg_req <= 1'b1;
          end
        end
        LOOP_REQUEST: begin
          if (!reg_alive_sync || cfg_ack_sync) begin
            loop_state <= LOOP_RELEASE;
            cfg_req <= 1'b0;
          end
        end
        LOOP_RELEASE: begin
          if (!cfg_ack_sync) begin
            loop_state <= LOOP_SETTLE;
            settle_count <= SETTLE_CYCLES;
          end
        end
        LOOP_SETTLE: begin
          settle_count <= settle_count - 2'd1;
          if (settle_count == 2'd0) begin
            loop_state <= LOOP_IDLE;
          end
        end
        default: begin
          loop_state <= LOOP_IDLE;
          cfg_req <= 1'b0;
        end
      endcase
    end
  end

  // a copy counts only if the register domain stayed out of reset from the request until the
  // end of the settle cycles, because its reset clears the holding register asynchronously
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_clean <= 1'b0;
      cfg_loaded <= 1'b0;
    end else begin
      if (!reg_alive_sync) begin
        copy_clean <= 1'b0;
      end else if (loop_start) begin
        copy_clean <= 1'b1;
      end
      if (!reg_alive_sync) begin
        cfg_loaded <= 1'b0;
      end else if (shadow_load) begin
        cfg_loaded <= 1'b1;
      end
    end
  end

  // status snapshot, stable while the request is up
  rtt_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (loop_start),
    .test_enable (scan_en),
    .gclk        (gclk_status)
  );

  // no reset: the register side may copy the snapshot while its synchronized request is still high
  // after a core reset has cleared cfg_req, so the snapshot holds still through the reset
  always_ff @(posedge gclk_status) begin
    status_hold <= {step_count, bist_cleared, bist_active | bist_pending, steps_busy, cfg_loaded};
  end

  // staging and shadow
  rtt_clock_gate u_gate_staging (
    .clk         (clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gclk        (gclk_staging)
  );

  always_ff @(posedge gclk_staging or negedge rst_n) begin
    if (!rst_n) begin
      staging <= CFG_RESET;
    end else begin
      staging <= cfg_hold;
    end
  end

  rtt_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gclk        (gclk_shadow)
  );

  always_ff @(posedge gclk_shadow or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= CFG_RESET;
    end else begin
      shadow <= staging;
    end
  end

  assign cfg_enable = shadow[0];
  assign cfg_thr_scale = shadow[8:1];
  assign cfg_nf_start = shadow[16:9];

  // calibration access
  assign bist_busy = bist_pending | bist_active;
  assign table_free = !fir_busy & !fir_start;
  assign cal_accept = (cal_state == CAL_IDLE) & cal_req_sync & !bist_busy;
  assign cal_refuse = ((cal_state == CAL_IDLE) | (cal_state == CAL_WAIT)) & cal_req_sync & bist_busy;
  assign command_settled = (command_settle == 3'd0) & command_clean & reg_alive_sync;
  assign cal_issue = (cal_state == CAL_WAIT) & cal_req_sync & !bist_busy & table_free & command_settled;
  assign command_load = cal_accept;
  assign wdata_load = cal_accept & cal_write;
  assign rdata_load = cal_state == CAL_READ_CAPTURE;
  assign write_done = (cal_state == CAL_ACCESS) & command_write;
  assign cal_pending = cal_state != CAL_IDLE;

  // without a request the handshake holds still in CAL_IDLE, where cal_ren and cal_wen are low
  assign handshake_enable = cal_req_sync | cal_pending;

  rtt_clock_gate u_gate_handshake (
    .clk         (clk),
    .enable      (handshake_enable),
    .test_enable (scan_en),
    .gclk        (gclk_handshake)
  );

  // The refusal flag has no reset: the register side may sample it while its synchronized
  // acknowledge is still high after a core reset has cleared cal_ack, so it holds still through
  // the reset.
  always_ff @(posedge gclk_handshake) begin
    if (cal_refuse) begin
      cal_refused <= 1'b1;
    end else if (cal_accept) begin
      cal_refused <= 1'b0;
    end
  end

  // the enable follows a cycle in which the fir was idle and not starting, and the fir reads the
  // table only after its start cycle, so the access cycle always belongs to this unit
  always_ff @(posedge gclk_handshake or negedge rst_n) begin
    if (!rst_n) begin
      cal_state <= CAL_IDLE;
      cal_ren <= 1'b0;
      cal_wen <= 1'b0;
      cal_ack <= 1'b0;
    end else begin
      cal_ren <= 1'b0;
      cal_wen <= 1'b0;
      case (cal_state)
        CAL_IDLE: begin
          if (cal_refuse) begin
            cal_state <= CAL_ACK;
            cal_ack <= 1'b1;
          end else if (cal_accept) begin
            cal_state <= CAL_WAIT;
          end
        end
        CAL_WAIT: begin
          if (!cal_req_sync) begin
            cal_state <= CAL_IDLE;
          end else if (cal_refuse) begin
            cal_state <= CAL_ACK;
            cal_ack <= 1'b1;
          end else if (cal_issue) begin
            cal_state <= CAL_ACCESS;
            cal_ren <= !command_write;
            cal_wen <= command_write;
          end
        end
        CAL_ACCESS: begin
          if (!command_write) begin
            cal_state <= CAL_READ_LATCH;
          end else if (cal_req_sync) begin
            cal_state <= CAL_ACK;
            cal_ack <= 1'b1;
          end else begin
            cal_state <= CAL_IDLE;
          end
        end
        CAL_READ_LATCH: begin
          cal_state <= CAL_READ_CAPTURE;
        end
        CAL_READ_CAPTURE: begin
          if (cal_req_sync) begin
            cal_state <= CAL_ACK;
            cal_ack <= 1'b1;
          end else begin
            cal_state <= CAL_IDLE;
          end
        end
        CAL_ACK: begin
          if (!cal_req_sync) begin
            cal_state <= CAL_IDLE;
            cal_ack <= 1'b0;
          end
        end
        default: begin
          cal_state <= CAL_IDLE;
          cal_ack <= 1'b0;
        end
      endcase
    end
  end

  // a register reset clears the held command asynchronously, possibly inside the accept edge, so the
  // access waits until reg_alive_sync has stayed high for four cycles after the accept, and a command
  // that saw it low is dropped without an acknowledge
  always_ff @(posedge gclk_handshake or negedge rst_n) begin
    if (!rst_n) begin
      command_settle <= 3'd0;
      command_clean <= 1'b0;
    end else begin
      if (cal_accept) begin
        command_settle <= COMMAND_SETTLE_CYCLES;
      end else if ((cal_state == CAL_WAIT) && (command_settle != 3'd0)) begin
        command_settle <= command_settle - 3'd1;
      end
      if (!reg_alive_sync) begin
        command_clean <= 1'b0;
      end else if (cal_accept) begin
        command_clean <= 1'b1;
      end
    end
  end

  // memory bist flag
  // the clear needs both resets, so that either reset alone keeps the flag, and the register reset
  // can release at any time because the core reset then holds the set and clear low
  assign bist_flag_rst_n = rst_n | reg_alive;
  assign bist_flag_enable = bist_wen | write_done;

  rtt_clock_gate u_gate_bist_flag (
    .clk         (clk),
    .enable      (bist_flag_enable),
    .test_enable (scan_en),
    .gclk        (gclk_bist_flag)
  );

  always_ff @(posedge gclk_bist_flag or negedge bist_flag_rst_n) begin
    if (!bist_flag_rst_n) begin
      bist_cleared <= 1'b0;
    end else begin
      if (bist_wen) begin
        bist_cleared <= 1'b1;
      end else if (write_done) begin
        bist_cleared <= 1'b0;
      end
    end
  end

  // command registers, driving the macro pins
  rtt_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gclk        (gclk_command)
  );

  always_ff @(posedge gclk_command or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      cal_mem_addr <= 9'd0;
    end else begin
      command_write <= cal_write;
      cal_mem_addr <= cal_addr;
    end
  end

  rtt_clock_gate u_gate_wdata (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gclk        (gclk_wdata)
  );

  always_ff @(posedge gclk_wdata or negedge rst_n) begin
    if (!rst_n) begin
      cal_mem_wdata <= 64'd0;
    end else begin
      cal_mem_wdata <= cal_wdata;
    end
  end

  // read data hold
  rtt_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gclk        (gclk_rdata)
  );

  // no reset: the register side may sample the read data while its synchronized acknowledge is
  // still high after a core reset has cleared cal_ack, so the data holds still through the reset
  always_ff @(posedge gclk_rdata) begin
    cal_rdata_hold <= cal_mem_rdata;
  end

  // calibration command check
  // A register reset clears the held command asynchronously. The core may take no access from a
  // command whose held inputs moved while its request was open and before the core took it.
  logic [73:0] check_held;
  logic        check_request;
  logic [1:0]  check_quiet;
  logic        check_disturbed;

  always_ff @(posedge clk) begin
    if (rst_n && (cal_ren || cal_wen)) begin
      assert (!check_disturbed)
        else $error("calibration access from a command whose held inputs changed before it was taken");
    end

    check_held <= {cal_write, cal_addr, cal_wdata};
    check_request <= cal_req;
    if (cal_req || cal_req_sync || cal_state != CAL_IDLE) begin
      check_quiet <= 2'd0;
    end else if (check_quiet != 2'd3) begin
      check_quiet <= check_quiet + 2'd1;
    end
    if (!rst_n || check_quiet == 2'd3) begin
      check_disturbed <= 1'b0;
    end else if ((check_request || cal_req_sync) && cal_state == CAL_IDLE
                 && {cal_write, cal_addr, cal_wdata} != check_held) begin
      check_disturbed <= 1'b1;
    end
  end

endmodule
