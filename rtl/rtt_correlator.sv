module rtt_correlator #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [1:0]  length,
  input  logic        cap_bank,
  input  logic        prof_bank,
  output logic        done,
  output logic        busy,
  output logic [3:0]  shift,
  output logic        cap_ren,
  output logic [8:0]  cap_raddr,
  output logic        cap_rbank,
  input  logic [15:0] cap_rdata,
  output logic        refmem_ren,
  output logic [8:0]  refmem_raddr,
  output logic        refmem_rbank,
  input  logic [15:0] refmem_rdata,
  output logic        prof_wen,
  output logic [5:0]  prof_waddr,
  output logic [63:0] prof_wdata,
  output logic        prof_wbank
);

  localparam int PASSES = (64 + LANES - 1) / LANES;
  localparam int LAST_BASE = (PASSES - 1) * LANES;
  localparam int LAST_LIVE = 64 - LAST_BASE;
  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [LANES-1:0] ALL_LANES = '1;
  localparam logic [LANES-1:0] LAST_LANES = LANES'((64'd1 << LAST_LIVE) - 64'd1);

  logic active;
  logic [1:0] length_q;
  logic reading;
  logic [5:0] pass_base;
  logic [8:0] tap_count;
  logic [8:0] pass_final;
  logic [8:0] sample_final;
  logic pass_end;
  logic final_pass;

  // step parameters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_q <= '0;
      cap_rbank <= 1'b0;
      prof_wbank <= 1'b0;
    end else if (start) begin
      length_q <= length;
      cap_rbank <= cap_bank;
      prof_wbank <= prof_bank;
    end
  end

  assign refmem_rbank = cap_rbank;

  always_comb begin
    case (length_q)
      2'd0: begin
        pass_final = 9'(126 + LANES);
        sample_final = 9'd190;
      end
      2'd1: begin
        pass_final = 9'(254 + LANES);
        sample_final = 9'd318;
      end
      default: begin
        pass_final = 9'(382 + LANES);
        sample_final = 9'd446;
      end
    endcase
  end

  // read sequence
  // samples above the last captured one would feed only lanes whose lag is above 63, so
  // they are not read
  assign pass_end = reading & (tap_count == pass_final);
  assign final_pass = pass_base == 6'(LAST_BASE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      pass_base <= '0;
      tap_count <= '0;
      cap_ren <= 1'b0;
      cap_raddr <= '0;
      refmem_ren <= 1'b0;
      refmem_raddr <= '0;
    end else if (start) begin
      reading <= 1'b1;
      pass_base <= '0;
      tap_count <= '0;
      cap_ren <= 1'b1;
      cap_raddr <= '0;
      refmem_ren <= 1'b0;
      refmem_raddr <= '0;
    end else if (pass_end) begin
      tap_count <= '0;
      refmem_ren <= 1'b0;
      refmem_raddr <= '0;
      if (final_pass) begin
        reading <= 1'b0;
        cap_ren <= 1'b0;
      end else begin
        pass_base <= pass_base + 6'(LANES);
        cap_raddr <= 9'(pass_base) + 9'(LANES);
        cap_ren <= 1'b1;
      end
    end else if (reading) begin
      tap_count <= tap_count + 9'd1;
      cap_raddr <= cap_raddr + 9'd1;
      cap_ren <= cap_ren & (cap_raddr != sample_final);
      refmem_ren <= refmem_ren | (tap_count == 9'(LANES - 2));
      refmem_raddr <= refmem_raddr + 9'(refmem_ren);
    end
  end

  // pipeline control
  // stage 2 of these flags is the cycle in which the read data arrives, stage 3 the cycle in
  // which the lanes load their operands, stage 4 the cycle in which they multiply and stage 5
  // the cycle in which they accumulate
  logic [4:1] mac_valid;
  logic [4:1] mac_first;
  logic [5:1] mac_end;
  logic [4:1] mac_final;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] live_2;
  logic [LANES-1:0] live_3;
  logic [LANES-1:0] live_4;

  assign live_2 = mac_final[2] ? LAST_LANES : ALL_LANES;
  assign live_3 = mac_final[3] ? LAST_LANES : ALL_LANES;
  assign live_4 = mac_final[4] ? LAST_LANES : ALL_LANES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= '0;
      mac_first <= '0;
      mac_end <= '0;
      mac_final <= '0;
      lane_enable <= '0;
    end else begin
      mac_valid <= {mac_valid[3:1], refmem_ren};
      mac_first <= {mac_first[3:1], refmem_ren & (refmem_raddr == 9'd0)};
      mac_end <= {mac_end[4:1], pass_end};
      mac_final <= {mac_final[3:1], final_pass};
      lane_enable <= ({LANES{mac_valid[2]}} & live_2) | ({LANES{mac_valid[3]}} & live_3) | ({LANES{mac_valid[4]}} & live_4);
    end
  end

  // sample chain and coefficient
  logic [15:0] chain [LANES];
  logic [15:0] coefficient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        chain[l] <= '0;
      end
      coefficient <= '0;
    end else begin
      chain[0] <= cap_rdata;
      for (int l = 1; l < LANES; l++) begin
        chain[l] <= chain[l-1];
      end
      coefficient <= mac_valid[2] ? refmem_rdata : 16'd0;
    end
  end

  // lanes
  logic signed [25:0] sum_i [LANES];
  logic signed [25:0] sum_q [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rtt_corr_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .enable      (lane_enable[l]),
      .first       (mac_first[4]),
      .sample      (chain[LANES-1-l]),
      .coefficient (coefficient),
      .sum_i       (sum_i[l]),
      .sum_q       (sum_q[l])
    );
  end

  // profile writes
  // the sums are read from the accumulators, lane 0 first, in the cycles between the last
  // edge of a pass and the next pass's first product, so the lanes need no holding registers
  logic drain_active;
  logic [LANE_BITS-1:0] drain_lane;
  logic [5:0] write_lag;
  logic signed [25:0] word_i;
  logic signed [25:0] word_q;
  logic signed [25:0] drain_i;
  logic signed [25:0] drain_q;
  logic drain_last;

  always_comb begin
    drain_i = sum_i[0];
    drain_q = sum_q[0];
    for (int l = 1; l < LANES; l++) begin
      if (drain_lane == LANE_BITS'(l)) begin
        drain_i = sum_i[l];
        drain_q = sum_q[l];
      end
    end
  end

  assign drain_last = (drain_lane == LANE_BITS'(LANES - 1)) | (write_lag == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_lane <= '0;
      write_lag <= '0;
      prof_wen <= 1'b0;
      prof_waddr <= '0;
      word_i <= '0;
      word_q <= '0;
    end else begin
      prof_wen <= drain_active;
      if (start) begin
        write_lag <= '0;
      end else if (drain_active) begin
        write_lag <= write_lag + 6'd1;
      end
      if (mac_end[5]) begin
        drain_active <= 1'b1;
        drain_lane <= '0;
      end else if (drain_active) begin
        drain_active <= !drain_last;
        drain_lane <= drain_lane + LANE_BITS'(1);
      end
      if (drain_active) begin
        prof_waddr <= write_lag;
        word_i <= drain_i;
        word_q <= drain_q;
      end
    end
  end

  assign prof_wdata = {{6{word_i[25]}}, word_i, {6{word_q[25]}}, word_q};

  // normalization shift
  logic [24:0] magnitude_or;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_or <= '0;
    end else if (start) begin
      magnitude_or <= '0;
    end else if (prof_wen) begin
      magnitude_or <= magnitude_or | (word_i[24:0] ^ {25{word_i[25]}}) | (word_q[24:0] ^ {25{word_q[25]}});
    end
  end

  always_comb begin
    shift = 4'd0;
    for (int b = 11; b <= 24; b++) begin
      if (magnitude_or[b]) begin
        shift = 4'(b - 10);
      end
    end
  end

  // step state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= prof_wen & (prof_waddr == 6'd63);
      if (start) begin
        active <= 1'b1;
      end else if (prof_wen & (prof_waddr == 6'd63)) begin
        active <= 1'b0;
      end
    end
  end

  assign busy = active | done;

endmodule
