module rtt_memories (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_en,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   own_cap_corr,
  input  logic [1:0]   own_prof_fir,
  input  logic [1:0]   own_mag_search,
  input  logic         own_acc_search,
  input  logic         cap_wen,
  input  logic [8:0]   cap_waddr,
  input  logic [15:0]  cap_wdata,
  input  logic         cap_wbank,
  input  logic         cap_ren,
  input  logic [8:0]   cap_raddr,
  input  logic         cap_rbank,
  output logic [15:0]  cap_rdata,
  input  logic         refmem_wen,
  input  logic [8:0]   refmem_waddr,
  input  logic [15:0]  refmem_wdata,
  input  logic         refmem_wbank,
  input  logic         refmem_ren,
  input  logic [8:0]   refmem_raddr,
  input  logic         refmem_rbank,
  output logic [15:0]  refmem_rdata,
  input  logic         prof_wen,
  input  logic [5:0]   prof_waddr,
  input  logic [63:0]  prof_wdata,
  input  logic         prof_wbank,
  input  logic         fir_prof_ren,
  input  logic         fir_prof_wen,
  input  logic [5:0]   fir_prof_addr,
  input  logic [63:0]  fir_prof_wdata,
  input  logic         fir_prof_bank,
  output logic [63:0]  fir_prof_rdata,
  input  logic         fir_busy,
  input  logic         fir_cal_ren,
  input  logic [8:0]   fir_cal_raddr,
  input  logic         cc_cal_ren,
  input  logic         cc_cal_wen,
  input  logic [8:0]   cc_cal_addr,
  input  logic [63:0]  cc_cal_wdata,
  output logic [63:0]  cal_rdata,
  input  logic         magmem_wen,
  input  logic [7:0]   magmem_waddr,
  input  logic [31:0]  magmem_wdata,
  input  logic         magmem_wbank,
  input  logic         acc_wen,
  input  logic [7:0]   acc_waddr,
  input  logic [31:0]  acc_wdata,
  input  logic         acc_ren,
  input  logic [7:0]   acc_raddr,
  output logic [31:0]  acc_rdata,
  input  logic         srch_bank,
  input  logic         srch_use_acc,
  input  logic         srch_ren,
  input  logic [7:0]   srch_raddr,
  output logic [31:0]  srch_rdata,
  input  logic         bist_en,
  input  logic         bist_port_b,
  input  logic         bist_ren,
  input  logic         bist_wen,
  input  logic [8:0]   bist_addr,
  input  logic         bist_background,
  input  logic         bist_misr_clear,
  output logic [159:0] bist_signatures,
  output logic [9:0]   bist_fail
);

  // bist accesses through port a
  logic bist_a_ren;
  logic bist_a_wen;

  assign bist_a_ren = bist_ren & !bist_port_b;
  assign bist_a_wen = bist_wen & !bist_port_b;

  // capture routing
  logic [1:0]  cap_bank_ren;
  logic [1:0]  cap_bank_wen;
  logic [8:0]  cap_a_addr;
  logic [8:0]  cap_b_addr;
  logic [15:0] cap_a_rdata;
  logic [15:0] cap_b_rdata;

  assign cap_bank_ren = own_cap_corr & {2{cap_ren}};
  assign cap_bank_wen = ~own_cap_corr & {2{cap_wen}} & {cap_wbank, !cap_wbank};
  assign cap_a_addr = own_cap_corr[0] ? cap_raddr : cap_waddr;
  assign cap_b_addr = own_cap_corr[1] ? cap_raddr : cap_waddr;
  assign cap_rdata = cap_rbank ? cap_b_rdata : cap_a_rdata;

  rtt_sram_512x16 u_cap_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_en          (mem_en),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ren             (cap_bank_ren[0]),
    .wen             (cap_bank_wen[0]),
    .addr            (cap_a_addr),
    .wdata           (cap_wdata),
    .rdata           (cap_a_rdata),
    .bist_en         (bist_en),
    .bist_ren        (bist_a_ren),
    .bist_wen        (bist_a_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_misr_clear (bist_misr_clear),
    .bist_signature  (bist_signatures[0 +: 16]),
    .bist_fail       (bist_fail[0])
  );

  rtt_sram_512x16 u_cap_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_en          (mem_en),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ren             (cap_bank_ren[1]),
    .wen             (cap_bank_wen[1]),
    .addr            (cap_b_addr),
    .wdata           (cap_wdata),
    .rdata           (cap_b_rdata),
    .bist_en         (bist_en),
    .bist_ren        (bist_a_ren),
    .bist_wen        (bist_a_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_misr_clear (bist_misr_clear),
    .bist_signature  (bist_signatures[16 +: 16]),
    .bist_fail       (bist_fail[1])
  );

  // reference routing
  logic [1:0]  ref_bank_ren;
  logic [1:0]  ref_bank_wen;
  logic [8:0]  ref_a_addr;
  logic [8:0]  ref_b_addr;
  logic [15:0] ref_a_rdata;
  logic [15:0] ref_b_rdata;

  assign ref_bank_ren = own_cap_corr & {2{refmem_ren}};
  assign ref_bank_wen = ~own_cap_corr & {2{refmem_wen}} & {refmem_wbank, !refmem_wbank};
  assign ref_a_addr = own_cap_corr[0] ? refmem_raddr : refmem_waddr;
  assign ref_b_addr = own_cap_corr[1] ? refmem_raddr : refmem_waddr;
  assign refmem_rdata = refmem_rbank ? ref_b_rdata : ref_a_rdata;

  rtt_sram_512x16 u_ref_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_en          (mem_en),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ren             (ref_bank_ren[0]),
    .wen             (ref_bank_wen[0]),
    .addr            (ref_a_addr),
    .wdata           (refmem_wdata),
    .rdata           (ref_a_rdata),
    .bist_en         (bist_en),
    .bist_ren        (bist_a_ren),
    .bist_wen        (bist_a_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_misr_clear (bist_misr_clear),
    .bist_signature  (bist_signatures[32 +: 16]),
    .bist_fail       (bist_fail[2])
  );

  rtt_sram_512x16 u_ref_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_en          (mem_en),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ren             (ref_bank_ren[1]),
    .wen             (ref_bank_wen[1]),
    .addr            (ref_b_addr),
    .wdata           (refmem_wdata),
    .rdata           (ref_b_rdata),
    .bist_en         (bist_en),
    .bist_ren        (bist_a_ren),
    .bist_wen        (bist_a_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_misr_clear (bist_misr_clear),
    .bist_signature  (bist_signatures[48 +: 16]),
    .bist_fail       (bist_fail[3])
  );

  // profile routing
  logic [1:0]  prof_bank_ren;
  logic [1:0]  prof_bank_wen;
  logic [5:0]  prof_a_addr;
  logic [5:0]  prof_b_addr;
  logic [63:0] prof_a_wdata;
  logic [63:0] prof_b_wdata;
  logic [63:0] prof_a_rdata;
  logic [63:0] prof_b_rdata;

  assign prof_bank_ren = own_prof_fir & {2{fir_prof_ren}};
  assign prof_bank_wen[0] = own_prof_fir[0] ? fir_prof_wen : (prof_wen & !prof_wbank);
  assign prof_bank_wen[1] = own_prof_fir[1] ? fir_prof_wen : (prof_wen & prof_wbank);
  assign prof_a_addr = own_prof_fir[0] ? fir_prof_addr : prof_waddr;
  assign prof_b_addr = own_prof_fir[1] ? fir_prof_addr : prof_waddr;
  assign prof_a_wdata = own_prof_fir[0] ? fir_prof_wdata : prof_wdata;
  assign prof_b_wdata = own_prof_fir[1] ? fir_prof_wdata : prof_wdata;
  assign fir_prof_rdata = fir_prof_bank ? prof_b_rdata : prof_a_rdata;

  rtt_sram_64x64 u_prof_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_en          (mem_en),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ren             (prof_bank_ren[0]),
    .wen             (prof_bank_wen[0]),
    .addr            (prof_a_addr),
    .wdata           (prof_a_wdata),
    .rdata           (prof_a_rdata),
    .bist_en         (bist_en),
    .bist_ren        (bist_a_ren),
    .bist_wen        (bist_a_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_misr_clear (bist_misr_clear),
    .bist_signature  (bist_signatures[64 +: 16]),
    .bist_fail       (bist_fail[4])
  );

  rtt_sram_64x64 u_prof_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_en          (mem_en),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ren             (prof_bank_ren[1]),
    .wen             (prof_bank_wen[1]),
    .addr            (prof_b_addr),
    .wdata           (prof_b_wdata),
    .rdata           (prof_b_rdata),
    .bist_en         (bist_en),
    .bist_ren        (bist_a_ren),
    .bist_wen        (bist_a_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_misr_clear (bist_misr_clear),
    .bist_signature  (bist_signatures[80 +: 16]),
    .bist_fail       (bist_fail[5])
  );

  // magnitude routing
  logic [1:0]  mag_bank_ren;
  logic [1:0]  mag_bank_wen;
  logic [7:0]  mag_a_addr;
  logic [7:0]  mag_b_addr;
  logic [31:0] mag_a_rdata;
  logic [31:0] mag_b_rdata;

  // the search's next address arrives late in the cycle, so the owner
  // bits alone steer it to the pins
  assign mag_bank_ren = own_mag_search & {2{srch_ren}};
  assign mag_bank_wen = ~own_mag_search & {2{magmem_wen}} & {magmem_wbank, !magmem_wbank};
  assign mag_a_addr = own_mag_search[0] ? srch_raddr : magmem_waddr;
  assign mag_b_addr = own_mag_search[1] ? srch_raddr : magmem_waddr;

  rtt_sram_256x32 u_mag_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_en          (mem_en),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ren             (mag_bank_ren[0]),
    .wen             (mag_bank_wen[0]),
    .addr            (mag_a_addr),
    .wdata           (magmem_wdata),
    .rdata           (mag_a_rdata),
    .bist_en         (bist_en),
    .bist_ren        (bist_a_ren),
    .bist_wen        (bist_a_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_misr_clear (bist_misr_clear),
    .bist_signature  (bist_signatures[96 +: 16]),
    .bist_fail       (bist_fail[6])
  );

  rtt_sram_256x32 u_mag_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_en          (mem_en),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ren             (mag_bank_ren[1]),
    .wen             (mag_bank_wen[1]),
    .addr            (mag_b_addr),
    .wdata           (magmem_wdata),
    .rdata           (mag_b_rdata),
    .bist_en         (bist_en),
    .bist_ren        (bist_a_ren),
    .bist_wen        (bist_a_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_misr_clear (bist_misr_clear),
    .bist_signature  (bist_signatures[112 +: 16]),
    .bist_fail       (bist_fail[7])
  );

  // accumulated routing
  logic        acc_b_ren;
  logic [7:0]  acc_b_addr;
  logic [31:0] acc_b_rdata;

  assign acc_b_ren = own_acc_search ? srch_ren : acc_ren;
  assign acc_b_addr = own_acc_search ? srch_raddr : acc_raddr;
  assign acc_rdata = acc_b_rdata;

  rtt_sram_2p_256x32 u_acc (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_en          (mem_en),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .a_wen           (acc_wen),
    .a_addr          (acc_waddr),
    .a_wdata         (acc_wdata),
    .b_ren           (acc_b_ren),
    .b_addr          (acc_b_addr),
    .b_rdata         (acc_b_rdata),
    .bist_en         (bist_en),
    .bist_port_b     (bist_port_b),
    .bist_ren        (bist_ren),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_misr_clear (bist_misr_clear),
    .bist_signature  (bist_signatures[128 +: 16]),
    .bist_fail       (bist_fail[8])
  );

  // the owner bits are one-hot during a search, so they select its read
  // data in one and-or level of the walk's loop
  assign srch_rdata = ({32{own_acc_search}} & acc_b_rdata) | ({32{own_mag_search[0]}} & mag_a_rdata) | ({32{own_mag_search[1]}} & mag_b_rdata);

  // calibration routing
  logic       cal_ren;
  logic       cal_wen;
  logic [8:0] cal_addr;

  assign cal_ren = fir_busy ? fir_cal_ren : cc_cal_ren;
  assign cal_wen = !fir_busy & cc_cal_wen;
  assign cal_addr = fir_busy ? fir_cal_raddr : cc_cal_addr;

  rtt_sram_512x64 u_cal (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_en          (mem_en),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ren             (cal_ren),
    .wen             (cal_wen),
    .addr            (cal_addr),
    .wdata           (cc_cal_wdata),
    .rdata           (cal_rdata),
    .bist_en         (bist_en),
    .bist_ren        (bist_a_ren),
    .bist_wen        (bist_a_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_misr_clear (bist_misr_clear),
    .bist_signature  (bist_signatures[144 +: 16]),
    .bist_fail       (bist_fail[9])
  );

  // one owner per bank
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
      assert (!(cap_ren && !own_cap_corr[cap_rbank])) else $error("correlator reads a capture bank it does not own");
      assert (!(cap_wen && own_cap_corr[cap_wbank])) else $error("capture writes a bank the correlator owns");
      assert (!(refmem_ren && !own_cap_corr[refmem_rbank])) else $error("correlator reads a reference bank it does not own");
      assert (!(refmem_wen && own_cap_corr[refmem_wbank])) else $error("capture writes a reference bank the correlator owns");
      assert (!((fir_prof_ren || fir_prof_wen) && !own_prof_fir[fir_prof_bank])) else $error("fir accesses a profile bank it does not own");
      assert (!(fir_prof_ren && fir_prof_wen)) else $error("fir reads and writes a profile bank in one cycle");
      assert (!(prof_wen && own_prof_fir[prof_wbank])) else $error("correlator writes a profile bank the fir owns");
      assert (!(srch_ren && !srch_use_acc && !own_mag_search[srch_bank])) else $error("search reads a magnitude bank it does not own");
      assert (!(magmem_wen && own_mag_search[magmem_wbank])) else $error("magnitude writes a bank the search owns");
      assert (!(srch_ren && srch_use_acc && !own_acc_search)) else $error("search reads the accumulated memory without owning it");
      assert (!(acc_ren && own_acc_search)) else $error("magnitude reads the accumulated memory the search owns");
      assert (!(fir_cal_ren && !fir_busy)) else $error("fir reads calibration while idle");
      assert (!((cc_cal_ren || cc_cal_wen) && fir_busy)) else $error("calibration access while the fir owns the table");
      assert (!(cc_cal_ren && cc_cal_wen)) else $error("calibration read and write in one cycle");
    end
  end

endmodule
