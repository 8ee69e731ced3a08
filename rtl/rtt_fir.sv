module rtt_fir (
  input  logic        clk,
  input  logic        rst_n,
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
  localparam logic [8:0] INTERP_BASE = 9'd480;

  state_t            state;
  logic [8:0]        channel_base;
  logic [3:0]        norm_shift;
  logic signed [6:0] lag;
  logic [5:0]        point;
  logic [4:0]        slot;
  logic              interpolating;

  logic        issue_read;
  logic        issue_write;
  logic [5:0]  issue_addr;
  logic        issue_cal_read;
  logic [8:0]  issue_cal_addr;
  logic        issue_first;
  logic        issue_last;
  logic        issue_center;
  logic [1:0]  issue_select;
  logic [3:0]  deconv_tap;
  logic [2:0]  interp_tap;
  logic [6:0]  interp_reach;

  logic [2:0]       mac_stage;
  logic [2:0]       first_stage;
  logic [5:0]       last_stage;
  logic [2:0]       center_stage;
  logic [2:0][1:0]  select_stage;

  logic [3:0]         shift_amount;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [1:0]         slice_i;
  logic [1:0]         slice_q;
  logic signed [15:0] coefficient_i;
  logic signed [15:0] coefficient_q;
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;
  logic signed [15:0] result_i;
  logic signed [15:0] result_q;
  logic               final_point;

  assign interpolating = (state == INTERPOLATE) || (state == DRAIN);
  assign busy = (state != IDLE) || done;
  assign final_point = z_valid && (z_index == 8'd255);

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel_base <= '0;
      norm_shift <= '0;
      prof_bank <= 1'b0;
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
            channel_base <= 9'({channel, 2'b00}) + 9'({channel, 1'b0});
            norm_shift <= shift;
            prof_bank <= bank;
            lag <= 7'sd63;
            slot <= '0;
          end
        end
        DECONVOLVE: begin
          if (slot[3:0] != WRITE_SLOT) begin
            slot <= slot + 5'd1;
          end else if (lag != -7'sd1) begin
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
          if (slot != 5'd23) begin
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

  // slot decode
  assign deconv_tap = slot[3:0];
  assign interp_tap = slot[2:0];
  assign interp_reach = {1'b0, point} + {4'b0, interp_tap};

  always_comb begin
    issue_read = 1'b0;
    issue_write = 1'b0;
    issue_addr = '0;
    issue_cal_read = 1'b0;
    issue_cal_addr = '0;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_center = 1'b0;
    issue_select = '0;
    case (state)
      DECONVOLVE: begin
        if (deconv_tap == WRITE_SLOT) begin
          issue_write = (lag != 7'sd63);
          issue_addr = lag[5:0] + 6'd1;
        end else begin
          issue_read = !lag[6] && ({3'b0, deconv_tap} <= lag);
          issue_addr = lag[5:0] - {2'b00, deconv_tap};
          issue_first = !lag[6] && (deconv_tap == 4'd0);
          issue_last = !lag[6] && (deconv_tap == 4'd11);
        end
        issue_cal_read = issue_read && !deconv_tap[0];
        issue_cal_addr = channel_base + 9'(deconv_tap[3:1]);
        issue_select = {1'b0, deconv_tap[0]};
      end
      INTERPOLATE: begin
        issue_read = (interp_reach >= 7'd3) && (interp_reach <= 7'd66);
        issue_addr = 6'(interp_reach - 7'd3);
        issue_cal_read = (interp_tap == 3'd0) || ((interp_tap == 3'd4) && (point != 6'd63));
        issue_cal_addr = INTERP_BASE + 9'(slot[4:2]);
        issue_first = (interp_tap == 3'd0);
        issue_last = (interp_tap == 3'd7);
        issue_center = (slot == 5'd3);
        issue_select = interp_tap[1:0];
      end
      default: begin
      end
    endcase
  end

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
      assert (!(prof_ren && prof_wen))
        else $error("profile read and write in one cycle");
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
  assign shift_amount = interpolating ? 4'd0 : norm_shift;
  assign sample_i = 16'($signed(prof_rdata[63:32]) >>> shift_amount);
  assign sample_q = 16'($signed(prof_rdata[31:0]) >>> shift_amount);

  // deconvolution taps are complex pairs, interpolation coefficients are real
  assign slice_i = interpolating ? select_stage[2] : {select_stage[2][0], 1'b1};
  assign slice_q = {select_stage[2][0], 1'b0};
  assign coefficient_i = cal_rdata[16 * slice_i +: 16];
  assign coefficient_q = interpolating ? 16'sd0 : cal_rdata[16 * slice_q +: 16];

  rtt_complex_mac #(
    .FRACTION (14)
  ) u_mac (
    .clk           (clk),
    .rst_n         (rst_n),
    .operand_load  (mac_stage[2]),
    .sum_restart   (first_stage[2]),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .coefficient_i (coefficient_i),
    .coefficient_q (coefficient_q),
    .scaled_i      (scaled_i),
    .scaled_q      (scaled_q)
  );

  // saturate
  always_comb begin
    saturated_i = scaled_i[15:0];
    saturated_q = scaled_q[15:0];
    if (scaled_i[23:15] != {9{scaled_i[23]}}) begin
      saturated_i = scaled_i[23] ? 16'sh8000 : 16'sh7fff;
    end
    if (scaled_q[23:15] != {9{scaled_q[23]}}) begin
      saturated_q = scaled_q[23] ? 16'sh8000 : 16'sh7fff;
    end
  end

  // output register, shared by profile writes and z points
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
      result_q <= '0;
      z_valid <= 1'b0;
      z_index <= '0;
    end else begin
      if (last_stage[5]) begin
        result_i <= saturated_i;
        result_q <= saturated_q;
      end else if (center_stage[2]) begin
        result_i <= sample_i;
        result_q <= sample_q;
      end
      z_valid <= (interpolating && last_stage[5]) || center_stage[2];
      if (z_valid) begin
        z_index <= z_index + 8'd1;
      end
      assert (!(last_stage[5] && center_stage[2]))
        else $error("interpolated point and center point in one cycle");
    end
  end

  assign prof_wdata = {{16{result_i[15]}}, result_i, {16{result_q[15]}}, result_q};
  assign z_i = result_i;
  assign z_q = result_q;

endmodule
