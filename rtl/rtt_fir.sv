module rtt_fir (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [6:0]  channel,
  input  logic        bank,
  input  logic [3:0]  shift,
  input  logic        interp_allow,
  output logic        done,
  output logic        busy,
  output logic        prof_ren,
  output logic        prof_wen,
  output logic [5:0]  prof_addr,
  output logic [63:0] prof_wdata,
  output logic        prof_bank,
  input  logic [63:0] prof_rdata,
  output logic        cal_ren,
  output logic [8:0]  cal_raddr,
  input  logic [63:0] cal_rdata,
  output logic        z_valid,
  output logic [7:0]  z_index,
  output logic [15:0] z_i,
  output logic [15:0] z_q
);

  typedef enum logic [2:0] {
    IDLE,
    DECONVOLVE,
    WAIT_ALLOW,
    INTERPOLATE,
    DRAIN
  } state_t;

  localparam logic [3:0] WRITE_SLOT = 4'd12;
  localparam logic [4:0] LAST_INTERP_SLOT = 5'd23;
  localparam logic [5:0] INTERP_BASE = 6'b111100;

  state_t            state;
  logic [8:0]        channel_base;
  logic [3:0]        norm_shift;
  logic signed [6:0] lag;
  logic [5:0]        point;
  logic [4:0]        slot;
  logic              final_point;

  logic       lag_valid;
  logic [3:0] tap;
  logic [2:0] tap_pair;
  logic       tap_odd;
  logic [2:0] interp_tap;
  logic [2:0] interp_word;
  logic [6:0] interp_position;
  logic       deconv_issue;
  logic       deconv_read;
  logic       deconv_write;
  logic [5:0] deconv_addr;
  logic       interp_issue;
  logic       interp_read;
  logic       interp_cal_read;

  logic       issue_read;
  logic       issue_write;
  logic [5:0] issue_addr;
  logic       issue_cal_read;
  logic [8:0] issue_cal_addr;
  logic       issue_first;
  logic       issue_last;
  logic       issue_center;
  logic [1:0] issue_select;

  logic [2:0]      mac_stage;
  logic [2:0]      first_stage;
  logic [5:0]      last_stage;
  logic [2:0]      center_stage;
  logic [2:0][1:0] select_stage;

  logic               interp_mode;
  logic [3:0]         shift_amount;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic [1:0]         slice_i;
  logic [1:0]         slice_q;
  logic signed [15:0] coefficient_i;
  logic signed [15:0] coefficient_q;
  logic signed [19:0] scaled_i;
  logic signed [19:0] scaled_q;
  logic               overflow_i;
  logic               overflow_q;
  logic signed [11:0] saturated_i;
  logic signed [11:0] saturated_q;
  logic signed [11:0] result_i;
  logic signed [11:0] result_q;
  logic               step_load;
  logic               result_load;
  logic               step_clock;
  logic               result_clock;
  logic               index_clock;

  assign busy = (state != IDLE) || done;
  assign final_point = z_valid && (z_index == 8'd255);

  // step parameters
  assign step_load = start && (state == IDLE);

  rtt_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gclk        (step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      channel_base <= '0;
      norm_shift <= '0;
      prof_bank <= 1'b0;
    end else begin
      channel_base <= 9'({channel, 2'b00}) + 9'({channel, 1'b0});
      norm_shift <= shift;
      prof_bank <= bank;
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lag <= '0;
      point <= '0;
      slot <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECONVOLVE;
            lag <= 7'sd63;
            slot <= '0;
          end
        end
        DECONVOLVE: begin
          if (tap != WRITE_SLOT) begin
            slot <= slot + 5'd1;
          end else if (lag_valid) begin
            slot <= '0;
            lag <= lag - 7'sd1;
          end else begin
            state <= WAIT_ALLOW;
            slot <= '0;
            point <= '0;
            if (interp_allow) begin
              state <= INTERPOLATE;
            end
          end
        end
        WAIT_ALLOW: begin
          if (interp_allow) begin
            state <= INTERPOLATE;
          end
        end
        INTERPOLATE: begin
          if (slot != LAST_INTERP_SLOT) begin
            slot <= slot + 5'd1;
          end else begin
            slot <= '0;
            point <= point + 6'd1;
            if (point == 6'd63) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (final_point) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // deconvolution slots
  // slot 12 writes back the lag of the previous period, because a result leaves the pipeline
  // only after the next lag has started its reads
  // one extra period at lag -1 writes back lag 0
  assign lag_valid = !lag[6];
  assign tap = slot[3:0];
  assign tap_pair = slot[3:1];
  assign tap_odd = slot[0];
  assign deconv_issue = (state == DECONVOLVE);
  assign deconv_read = lag_valid && (tap != WRITE_SLOT) && ({3'b000, tap} <= lag);
  assign deconv_write = (tap == WRITE_SLOT) && (lag != 7'sd63);
  assign deconv_addr = deconv_write ? lag[5:0] + 6'd1 : lag[5:0] - {2'b00, tap};

  // interpolation slots
  assign interp_tap = slot[2:0];
  assign interp_word = slot[4:2];
  assign interp_position = {1'b0, point} + {4'b0000, interp_tap};
  assign interp_issue = (state == INTERPOLATE);
  assign interp_read = (interp_position >= 7'd3) && (interp_position <= 7'd66);
  assign interp_cal_read = (interp_tap == 3'd0) || ((interp_tap == 3'd4) && (point != 6'd63));

  assign issue_read = (deconv_issue && deconv_read) || (interp_issue && interp_read);
  assign issue_write = deconv_issue && deconv_write;
  assign issue_addr = deconv_issue ? deconv_addr : 6'(interp_position - 7'd3);
  assign issue_cal_read = deconv_issue ? (deconv_read && !tap_odd) : (interp_issue && interp_cal_read);
  assign issue_cal_addr = deconv_issue ? channel_base + 9'(tap_pair) : {INTERP_BASE, interp_word};
  assign issue_first = deconv_issue ? (lag_valid && (tap == 4'd0)) : (interp_issue && (interp_tap == 3'd0));
  assign issue_last = deconv_issue ? (lag_valid && (tap == 4'd11)) : (interp_issue && (interp_tap == 3'd7));
  assign issue_center = interp_issue && (slot == 5'd3);
  assign issue_select = deconv_issue ? {1'b0, tap_odd} : interp_tap[1:0];

  // memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_ren <= 1'b0;
      prof_wen <= 1'b0;
      prof_addr <= '0;
      cal_ren <= 1'b0;
      cal_raddr <= '0;
    end else begin
      prof_ren <= issue_read;
      prof_wen <= issue_write;
      cal_ren <= issue_cal_read;
      if (issue_read || issue_write) begin
        prof_addr <= issue_addr;
      end
      if (issue_cal_read) begin
        cal_raddr <= issue_cal_addr;
      end
    end
  end

  // pipeline tokens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
      center_stage <= '0;
      select_stage <= '0;
    end else begin
      mac_stage <= {mac_stage[1:0], issue_read};
      first_stage <= {first_stage[1:0], issue_first};
      last_stage <= {last_stage[4:0], issue_last};
      center_stage <= {center_stage[1:0], issue_center};
      select_stage <= {select_stage[1:0], issue_select};
    end
  end

  // operand select
  // interpolation reads y back unshifted and has real coefficients, with the q coefficient held at zero
  assign interp_mode = (state == INTERPOLATE) || (state == DRAIN);
  assign shift_amount = interp_mode ? 4'd0 : norm_shift;
  assign sample_i = 12'($signed(prof_rdata[63:32]) >>> shift_amount);
  assign sample_q = 12'($signed(prof_rdata[31:0]) >>> shift_amount);
  assign slice_i = interp_mode ? select_stage[2] : {select_stage[2][0], 1'b1};
  assign slice_q = {select_stage[2][0], 1'b0};
  assign coefficient_i = cal_rdata[16 * slice_i +: 16];
  assign coefficient_q = cal_rdata[16 * slice_q +: 16];

  rtt_complex_mac #(
    .FRACTION (14)
  ) u_mac (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .operand_load     (mac_stage[2]),
    .coefficient_real (interp_mode),
    .sum_restart      (first_stage[2]),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .coefficient_i    (coefficient_i),
    .coefficient_q    (coefficient_q),
    .scaled_i         (scaled_i),
    .scaled_q         (scaled_q)
  );

  // saturate
  assign overflow_i = (scaled_i[19:11] != {9{scaled_i[19]}});
  assign overflow_q = (scaled_q[19:11] != {9{scaled_q[19]}});
  assign saturated_i = !overflow_i ? scaled_i[11:0] : scaled_i[19] ? 12'sh800 : 12'sh7ff;
  assign saturated_q = !overflow_q ? scaled_q[11:0] : scaled_q[19] ? 12'sh800 : 12'sh7ff;

  // output register, shared by profile writes and z points
  assign result_load = last_stage[5] || center_stage[2];

  rtt_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gclk        (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
      result_q <= '0;
    end else if (last_stage[5]) begin
      result_i <= saturated_i;
      result_q <= saturated_q;
    end else begin
      result_i <= sample_i;
      result_q <= sample_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= (interp_mode && last_stage[5]) || center_stage[2];
    end
  end

  // z index
  rtt_clock_gate u_gate_index (
    .clk         (clk),
    .enable      (z_valid),
    .test_enable (scan_en),
    .gclk        (index_clock)
  );

  always_ff @(posedge index_clock or negedge rst_n) begin
    if (!rst_n) begin
      z_index <= '0;
    end else begin
      z_index <= z_index + 8'd1;
    end
  end

  assign prof_wdata = {{20{result_i[11]}}, result_i, {20{result_q[11]}}, result_q};
  assign z_i = {{4{result_i[11]}}, result_i};
  assign z_q = {{4{result_q[11]}}, result_q};

  // slot and pipeline checks
  logic reset_seen;
  logic check_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      check_enable <= 1'b0;
    end else begin
      // the state is unknown until a reset has acted, so the checks wait for one
      check_enable <= reset_seen;
    end
  end

  always @(posedge clk) begin
    if (check_enable) begin
      assert (!(deconv_issue && !lag_valid && (issue_read || issue_cal_read))) else $error("%m: read in the write-back period");
      assert (!(deconv_issue && issue_read && ({3'b000, tap} > lag))) else $error("%m: deconvolution read below lag 0");
      assert (!(prof_ren && prof_wen)) else $error("%m: profile read and write in one cycle");
      assert (!(last_stage[5] && center_stage[2])) else $error("%m: interpolated point and center point in one cycle");
    end
  end

endmodule
