module rtt_sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_en,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ren,
  input  logic        wen,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_ren,
  input  logic        bist_wen,
  input  logic [8:0]  bist_addr,
  input  logic        bist_background,
  input  logic        bist_misr_clear,
  output logic [15:0] bist_signature,
  output logic        bist_fail
);

  // enables
  logic        access_allowed;
  logic        macro_men;
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        bist_in_range;
  logic [63:0] macro_dout;

  assign access_allowed = mem_en & !test_mode & !scan_en;
  assign macro_men = (ren | wen) & access_allowed;
  assign macro_bist_en = bist_en & !test_mode;
  assign bist_in_range = bist_addr[8:6] == 3'd0;
  assign macro_bist_men = (bist_ren | bist_wen) & bist_in_range & access_allowed;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr[5:0]),
    .A_BIST_DIN  ({64{bist_background}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read tracking
  logic read_last;
  logic bist_read_first;
  logic bist_read_second;
  logic background_first;
  logic background_second;
  logic bist_enable;
  logic gclk_bist;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= macro_bist_en ? (macro_bist_men & bist_ren) : (macro_men & ren);
    end
  end

  // bist side, clocked only during a run and while its last reads drain
  // the background copies go stale between runs, which is harmless because the misr takes
  // them only behind a bist read
  assign bist_enable = bist_en | bist_misr_clear | bist_read_first | bist_read_second;

  rtt_clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (bist_enable),
    .test_enable (scan_en),
    .gclk        (gclk_bist)
  );

  always_ff @(posedge gclk_bist or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_first <= 1'b0;
      bist_read_second <= 1'b0;
      background_first <= 1'b0;
      background_second <= 1'b0;
    end else begin
      bist_read_first <= macro_bist_en & macro_bist_men & bist_ren;
      bist_read_second <= bist_read_first;
      background_first <= bist_background;
      background_second <= background_first;
    end
  end

  // read data register
  logic gclk_data;

  rtt_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (read_last),
    .test_enable (scan_en),
    .gclk        (gclk_data)
  );

  always_ff @(posedge gclk_data or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  // signature
  logic [15:0] folded;

  assign folded = rdata[63:48] ^ rdata[47:32] ^ rdata[31:16] ^ rdata[15:0];

  rtt_misr u_misr (
    .clk       (gclk_bist),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (bist_misr_clear),
    .shift     (bist_read_second),
    .data      (folded),
    .mismatch  (rdata != {64{background_second}}),
    .signature (bist_signature),
    .fail      (bist_fail)
  );

  // datasheet access rules
  logic access;
  logic access_last;
  logic bist_en_last;
  logic bist_en_changed;
  logic bist_en_changed_last;
  logic read_seen;
  logic bist_read_issued;
  logic bist_read_issued_last;
  logic reset_seen;
  logic check_enable;

  assign access = macro_men | macro_bist_men;
  assign bist_en_changed = macro_bist_en != bist_en_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_last <= 1'b0;
      bist_en_last <= 1'b0;
      bist_en_changed_last <= 1'b0;
      read_seen <= 1'b0;
      bist_read_issued <= 1'b0;
      bist_read_issued_last <= 1'b0;
      reset_seen <= 1'b1;
      check_enable <= 1'b0;
    end else begin
      access_last <= access;
      bist_en_last <= macro_bist_en;
      bist_en_changed_last <= bist_en_changed;
      read_seen <= read_seen | read_last;
      bist_read_issued <= macro_bist_en & macro_bist_men & bist_ren;
      bist_read_issued_last <= bist_read_issued;
      // the state is unknown until a reset has acted, so the checks wait for one
      check_enable <= reset_seen;
    end
  end

  always @(posedge clk) begin
    if (check_enable) begin
      assert (!(bist_en_changed && (access || access_last))) else $error("%m: access next to a BIST_EN change");
      assert (!(bist_en_changed_last && access)) else $error("%m: access in the cycle after a BIST_EN change");
      assert (!(macro_men && !(ren || wen))) else $error("%m: MEN without an access");
      assert (!(macro_bist_men && !(bist_ren || bist_wen))) else $error("%m: BIST_MEN without an access");
      assert (read_seen || rdata == '0) else $error("%m: read data leaves its reset value without a read");
      assert (bist_read_first == bist_read_issued) else $error("%m: first bist read stage out of step with the reads");
      assert (bist_read_second == bist_read_issued_last) else $error("%m: second bist read stage out of step with the reads");
    end
  end

  always @(posedge gclk_bist) begin
    if (check_enable && !scan_en) begin
      assert (bist_en || bist_misr_clear || bist_read_first || bist_read_second) else $error("%m: bist registers clocked outside a run");
    end
  end

endmodule
