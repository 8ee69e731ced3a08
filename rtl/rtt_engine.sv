module rtt_engine #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [15:0] smp_data,
  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [31:0] ref_data,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [31:0] desc_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata
);

  // resets
  logic core_port_rst_n;
  logic core_mem_en;
  logic core_rst_n;
  logic reg_rst_n;

  rtt_core_reset u_core_reset (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .test_mode  (test_mode),
    .port_rst_n (core_port_rst_n),
    .mem_en     (core_mem_en),
    .rst_n      (core_rst_n)
  );

  rtt_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // configuration and status crossing
  logic        cfg_req;
  logic        cfg_ack;
  logic [16:0] cfg_hold;
  logic [11:0] status_hold;
  logic        cal_req;
  logic        cal_write;
  logic [8:0]  cal_addr;
  logic [63:0] cal_wdata;
  logic        cal_ack;
  logic        cal_refused;
  logic [63:0] cal_rdata_hold;

  // memory bist crossing
  logic         tap_bist_req;
  logic         bist_done;
  logic [172:0] bist_status;

  // core configuration
  logic       cfg_loaded;
  logic       cfg_enable;
  logic [7:0] cfg_thr_scale;
  logic [7:0] cfg_nf_start;
  logic       cal_pending;
  logic       cc_cal_ren;
  logic       cc_cal_wen;
  logic [8:0] cc_cal_addr;
  logic [63:0] cc_cal_wdata;
  logic [63:0] cal_rdata;

  // step control
  logic       ctrl_busy;
  logic [7:0] step_count;
  logic       engine_drained;
  logic       bist_pending;
  logic       bist_active;
  logic       desc_ready_int;

  // stage 1
  logic       cap_start;
  logic [1:0] cap_length;
  logic       cap_discard;
  logic       cap_bank;
  logic       cap_done;
  logic       cap_busy;
  logic       smp_ready_int;
  logic       ref_ready_int;

  // stage 2
  logic       corr_start;
  logic [1:0] corr_length;
  logic       corr_cap_bank;
  logic       corr_prof_bank;
  logic       corr_done;
  logic       corr_busy;
  logic [3:0] corr_shift;

  // stage 3
  logic        fir_start;
  logic [6:0]  fir_channel;
  logic        fir_bank;
  logic [3:0]  fir_shift;
  logic        fir_interp_allow;
  logic        fir_done;
  logic        fir_busy;
  logic        z_valid;
  logic [7:0]  z_index;
  logic [15:0] z_i;
  logic [15:0] z_q;
  logic        mag_start;
  logic        mag_bank;
  logic        mag_acc_add;
  logic [7:0]  mag_nf_start;
  logic        mag_done;
  logic        mag_busy;
  logic [31:0] mag_nf;
  logic [31:0] mag_peak;
  logic [7:0]  mag_peak_index;
  logic [31:0] mag_acc_nf;
  logic [31:0] mag_acc_peak;
  logic [7:0]  mag_acc_peak_index;

  // stage 4
  logic        srch_start;
  logic        srch_use_acc;
  logic        srch_bank;
  logic [7:0]  srch_thr_scale;
  logic [31:0] srch_nf;
  logic [31:0] srch_peak;
  logic [7:0]  srch_peak_index;
  logic        srch_done;
  logic        srch_busy;
  logic [11:0] srch_edge;
  logic        srch_nopath;
  logic        srch_at_start;

  // result queue
  logic        rq_push;
  logic [63:0] rq_data;
  logic [2:0]  rq_count;
  logic        res_valid_int;

  // bank ownership
  logic [1:0] own_cap_corr;
  logic [1:0] own_prof_fir;
  logic [1:0] own_mag_search;
  logic       own_acc_search;

  // memory requests
  logic        cap_wen;
  logic [8:0]  cap_waddr;
  logic [15:0] cap_wdata;
  logic        cap_wbank;
  logic        cap_ren;
  logic [8:0]  cap_raddr;
  logic        cap_rbank;
  logic [15:0] cap_rdata;
  logic        refmem_wen;
  logic [8:0]  refmem_waddr;
  logic [15:0] refmem_wdata;
  logic        refmem_wbank;
  logic        refmem_ren;
  logic [8:0]  refmem_raddr;
  logic        refmem_rbank;
  logic [15:0] refmem_rdata;
  logic        prof_wen;
  logic [5:0]  prof_waddr;
  logic [63:0] prof_wdata;
  logic        prof_wbank;
  logic        fir_prof_ren;
  logic        fir_prof_wen;
  logic [5:0]  fir_prof_addr;
  logic [63:0] fir_prof_wdata;
  logic        fir_prof_bank;
  logic [63:0] fir_prof_rdata;
  logic        fir_cal_ren;
  logic [8:0]  fir_cal_raddr;
  logic        magmem_wen;
  logic [7:0]  magmem_waddr;
  logic [31:0] magmem_wdata;
  logic        magmem_wbank;
  logic        acc_wen;
  logic [7:0]  acc_waddr;
  logic [31:0] acc_wdata;
  logic        acc_ren;
  logic [7:0]  acc_raddr;
  logic [31:0] acc_rdata;
  logic        srch_ren;
  logic [7:0]  srch_raddr;
  logic [31:0] srch_rdata;

  // memory bist requests
  logic        mbist_en;
  logic        mbist_port_b;
  logic        mbist_ren;
  logic        mbist_wen;
  logic [8:0]  mbist_addr;
  logic        mbist_background;
  logic        mbist_misr_clear;
  logic [159:0] mbist_signatures;
  logic [9:0]  mbist_fail;

  // clock gates
  logic root_en;
  logic capture_en;
  logic corr_en;
  logic fir_en;
  logic mag_en;
  logic search_en;
  logic queue_en;
  logic gclk_root;
  logic gclk_capture;
  logic gclk_corr;
  logic gclk_fir;
  logic gclk_mag;
  logic gclk_search;
  logic gclk_queue;

  assign root_en = cfg_enable | ctrl_busy | res_valid_int | bist_pending | bist_active | cal_pending;
  assign capture_en = cap_start | cap_busy;
  assign corr_en = corr_start | corr_busy;
  assign fir_en = fir_start | fir_busy;
  assign mag_en = mag_start | mag_busy | z_valid;
  assign search_en = srch_start | srch_busy;
  assign queue_en = rq_push | res_valid_int;

  rtt_clock_gate u_gate_root (
    .clk         (clk_core),
    .enable      (root_en),
    .test_enable (scan_en),
    .gclk        (gclk_root)
  );

  rtt_clock_gate u_gate_capture (
    .clk         (gclk_root),
    .enable      (capture_en),
    .test_enable (scan_en),
    .gclk        (gclk_capture)
  );

  rtt_clock_gate u_gate_corr (
    .clk         (gclk_root),
    .enable      (corr_en),
    .test_enable (scan_en),
    .gclk        (gclk_corr)
  );

  rtt_clock_gate u_gate_fir (
    .clk         (gclk_root),
    .enable      (fir_en),
    .test_enable (scan_en),
    .gclk        (gclk_fir)
  );

  rtt_clock_gate u_gate_mag (
    .clk         (gclk_root),
    .enable      (mag_en),
    .test_enable (scan_en),
    .gclk        (gclk_mag)
  );

  rtt_clock_gate u_gate_search (
    .clk         (gclk_root),
    .enable      (search_en),
    .test_enable (scan_en),
    .gclk        (gclk_search)
  );

  rtt_clock_gate u_gate_queue (
    .clk         (gclk_root),
    .enable      (queue_en),
    .test_enable (scan_en),
    .gclk        (gclk_queue)
  );

  // register port
  rtt_regs u_regs (
    .clk            (clk_reg),
    .rst_n          (reg_rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .core_alive     (core_port_rst_n),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_hold       (cfg_hold),
    .status_hold    (status_hold),
    .cal_req        (cal_req),
    .cal_write      (cal_write),
    .cal_addr       (cal_addr),
    .cal_wdata      (cal_wdata),
    .cal_ack        (cal_ack),
    .cal_refused    (cal_refused),
    .cal_rdata_hold (cal_rdata_hold)
  );

  rtt_core_config u_core_config (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .reg_alive      (reg_rst_n),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_hold       (cfg_hold),
    .status_hold    (status_hold),
    .cal_req        (cal_req),
    .cal_write      (cal_write),
    .cal_addr       (cal_addr),
    .cal_wdata      (cal_wdata),
    .cal_ack        (cal_ack),
    .cal_refused    (cal_refused),
    .cal_rdata_hold (cal_rdata_hold),
    .cfg_loaded     (cfg_loaded),
    .cfg_enable     (cfg_enable),
    .cfg_thr_scale  (cfg_thr_scale),
    .cfg_nf_start   (cfg_nf_start),
    .steps_busy     (ctrl_busy),
    .step_count     (step_count),
    .bist_pending   (bist_pending),
    .bist_active    (bist_active),
    .bist_wen       (mbist_wen),
    .fir_busy       (fir_busy),
    .fir_start      (fir_start),
    .cal_pending    (cal_pending),
    .cal_ren        (cc_cal_ren),
    .cal_wen        (cc_cal_wen),
    .cal_mem_addr   (cc_cal_addr),
    .cal_mem_wdata  (cc_cal_wdata),
    .cal_mem_rdata  (cal_rdata)
  );

  // step control
  rtt_control #(
    .LANES (LANES)
  ) u_control (
    .clk                (gclk_root),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready_int),
    .desc_data          (desc_data),
    .cfg_loaded         (cfg_loaded),
    .cfg_enable         (cfg_enable),
    .cfg_thr_scale      (cfg_thr_scale),
    .cfg_nf_start       (cfg_nf_start),
    .bist_pending       (bist_pending),
    .bist_active        (bist_active),
    .engine_drained     (engine_drained),
    .busy               (ctrl_busy),
    .step_count         (step_count),
    .cap_start          (cap_start),
    .cap_length         (cap_length),
    .cap_discard        (cap_discard),
    .cap_bank           (cap_bank),
    .cap_done           (cap_done),
    .corr_start         (corr_start),
    .corr_length        (corr_length),
    .corr_cap_bank      (corr_cap_bank),
    .corr_prof_bank     (corr_prof_bank),
    .corr_done          (corr_done),
    .corr_shift         (corr_shift),
    .fir_start          (fir_start),
    .fir_channel        (fir_channel),
    .fir_bank           (fir_bank),
    .fir_shift          (fir_shift),
    .fir_interp_allow   (fir_interp_allow),
    .fir_done           (fir_done),
    .mag_start          (mag_start),
    .mag_bank           (mag_bank),
    .mag_acc_add        (mag_acc_add),
    .mag_nf_start       (mag_nf_start),
    .mag_done           (mag_done),
    .mag_nf             (mag_nf),
    .mag_peak           (mag_peak),
    .mag_peak_index     (mag_peak_index),
    .mag_acc_nf         (mag_acc_nf),
    .mag_acc_peak       (mag_acc_peak),
    .mag_acc_peak_index (mag_acc_peak_index),
    .srch_start         (srch_start),
    .srch_use_acc       (srch_use_acc),
    .srch_bank          (srch_bank),
    .srch_thr_scale     (srch_thr_scale),
    .srch_nf            (srch_nf),
    .srch_peak          (srch_peak),
    .srch_peak_index    (srch_peak_index),
    .srch_done          (srch_done),
    .srch_edge          (srch_edge),
    .srch_nopath        (srch_nopath),
    .srch_at_start      (srch_at_start),
    .rq_push            (rq_push),
    .rq_data            (rq_data),
    .rq_count           (rq_count),
    .own_cap_corr       (own_cap_corr),
    .own_prof_fir       (own_prof_fir),
    .own_mag_search     (own_mag_search),
    .own_acc_search     (own_acc_search)
  );

  // stage 1
  rtt_capture u_capture (
    .clk          (gclk_capture),
    .rst_n        (core_rst_n),
    .start        (cap_start),
    .length       (cap_length),
    .discard      (cap_discard),
    .bank         (cap_bank),
    .done         (cap_done),
    .busy         (cap_busy),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready_int),
    .smp_data     (smp_data),
    .ref_valid    (ref_valid),
    .ref_ready    (ref_ready_int),
    .ref_data     (ref_data),
    .cap_wen      (cap_wen),
    .cap_waddr    (cap_waddr),
    .cap_wdata    (cap_wdata),
    .cap_wbank    (cap_wbank),
    .refmem_wen   (refmem_wen),
    .refmem_waddr (refmem_waddr),
    .refmem_wdata (refmem_wdata),
    .refmem_wbank (refmem_wbank)
  );

  // stage 2
  rtt_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk          (gclk_corr),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (corr_start),
    .length       (corr_length),
    .cap_bank     (corr_cap_bank),
    .prof_bank    (corr_prof_bank),
    .done         (corr_done),
    .busy         (corr_busy),
    .shift        (corr_shift),
    .cap_ren      (cap_ren),
    .cap_raddr    (cap_raddr),
    .cap_rbank    (cap_rbank),
    .cap_rdata    (cap_rdata),
    .refmem_ren   (refmem_ren),
    .refmem_raddr (refmem_raddr),
    .refmem_rbank (refmem_rbank),
    .refmem_rdata (refmem_rdata),
    .prof_wen     (prof_wen),
    .prof_waddr   (prof_waddr),
    .prof_wdata   (prof_wdata),
    .prof_wbank   (prof_wbank)
  );

  // stage 3
  rtt_fir u_fir (
    .clk          (gclk_fir),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (fir_start),
    .channel      (fir_channel),
    .bank         (fir_bank),
    .shift        (fir_shift),
    .interp_allow (fir_interp_allow),
    .done         (fir_done),
    .busy         (fir_busy),
    .prof_ren     (fir_prof_ren),
    .prof_wen     (fir_prof_wen),
    .prof_addr    (fir_prof_addr),
    .prof_wdata   (fir_prof_wdata),
    .prof_bank    (fir_prof_bank),
    .prof_rdata   (fir_prof_rdata),
    .cal_ren      (fir_cal_ren),
    .cal_raddr    (fir_cal_raddr),
    .cal_rdata    (cal_rdata),
    .z_valid      (z_valid),
    .z_index      (z_index),
    .z_i          (z_i),
    .z_q          (z_q)
  );

  rtt_magnitude u_magnitude (
    .clk            (gclk_mag),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (mag_start),
    .bank           (mag_bank),
    .acc_add        (mag_acc_add),
    .nf_start       (mag_nf_start),
    .done           (mag_done),
    .busy           (mag_busy),
    .z_valid        (z_valid),
    .z_index        (z_index),
    .z_i            (z_i),
    .z_q            (z_q),
    .mag_wen        (magmem_wen),
    .mag_waddr      (magmem_waddr),
    .mag_wdata      (magmem_wdata),
    .mag_wbank      (magmem_wbank),
    .acc_wen        (acc_wen),
    .acc_waddr      (acc_waddr),
    .acc_wdata      (acc_wdata),
    .acc_ren        (acc_ren),
    .acc_raddr      (acc_raddr),
    .acc_rdata      (acc_rdata),
    .nf             (mag_nf),
    .peak           (mag_peak),
    .peak_index     (mag_peak_index),
    .acc_nf         (mag_acc_nf),
    .acc_peak       (mag_acc_peak),
    .acc_peak_index (mag_acc_peak_index)
  );

  // stage 4
  rtt_search u_search (
    .clk        (gclk_search),
    .rst_n      (core_rst_n),
    .start      (srch_start),
    .thr_scale  (srch_thr_scale),
    .nf         (srch_nf),
    .peak       (srch_peak),
    .peak_index (srch_peak_index),
    .done       (srch_done),
    .busy       (srch_busy),
    .edge_pos   (srch_edge),
    .nopath     (srch_nopath),
    .at_start   (srch_at_start),
    .mem_ren    (srch_ren),
    .mem_raddr  (srch_raddr),
    .mem_rdata  (srch_rdata)
  );

  rtt_result_queue u_result_queue (
    .clk       (gclk_queue),
    .rst_n     (core_rst_n),
    .push      (rq_push),
    .push_data (rq_data),
    .count     (rq_count),
    .res_valid (res_valid_int),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  // memories
  rtt_memories u_memories (
    .clk               (gclk_root),
    .rst_n             (core_rst_n),
    .mem_en            (core_mem_en),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .own_cap_corr      (own_cap_corr),
    .own_prof_fir      (own_prof_fir),
    .own_mag_search    (own_mag_search),
    .own_acc_search    (own_acc_search),
    .cap_wen           (cap_wen),
    .cap_waddr         (cap_waddr),
    .cap_wdata         (cap_wdata),
    .cap_wbank         (cap_wbank),
    .cap_ren           (cap_ren),
    .cap_raddr         (cap_raddr),
    .cap_rbank         (cap_rbank),
    .cap_rdata         (cap_rdata),
    .refmem_wen        (refmem_wen),
    .refmem_waddr      (refmem_waddr),
    .refmem_wdata      (refmem_wdata),
    .refmem_wbank      (refmem_wbank),
    .refmem_ren        (refmem_ren),
    .refmem_raddr      (refmem_raddr),
    .refmem_rbank      (refmem_rbank),
    .refmem_rdata      (refmem_rdata),
    .prof_wen          (prof_wen),
    .prof_waddr        (prof_waddr),
    .prof_wdata        (prof_wdata),
    .prof_wbank        (prof_wbank),
    .fir_prof_ren      (fir_prof_ren),
    .fir_prof_wen      (fir_prof_wen),
    .fir_prof_addr     (fir_prof_addr),
    .fir_prof_wdata    (fir_prof_wdata),
    .fir_prof_bank     (fir_prof_bank),
    .fir_prof_rdata    (fir_prof_rdata),
    .fir_busy          (fir_busy),
    .fir_cal_ren       (fir_cal_ren),
    .fir_cal_raddr     (fir_cal_raddr),
    .cc_cal_ren        (cc_cal_ren),
    .cc_cal_wen        (cc_cal_wen),
    .cc_cal_addr       (cc_cal_addr),
    .cc_cal_wdata      (cc_cal_wdata),
    .cal_rdata         (cal_rdata),
    .magmem_wen        (magmem_wen),
    .magmem_waddr      (magmem_waddr),
    .magmem_wdata      (magmem_wdata),
    .magmem_wbank      (magmem_wbank),
    .acc_wen           (acc_wen),
    .acc_waddr         (acc_waddr),
    .acc_wdata         (acc_wdata),
    .acc_ren           (acc_ren),
    .acc_raddr         (acc_raddr),
    .acc_rdata         (acc_rdata),
    .srch_bank         (srch_bank),
    .srch_use_acc      (srch_use_acc),
    .srch_ren          (srch_ren),
    .srch_raddr        (srch_raddr),
    .srch_rdata        (srch_rdata),
    .bist_en           (mbist_en),
    .bist_port_b       (mbist_port_b),
    .bist_ren          (mbist_ren),
    .bist_wen          (mbist_wen),
    .bist_addr         (mbist_addr),
    .bist_background   (mbist_background),
    .bist_misr_clear   (mbist_misr_clear),
    .bist_signatures   (mbist_signatures),
    .bist_fail         (mbist_fail)
  );

  // test logic
  rtt_mbist u_mbist (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .tap_bist_req    (tap_bist_req),
    .bist_pending    (bist_pending),
    .engine_drained  (engine_drained),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .bist_status     (bist_status),
    .mem_bist_en     (mbist_en),
    .mem_port_b      (mbist_port_b),
    .mem_ren         (mbist_ren),
    .mem_wen         (mbist_wen),
    .mem_addr        (mbist_addr),
    .mem_background  (mbist_background),
    .mem_misr_clear  (mbist_misr_clear),
    .mem_signatures  (mbist_signatures),
    .mem_fail        (mbist_fail)
  );

  rtt_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .scan_en      (scan_en),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_req     (tap_bist_req),
    .bist_done    (bist_done),
    .bist_status  (bist_status)
  );

  // port outputs fall at once in a core reset
  assign smp_ready = smp_ready_int & core_port_rst_n;
  assign ref_ready = ref_ready_int & core_port_rst_n;
  assign desc_ready = desc_ready_int & core_port_rst_n;
  assign res_valid = res_valid_int & core_port_rst_n;

  // chains are stitched after synthesis
  assign scan_out = 8'h00;

  // unit clock checks
  logic reset_seen;
  logic check_enable;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
      check_enable <= 1'b0;
    end else begin
      // the state is unknown until a reset has acted, so the checks wait for one
      check_enable <= reset_seen;
    end
  end

  always @(posedge clk_core) begin
    if (check_enable) begin
      assert (!corr_en || own_cap_corr != 2'b00) else $error("correlator clock enabled without a capture bank");
      assert (!fir_en || own_prof_fir != 2'b00) else $error("fir clock enabled without a profile bank");
      assert (!search_en || own_mag_search != 2'b00 || own_acc_search) else $error("search clock enabled without a bank to search");
    end
  end

endmodule
