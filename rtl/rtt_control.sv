module rtt_control #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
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

  // descriptor queue
  logic [7:0] queue_tag [2];
  logic [6:0] queue_channel [2];
  logic [1:0] queue_length [2];
  logic       queue_first [2];
  logic       queue_last [2];
  logic [7:0] queue_thr_scale [2];
  logic [7:0] queue_nf_start [2];
  logic       queue_write_ptr;
  logic       queue_read_ptr;
  logic [1:0] queue_count;
  logic       desc_accept;

  assign desc_ready = cfg_loaded & cfg_enable & !bist_pending & !bist_active & (queue_count != 2'd2);
  assign desc_accept = desc_valid & desc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        queue_tag[i] <= '0;
        queue_channel[i] <= '0;
        queue_length[i] <= '0;
        queue_first[i] <= 1'b0;
        queue_last[i] <= 1'b0;
        queue_thr_scale[i] <= '0;
        queue_nf_start[i] <= '0;
      end
    end else if (desc_accept) begin
      queue_tag[queue_write_ptr] <= desc_data[31:24];
      queue_channel[queue_write_ptr] <= desc_data[6:0];
      queue_length[queue_write_ptr] <= desc_data[9:8];
      queue_first[queue_write_ptr] <= desc_data[12];
      queue_last[queue_write_ptr] <= desc_data[13];
      queue_thr_scale[queue_write_ptr] <= cfg_thr_scale;
      queue_nf_start[queue_write_ptr] <= cfg_nf_start;
    end
  end

  // queue head and legality
  logic [7:0] head_tag;
  logic [6:0] head_channel;
  logic [1:0] head_length;
  logic       head_first;
  logic       head_last;
  logic       head_legal;

  assign head_tag = queue_tag[queue_read_ptr];
  assign head_channel = queue_channel[queue_read_ptr];
  assign head_length = queue_length[queue_read_ptr];
  assign head_first = queue_first[queue_read_ptr];
  assign head_last = queue_last[queue_read_ptr];
  assign head_legal = (head_channel <= 7'd78) & (head_length != 2'd3);

  // stage handover
  logic s1_valid;
  logic s1_finished;
  logic s2_valid;
  logic s2_finished;
  logic s3_valid;
  logic s3_finished;
  logic s4_valid;
  logic queue_room;
  logic enter1;
  logic enter2;
  logic enter3;
  logic enter4;
  logic leave4;

  // a stage takes the next step in the cycle its own step leaves, so the
  // handover ripples from the result queue back to the descriptor queue
  assign leave4 = rq_push;
  assign queue_room = rq_push ? (rq_count < 3'd3) : (rq_count < 3'd4);
  assign enter4 = s3_finished & (!s4_valid | leave4) & queue_room;
  assign enter3 = s2_finished & (!s3_valid | enter4);
  assign enter2 = s1_finished & (!s2_valid | enter3);
  assign enter1 = (queue_count != 2'd0) & (!s1_valid | enter2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= 1'b0;
      queue_read_ptr <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (desc_accept) begin
        queue_write_ptr <= !queue_write_ptr;
      end
      if (enter1) begin
        queue_read_ptr <= !queue_read_ptr;
      end
      queue_count <= queue_count + {1'b0, desc_accept} - {1'b0, enter1};
    end
  end

  // sum state and bank parity
  logic sum_open;
  logic bank_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_open <= 1'b0;
      bank_parity <= 1'b0;
    end else if (enter1) begin
      if (head_legal) begin
        sum_open <= !head_last;
        bank_parity <= !bank_parity;
      end else if (head_first | head_last) begin
        sum_open <= 1'b0;
      end
    end
  end

  // stage 1 capture
  logic       s1_done;
  logic       s1_legal;
  logic       s1_last;
  logic       s1_acc_add;
  logic       s1_bank;
  logic [7:0] s1_tag;
  logic [6:0] s1_channel;
  logic [1:0] s1_length;
  logic [7:0] s1_thr_scale;
  logic [7:0] s1_nf_start;
  logic       cap_start_q;

  assign s1_finished = s1_valid & (s1_done | cap_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_done <= 1'b0;
      s1_legal <= 1'b0;
      s1_last <= 1'b0;
      s1_acc_add <= 1'b0;
      s1_bank <= 1'b0;
      s1_tag <= '0;
      s1_channel <= '0;
      s1_length <= '0;
      s1_thr_scale <= '0;
      s1_nf_start <= '0;
      cap_start_q <= 1'b0;
    end else begin
      cap_start_q <= enter1 & (head_length != 2'd3);
      if (enter1) begin
        s1_valid <= 1'b1;
        s1_done <= head_length == 2'd3;
        s1_legal <= head_legal;
        s1_last <= head_last;
        s1_acc_add <= !head_first & sum_open;
        s1_bank <= bank_parity;
        s1_tag <= head_tag;
        s1_channel <= head_channel;
        s1_length <= head_length;
        s1_thr_scale <= queue_thr_scale[queue_read_ptr];
        s1_nf_start <= queue_nf_start[queue_read_ptr];
      end else begin
        if (enter2) begin
          s1_valid <= 1'b0;
        end
        if (cap_done) begin
          s1_done <= 1'b1;
        end
      end
    end
  end

  assign cap_start = cap_start_q;
  assign cap_length = s1_length;
  assign cap_discard = !s1_legal;
  assign cap_bank = s1_bank;

  // stage 2 correlator
  logic       s2_done;
  logic       s2_legal;
  logic       s2_last;
  logic       s2_acc_add;
  logic       s2_bank;
  logic [7:0] s2_tag;
  logic [6:0] s2_channel;
  logic [1:0] s2_length;
  logic [7:0] s2_thr_scale;
  logic [7:0] s2_nf_start;
  logic       corr_start_q;

  assign s2_finished = s2_valid & (s2_done | corr_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_done <= 1'b0;
      s2_legal <= 1'b0;
      s2_last <= 1'b0;
      s2_acc_add <= 1'b0;
      s2_bank <= 1'b0;
      s2_tag <= '0;
      s2_channel <= '0;
      s2_length <= '0;
      s2_thr_scale <= '0;
      s2_nf_start <= '0;
      corr_start_q <= 1'b0;
    end else begin
      corr_start_q <= enter2 & s1_legal;
      if (enter2) begin
        s2_valid <= 1'b1;
        s2_done <= !s1_legal;
        s2_legal <= s1_legal;
        s2_last <= s1_last;
        s2_acc_add <= s1_acc_add;
        s2_bank <= s1_bank;
        s2_tag <= s1_tag;
        s2_channel <= s1_channel;
        s2_length <= s1_length;
        s2_thr_scale <= s1_thr_scale;
        s2_nf_start <= s1_nf_start;
      end else begin
        if (enter3) begin
          s2_valid <= 1'b0;
        end
        if (corr_done) begin
          s2_done <= 1'b1;
        end
      end
    end
  end

  assign corr_start = corr_start_q;
  assign corr_length = s2_length;
  assign corr_cap_bank = s2_bank;
  assign corr_prof_bank = s2_bank;

  // stage 3 fir and magnitude
  logic       s3_done;
  logic       s3_fir_done;
  logic       s3_mag_done;
  logic       s3_legal;
  logic       s3_last;
  logic       s3_acc_add;
  logic       s3_bank;
  logic [7:0] s3_tag;
  logic [6:0] s3_channel;
  logic [3:0] s3_shift;
  logic [7:0] s3_thr_scale;
  logic [7:0] s3_nf_start;
  logic       stage3_start_q;

  assign s3_finished = s3_valid & (s3_done | ((s3_fir_done | fir_done) & (s3_mag_done | mag_done)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_done <= 1'b0;
      s3_fir_done <= 1'b0;
      s3_mag_done <= 1'b0;
      s3_legal <= 1'b0;
      s3_last <= 1'b0;
      s3_acc_add <= 1'b0;
      s3_bank <= 1'b0;
      s3_tag <= '0;
      s3_channel <= '0;
      s3_shift <= '0;
      s3_thr_scale <= '0;
      s3_nf_start <= '0;
      stage3_start_q <= 1'b0;
    end else begin
      stage3_start_q <= enter3 & s2_legal;
      if (enter3) begin
        s3_valid <= 1'b1;
        s3_done <= !s2_legal;
        s3_fir_done <= 1'b0;
        s3_mag_done <= 1'b0;
        s3_legal <= s2_legal;
        s3_last <= s2_last;
        s3_acc_add <= s2_acc_add;
        s3_bank <= s2_bank;
        s3_tag <= s2_tag;
        s3_channel <= s2_channel;
        s3_shift <= s2_legal ? corr_shift : 4'd0;
        s3_thr_scale <= s2_thr_scale;
        s3_nf_start <= s2_nf_start;
      end else begin
        if (enter4) begin
          s3_valid <= 1'b0;
        end
        if (fir_done) begin
          s3_fir_done <= 1'b1;
        end
        if (mag_done) begin
          s3_mag_done <= 1'b1;
        end
      end
    end
  end

  assign fir_start = stage3_start_q;
  assign fir_channel = s3_channel;
  assign fir_bank = s3_bank;
  assign fir_shift = s3_shift;
  assign mag_start = stage3_start_q;
  assign mag_bank = s3_bank;
  assign mag_acc_add = s3_acc_add;
  assign mag_nf_start = s3_nf_start;

  // stage 4 search
  logic        s4_legal;
  logic        s4_use_acc;
  logic        s4_bank;
  logic [7:0]  s4_tag;
  logic [3:0]  s4_shift;
  logic [7:0]  s4_thr_scale;
  logic [31:0] s4_nf;
  logic [31:0] s4_peak;
  logic [7:0]  s4_peak_index;
  logic        srch_start_q;
  logic        rq_push_q;
  logic        s3_use_acc;

  assign s3_use_acc = s3_legal & s3_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_legal <= 1'b0;
      s4_use_acc <= 1'b0;
      s4_bank <= 1'b0;
      s4_tag <= '0;
      s4_shift <= '0;
      s4_thr_scale <= '0;
      s4_nf <= '0;
      s4_peak <= '0;
      s4_peak_index <= '0;
      srch_start_q <= 1'b0;
      rq_push_q <= 1'b0;
    end else begin
      srch_start_q <= enter4 & s3_legal;
      rq_push_q <= (enter4 & !s3_legal) | (s4_valid & srch_done);
      if (enter4) begin
        s4_valid <= 1'b1;
        s4_legal <= s3_legal;
        s4_use_acc <= s3_use_acc;
        s4_bank <= s3_bank;
        s4_tag <= s3_tag;
        s4_shift <= s3_shift;
        s4_thr_scale <= s3_thr_scale;
        if (!s3_legal) begin
          s4_nf <= '0;
          s4_peak <= '0;
          s4_peak_index <= '0;
        end else if (s3_last) begin
          s4_nf <= mag_acc_nf;
          s4_peak <= mag_acc_peak;
          s4_peak_index <= mag_acc_peak_index;
        end else begin
          s4_nf <= mag_nf;
          s4_peak <= mag_peak;
          s4_peak_index <= mag_peak_index;
        end
      end else if (leave4) begin
        s4_valid <= 1'b0;
      end
    end
  end

  assign srch_start = srch_start_q;
  assign srch_use_acc = s4_use_acc;
  assign srch_bank = s4_bank;
  assign srch_thr_scale = s4_thr_scale;
  assign srch_nf = s4_nf;
  assign srch_peak = s4_peak;
  assign srch_peak_index = s4_peak_index;

  // result assembly
  logic        result_nopath;
  logic        result_start;
  logic [11:0] result_edge;

  assign result_nopath = s4_legal & srch_nopath;
  assign result_start = s4_legal & srch_at_start;
  assign result_edge = s4_legal ? srch_edge : 12'd0;
  assign rq_push = rq_push_q;
  assign rq_data = {s4_tag, !s4_legal, s4_use_acc, result_nopath, result_start, s4_shift, result_edge, s4_peak_index, s4_peak[31:18], s4_nf[31:18]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
    end else if (rq_push_q) begin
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
        own_cap_corr[b] <= (enter2 & s1_legal & (s1_bank == b[0])) | (own_cap_corr[b] & !corr_done);
        own_prof_fir[b] <= (enter3 & s2_legal & (s2_bank == b[0])) | (own_prof_fir[b] & !fir_done);
        own_mag_search[b] <= (enter4 & s3_legal & !s3_last & (s3_bank == b[0])) | (own_mag_search[b] & !srch_done);
      end
      own_acc_search <= (enter4 & s3_use_acc) | (own_acc_search & !srch_done);
    end
  end

  // a procedure's last step keeps the accumulated memory through its
  // search, and stage 3 holds one step, so a later step meets the lock
  // only once the last step has moved on to stage 4
  assign fir_interp_allow = !own_acc_search;

  assign busy = (queue_count != 2'd0) | s1_valid | s2_valid | s3_valid | s4_valid;
  assign engine_drained = !busy;

  // sequencing checks
  logic check_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_enable <= 1'b0;
    end else begin
      check_enable <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (check_enable) begin
      assert (!(rq_push_q && rq_count == 3'd4)) else $error("result pushed into a full queue");
      assert (!(cap_done && !(s1_valid && !s1_done))) else $error("capture done without a step");
      assert (!(corr_done && !(s2_valid && !s2_done))) else $error("correlator done without a step");
      assert (!(fir_done && !(s3_valid && !s3_done && !s3_fir_done))) else $error("fir done without a step");
      assert (!(mag_done && !(s3_valid && !s3_done && !s3_mag_done))) else $error("magnitude done without a step");
      assert (!(srch_done && !(s4_valid && s4_legal && !rq_push_q))) else $error("search done without a step");
      assert (own_cap_corr != 2'b11) else $error("both capture banks owned by the correlator");
      assert (own_prof_fir != 2'b11) else $error("both profile banks owned by the fir");
      assert (own_mag_search != 2'b11) else $error("both magnitude banks owned by the search");
      assert (!(own_acc_search && own_mag_search != 2'b00)) else $error("search owns two memories");
      assert (!(cap_start_q && s1_legal && own_cap_corr[s1_bank])) else $error("capture starts on a bank the correlator reads");
      assert (!(corr_start_q && own_prof_fir[s2_bank])) else $error("correlator starts on a profile bank the fir uses");
      assert (!(stage3_start_q && own_mag_search[s3_bank])) else $error("magnitude starts on a bank the search reads");
    end
  end

endmodule
