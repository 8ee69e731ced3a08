module rtt_control #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        desc_valid,
  output logic        desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_loaded,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_thr_scale,
  input  logic [7:0]  cfg_nf_start,
  input  logic        bist_pending,
  input  logic        bist_active,
  output logic        engine_drained,
  output logic        busy,
  output logic [7:0]  step_count,
  output logic        cap_start,
  output logic [1:0]  cap_length,
  output logic        cap_discard,
  output logic        cap_bank,
  input  logic        cap_done,
  output logic        corr_start,
  output logic [1:0]  corr_length,
  output logic        corr_cap_bank,
  output logic        corr_prof_bank,
  input  logic        corr_done,
  input  logic [3:0]  corr_shift,
  output logic        fir_start,
  output logic [6:0]  fir_channel,
  output logic        fir_bank,
  output logic [3:0]  fir_shift,
  output logic        fir_interp_allow,
  input  logic        fir_done,
  output logic        mag_start,
  output logic        mag_bank,
  output logic        mag_acc_add,
  output logic [7:0]  mag_nf_start,
  input  logic        mag_done,
  input  logic [31:0] mag_nf,
  input  logic [31:0] mag_peak,
  input  logic [7:0]  mag_peak_index,
  input  logic [31:0] mag_acc_nf,
  input  logic [31:0] mag_acc_peak,
  input  logic [7:0]  mag_acc_peak_index,
  output logic        srch_start,
  output logic        srch_use_acc,
  output logic        srch_bank,
  output logic [7:0]  srch_thr_scale,
  output logic [31:0] srch_nf,
  output logic [31:0] srch_peak,
  output logic [7:0]  srch_peak_index,
  input  logic        srch_done,
  input  logic [11:0] srch_edge,
  input  logic        srch_nopath,
  input  logic        srch_at_start,
  output logic        rq_push,
  output logic [63:0] rq_data,
  input  logic [2:0]  rq_count,
  output logic [1:0]  own_cap_corr,
  output logic [1:0]  own_prof_fir,
  output logic [1:0]  own_mag_search,
  output logic        own_acc_search
);

  if (LANES != 7 && LANES != 8 && LANES != 10) begin : g_lanes_check
    $error("LANES must be 7, 8 or 10");
  end

  // descriptor buffer
  logic       buffer_write_ptr;
  logic       buffer_read_ptr;
  logic [1:0] buffer_count;
  logic       desc_accept;

  assign desc_ready = cfg_loaded & cfg_enable & !bist_pending & !bist_active & (buffer_count != 2'd2);
  assign desc_accept = desc_valid & desc_ready;

  // buffer entries, each behind a gate opened by the accept that writes it
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic       load;
    logic       gclk;
    logic [7:0] tag;
    logic [6:0] channel;
    logic [1:0] length;
    logic       first;
    logic       last;
    logic [7:0] thr_scale;
    logic [7:0] nf_start;

    assign load = desc_accept & (buffer_write_ptr == 1'(entry));

    rtt_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        tag <= '0;
        channel <= '0;
        length <= '0;
        first <= 1'b0;
        last <= 1'b0;
        thr_scale <= '0;
        nf_start <= '0;
      end else begin
        tag <= desc_data[31:24];
        channel <= desc_data[6:0];
        length <= desc_data[9:8];
        first <= desc_data[12];
        last <= desc_data[13];
        thr_scale <= cfg_thr_scale;
        nf_start <= cfg_nf_start;
      end
    end
  end

  // buffer head and legality
  logic [7:0] head_tag;
  logic [6:0] head_channel;
  logic [1:0] head_length;
  logic       head_first;
  logic       head_last;
  logic [7:0] head_thr_scale;
  logic [7:0] head_nf_start;
  logic       head_legal;
  logic       head_reserved;

  assign head_tag = buffer_read_ptr ? g_entry[1].tag : g_entry[0].tag;
  assign head_channel = buffer_read_ptr ? g_entry[1].channel : g_entry[0].channel;
  assign head_length = buffer_read_ptr ? g_entry[1].length : g_entry[0].length;
  assign head_first = buffer_read_ptr ? g_entry[1].first : g_entry[0].first;
  assign head_last = buffer_read_ptr ? g_entry[1].last : g_entry[0].last;
  assign head_thr_scale = buffer_read_ptr ? g_entry[1].thr_scale : g_entry[0].thr_scale;
  assign head_nf_start = buffer_read_ptr ? g_entry[1].nf_start : g_entry[0].nf_start;
  // channel indices 0, 1, 23 to 25, 77 and 78 are reserved
  assign head_reserved = (head_channel <= 7'd1) | ((head_channel >= 7'd23) & (head_channel <= 7'd25)) | (head_channel >= 7'd77);
  assign head_legal = !head_reserved & (head_length != 2'd3);

  // stage handover
  logic stage1_valid;
  logic stage1_finished;
  logic stage2_valid;
  logic stage2_finished;
  logic stage3_valid;
  logic stage3_finished;
  logic stage4_valid;
  logic result_room;
  logic stage1_enter;
  logic stage2_enter;
  logic stage3_enter;
  logic stage4_enter;
  logic stage4_leave;

  // a stage takes the next step in the cycle its own step leaves, so the
  // handover ripples from the result queue back to the descriptor buffer
  assign stage4_leave = rq_push;
  assign result_room = rq_push ? (rq_count < 3'd3) : (rq_count < 3'd4);
  assign stage4_enter = stage3_finished & (!stage4_valid | stage4_leave) & result_room;
  assign stage3_enter = stage2_finished & (!stage3_valid | stage4_enter);
  assign stage2_enter = stage1_finished & (!stage2_valid | stage3_enter);
  assign stage1_enter = (buffer_count != 2'd0) & (!stage1_valid | stage2_enter);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_ptr <= 1'b0;
      buffer_read_ptr <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (desc_accept) begin
        buffer_write_ptr <= !buffer_write_ptr;
      end
      if (stage1_enter) begin
        buffer_read_ptr <= !buffer_read_ptr;
      end
      buffer_count <= buffer_count + {1'b0, desc_accept} - {1'b0, stage1_enter};
    end
  end

  // sum state and bank parity
  logic sum_open;
  logic bank_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_open <= 1'b0;
      bank_parity <= 1'b0;
    end else if (bist_active) begin
      sum_open <= 1'b0;
    end else if (stage1_enter) begin
      if (head_legal) begin
        sum_open <= !head_last;
        bank_parity <= !bank_parity;
      end else if (head_first | head_last) begin
        sum_open <= 1'b0;
      end
    end
  end

  // stage 1 capture
  logic       stage1_done;
  logic       stage1_legal;
  logic       stage1_last;
  logic       stage1_acc_add;
  logic       stage1_bank;
  logic [7:0] stage1_tag;
  logic [6:0] stage1_channel;
  logic [1:0] stage1_length;
  logic [7:0] stage1_thr_scale;
  logic [7:0] stage1_nf_start;
  logic       cap_start_q;
  logic       gclk_stage1;

  assign stage1_finished = stage1_valid & (stage1_done | cap_done);

  rtt_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (stage1_enter),
    .test_enable (scan_en),
    .gclk        (gclk_stage1)
  );

  always_ff @(posedge gclk_stage1 or negedge rst_n) begin
    if (!rst_n) begin
      stage1_legal <= 1'b0;
      stage1_last <= 1'b0;
      stage1_acc_add <= 1'b0;
      stage1_bank <= 1'b0;
      stage1_tag <= '0;
      stage1_channel <= '0;
      stage1_length <= '0;
      stage1_thr_scale <= '0;
      stage1_nf_start <= '0;
    end else begin
      stage1_legal <= head_legal;
      stage1_last <= head_last;
      stage1_acc_add <= !head_first & sum_open;
      stage1_bank <= bank_parity;
      stage1_tag <= head_tag;
      stage1_channel <= head_channel;
      stage1_length <= head_length;
      stage1_thr_scale <= head_thr_scale;
      stage1_nf_start <= head_nf_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_done <= 1'b0;
      cap_start_q <= 1'b0;
    end else begin
      cap_start_q <= stage1_enter & (head_length != 2'd3);
      if (stage1_enter) begin
        stage1_valid <= 1'b1;
        stage1_done <= (head_length == 2'd3);
      end else begin
        if (stage2_enter) begin
          stage1_valid <= 1'b0;
        end
        if (cap_done) begin
          stage1_done <= 1'b1;
        end
      end
    end
  end

  assign cap_start = cap_start_q;
  assign cap_length = stage1_length;
  assign cap_discard = !stage1_legal;
  assign cap_bank = stage1_bank;

  // stage 2 correlator
  logic       stage2_done;
  logic       stage2_legal;
  logic       stage2_last;
  logic       stage2_acc_add;
  logic       stage2_bank;
  logic [7:0] stage2_tag;
  logic [6:0] stage2_channel;
  logic [1:0] stage2_length;
  logic [7:0] stage2_thr_scale;
  logic [7:0] stage2_nf_start;
  logic       corr_start_q;
  logic       gclk_stage2;

  assign stage2_finished = stage2_valid & (stage2_done | corr_done);

  rtt_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage2_enter),
    .test_enable (scan_en),
    .gclk        (gclk_stage2)
  );

  always_ff @(posedge gclk_stage2 or negedge rst_n) begin
    if (!rst_n) begin
      stage2_legal <= 1'b0;
      stage2_last <= 1'b0;
      stage2_acc_add <= 1'b0;
      stage2_bank <= 1'b0;
      stage2_tag <= '0;
      stage2_channel <= '0;
      stage2_length <= '0;
      stage2_thr_scale <= '0;
      stage2_nf_start <= '0;
    end else begin
      stage2_legal <= stage1_legal;
      stage2_last <= stage1_last;
      stage2_acc_add <= stage1_acc_add;
      stage2_bank <= stage1_bank;
      stage2_tag <= stage1_tag;
      stage2_channel <= stage1_channel;
      stage2_length <= stage1_length;
      stage2_thr_scale <= stage1_thr_scale;
      stage2_nf_start <= stage1_nf_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_done <= 1'b0;
      corr_start_q <= 1'b0;
    end else begin
      corr_start_q <= stage2_enter & stage1_legal;
      if (stage2_enter) begin
        stage2_valid <= 1'b1;
        stage2_done <= !stage1_legal;
      end else begin
        if (stage3_enter) begin
          stage2_valid <= 1'b0;
        end
        if (corr_done) begin
          stage2_done <= 1'b1;
        end
      end
    end
  end

  assign corr_start = corr_start_q;
  assign corr_length = stage2_length;
  assign corr_cap_bank = stage2_bank;
  assign corr_prof_bank = stage2_bank;

  // stage 3 fir and magnitude
  logic       stage3_done;
  logic       stage3_fir_done;
  logic       stage3_mag_done;
  logic       stage3_legal;
  logic       stage3_last;
  logic       stage3_acc_add;
  logic       stage3_bank;
  logic [7:0] stage3_tag;
  logic [6:0] stage3_channel;
  logic [3:0] stage3_shift;
  logic [7:0] stage3_thr_scale;
  logic [7:0] stage3_nf_start;
  logic       filter_start_q;
  logic       gclk_stage3;

  assign stage3_finished = stage3_valid & (stage3_done | ((stage3_fir_done | fir_done) & (stage3_mag_done | mag_done)));

  rtt_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage3_enter),
    .test_enable (scan_en),
    .gclk        (gclk_stage3)
  );

  always_ff @(posedge gclk_stage3 or negedge rst_n) begin
    if (!rst_n) begin
      stage3_legal <= 1'b0;
      stage3_last <= 1'b0;
      stage3_acc_add <= 1'b0;
      stage3_bank <= 1'b0;
      stage3_tag <= '0;
      stage3_channel <= '0;
      stage3_shift <= '0;
      stage3_thr_scale <= '0;
      stage3_nf_start <= '0;
    end else begin
      stage3_legal <= stage2_legal;
      stage3_last <= stage2_last;
      stage3_acc_add <= stage2_acc_add;
      stage3_bank <= stage2_bank;
      stage3_tag <= stage2_tag;
      stage3_channel <= stage2_channel;
      stage3_shift <= stage2_legal ? corr_shift : 4'd0;
      stage3_thr_scale <= stage2_thr_scale;
      stage3_nf_start <= stage2_nf_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_done <= 1'b0;
      stage3_fir_done <= 1'b0;
      stage3_mag_done <= 1'b0;
      filter_start_q <= 1'b0;
    end else begin
      filter_start_q <= stage3_enter & stage2_legal;
      if (stage3_enter) begin
        stage3_valid <= 1'b1;
        stage3_done <= !stage2_legal;
        stage3_fir_done <= 1'b0;
        stage3_mag_done <= 1'b0;
      end else begin
        if (stage4_enter) begin
          stage3_valid <= 1'b0;
        end
        if (fir_done) begin
          stage3_fir_done <= 1'b1;
        end
        if (mag_done) begin
          stage3_mag_done <= 1'b1;
        end
      end
    end
  end

  assign fir_start = filter_start_q;
  assign fir_channel = stage3_channel;
  assign fir_bank = stage3_bank;
  assign fir_shift = stage3_shift;
  assign mag_start = filter_start_q;
  assign mag_bank = stage3_bank;
  assign mag_acc_add = stage3_acc_add;
  assign mag_nf_start = stage3_nf_start;

  // stage 4 search
  logic        stage4_legal;
  logic        stage4_use_acc;
  logic        stage4_bank;
  logic [7:0]  stage4_tag;
  logic [3:0]  stage4_shift;
  logic [7:0]  stage4_thr_scale;
  logic [31:0] stage4_nf;
  logic [31:0] stage4_peak;
  logic [7:0]  stage4_peak_index;
  logic        srch_start_q;
  logic        rq_push_q;
  logic        stage3_use_acc;
  logic        gclk_stage4;

  assign stage3_use_acc = stage3_legal & stage3_last;

  // the stage 4 copy also holds the result fields until the push
  rtt_clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (stage4_enter),
    .test_enable (scan_en),
    .gclk        (gclk_stage4)
  );

  always_ff @(posedge gclk_stage4 or negedge rst_n) begin
    if (!rst_n) begin
      stage4_legal <= 1'b0;
      stage4_use_acc <= 1'b0;
      stage4_bank <= 1'b0;
      stage4_tag <= '0;
      stage4_shift <= '0;
      stage4_thr_scale <= '0;
      stage4_nf <= '0;
      stage4_peak <= '0;
      stage4_peak_index <= '0;
    end else begin
      stage4_legal <= stage3_legal;
      stage4_use_acc <= stage3_use_acc;
      stage4_bank <= stage3_bank;
      stage4_tag <= stage3_tag;
      stage4_shift <= stage3_shift;
      stage4_thr_scale <= stage3_thr_scale;
      if (!stage3_legal) begin
        stage4_nf <= '0;
        stage4_peak <= '0;
        stage4_peak_index <= '0;
      end else if (stage3_last) begin
        stage4_nf <= mag_acc_nf;
        stage4_peak <= mag_acc_peak;
        stage4_peak_index <= mag_acc_peak_index;
      end else begin
        stage4_nf <= mag_nf;
        stage4_peak <= mag_peak;
        stage4_peak_index <= mag_peak_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      srch_start_q <= 1'b0;
      rq_push_q <= 1'b0;
    end else begin
      srch_start_q <= stage4_enter & stage3_legal;
      rq_push_q <= (stage4_enter & !stage3_legal) | (stage4_valid & srch_done);
      if (stage4_enter) begin
        stage4_valid <= 1'b1;
      end else if (stage4_leave) begin
        stage4_valid <= 1'b0;
      end
    end
  end

  assign srch_start = srch_start_q;
  assign srch_use_acc = stage4_use_acc;
  assign srch_bank = stage4_bank;
  assign srch_thr_scale = stage4_thr_scale;
  assign srch_nf = stage4_nf;
  assign srch_peak = stage4_peak;
  assign srch_peak_index = stage4_peak_index;

  // result assembly
  logic        result_nopath;
  logic        result_start;
  logic [11:0] result_edge;

  assign result_nopath = stage4_legal & srch_nopath;
  assign result_start = stage4_legal & srch_at_start;
  assign result_edge = stage4_legal ? srch_edge : 12'd0;
  assign rq_push = rq_push_q;
  assign rq_data = {stage4_tag, !stage4_legal, stage4_use_acc, result_nopath, result_start, stage4_shift, result_edge, stage4_peak_index, stage4_peak[31:18], stage4_nf[31:18]};

  // step counter
  logic gclk_count;

  rtt_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (rq_push_q),
    .test_enable (scan_en),
    .gclk        (gclk_count)
  );

  always_ff @(posedge gclk_count or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
    end else begin
      step_count <= step_count + 8'd1;
    end
  end

  // bank ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_cap_corr <= '0;
      own_prof_fir <= '0;
      own_mag_search <= '0;
      own_acc_search <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        own_cap_corr[b] <= (stage2_enter & stage1_legal & (stage1_bank == b[0])) | (own_cap_corr[b] & !corr_done);
        own_prof_fir[b] <= (stage3_enter & stage2_legal & (stage2_bank == b[0])) | (own_prof_fir[b] & !fir_done);
        own_mag_search[b] <= (stage4_enter & stage3_legal & !stage3_last & (stage3_bank == b[0])) | (own_mag_search[b] & !srch_done);
      end
      own_acc_search <= (stage4_enter & stage3_use_acc) | (own_acc_search & !srch_done);
    end
  end

  // a procedure's last step keeps the accumulated memory through its
  // search, and stage 3 holds one step, so a later step meets the lock
  // only once the last step has moved on to stage 4
  assign fir_interp_allow = !own_acc_search;

  assign busy = (buffer_count != 2'd0) | stage1_valid | stage2_valid | stage3_valid | stage4_valid;
  assign engine_drained = !busy;

  // sequencing checks
  logic [3:0] stage_entered;
  logic       reset_seen;
  logic       check_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_entered <= '0;
      reset_seen <= 1'b1;
      check_enable <= 1'b0;
    end else begin
      stage_entered <= stage_entered | {stage4_enter, stage3_enter, stage2_enter, stage1_enter};
      // the state is unknown until a reset has acted, so the checks wait for one
      check_enable <= reset_seen;
    end
  end

  always @(posedge clk) begin
    if (check_enable) begin
      assert (!(rq_push_q && rq_count == 3'd4)) else $error("result pushed into a full queue");
      assert (!(cap_done && !(stage1_valid && !stage1_done))) else $error("capture done without a step");
      assert (!(corr_done && !(stage2_valid && !stage2_done))) else $error("correlator done without a step");
      assert (!(fir_done && !(stage3_valid && !stage3_done && !stage3_fir_done))) else $error("fir done without a step");
      assert (!(mag_done && !(stage3_valid && !stage3_done && !stage3_mag_done))) else $error("magnitude done without a step");
      assert (!(srch_done && !(stage4_valid && stage4_legal && !rq_push_q))) else $error("search done without a step");
      assert (own_cap_corr != 2'b11) else $error("both capture banks owned by the correlator");
      assert (own_prof_fir != 2'b11) else $error("both profile banks owned by the fir");
      assert (own_mag_search != 2'b11) else $error("both magnitude banks owned by the search");
      assert (!(own_acc_search && own_mag_search != 2'b00)) else $error("search owns two memories");
      assert (!(cap_start_q && stage1_legal && own_cap_corr[stage1_bank])) else $error("capture starts on a bank the correlator reads");
      assert (!(corr_start_q && own_prof_fir[stage2_bank])) else $error("correlator starts on a profile bank the fir uses");
      assert (!(filter_start_q && own_mag_search[stage3_bank])) else $error("magnitude starts on a bank the search reads");
      assert (stage_entered[0] || {stage1_legal, stage1_last, stage1_acc_add, stage1_bank, stage1_tag, stage1_channel,
                                   stage1_length, stage1_thr_scale, stage1_nf_start} == '0)
        else $error("stage 1 parameters leave their reset values before a step");
      assert (stage_entered[1] || {stage2_legal, stage2_last, stage2_acc_add, stage2_bank, stage2_tag, stage2_channel,
                                   stage2_length, stage2_thr_scale, stage2_nf_start} == '0)
        else $error("stage 2 parameters leave their reset values before a step");
      assert (stage_entered[2] || {stage3_legal, stage3_last, stage3_acc_add, stage3_bank, stage3_tag, stage3_channel,
                                   stage3_shift, stage3_thr_scale, stage3_nf_start} == '0)
        else $error("stage 3 parameters leave their reset values before a step");
      assert (stage_entered[3] || {stage4_legal, stage4_use_acc, stage4_bank, stage4_tag, stage4_shift, stage4_thr_scale,
                                   stage4_nf, stage4_peak, stage4_peak_index} == '0)
        else $error("stage 4 parameters leave their reset values before a step");
    end
  end

endmodule
