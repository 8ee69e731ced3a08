module rtt_sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_en,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        a_wen,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata,
  input  logic        bist_en,
  input  logic        bist_port_b,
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
  logic        bist_access;
  logic        macro_a_men;
  logic        macro_b_men;
  logic        macro_bist_en;
  logic        macro_a_bist_men;
  logic        macro_b_bist_men;
  logic [31:0] macro_a_dout;
  logic [31:0] macro_b_dout;

  assign access_allowed = mem_en & !test_mode & !scan_en;
  assign bist_access = (bist_ren | bist_wen) & !bist_addr[8] & access_allowed;
  assign macro_a_men = a_wen & access_allowed;
  assign macro_b_men = b_ren & access_allowed;
  assign macro_bist_en = bist_en & !test_mode;
  assign macro_a_bist_men = bist_access & !bist_port_b;
  assign macro_b_bist_men = bist_access & bist_port_b;

  // port a writes and port b reads in normal operation
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_a_men),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_a_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr[7:0]),
    .A_BIST_DIN  ({32{bist_background}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (macro_b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (macro_bist_en),
    .B_BIST_MEN  (macro_b_bist_men),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr[7:0]),
    .B_BIST_DIN  ({32{bist_background}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // read tracking
  logic b_read_last;
  logic a_bist_read_first;
  logic a_bist_read_second;
  logic b_bist_read_first;
  logic b_bist_read_second;
  logic background_first;
  logic background_second;
  logic bist_enable;
  logic gclk_bist;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_read_last <= 1'b0;
    end else begin
      b_read_last <= macro_bist_en ? (macro_b_bist_men & bist_ren) : macro_b_men;
    end
  end

  // bist side, clocked only during a run and while its last reads drain
  // the background copies go stale between runs, which is harmless because the misr takes
  // them only behind a bist read
  assign bist_enable = bist_en | bist_misr_clear | a_bist_read_first | a_bist_read_second | b_bist_read_first | b_bist_read_second;

  rtt_clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (bist_enable),
    .test_enable (scan_en),
    .gclk        (gclk_bist)
  );

  always_ff @(posedge gclk_bist or negedge rst_n) begin
    if (!rst_n) begin
      a_bist_read_first <= 1'b0;
      a_bist_read_second <= 1'b0;
      b_bist_read_first <= 1'b0;
      b_bist_read_second <= 1'b0;
      background_first <= 1'b0;
      background_second <= 1'b0;
    end else begin
      a_bist_read_first <= macro_bist_en & macro_a_bist_men & bist_ren;
      a_bist_read_second <= a_bist_read_first;
      b_bist_read_first <= macro_bist_en & macro_b_bist_men & bist_ren;
      b_bist_read_second <= b_bist_read_first;
      background_first <= bist_background;
      background_second <= background_first;
    end
  end

  // read data registers
  logic        gclk_a_data;
  logic        gclk_b_data;
  logic [31:0] a_rdata;

  // port a is read only by the bist
  rtt_clock_gate u_gate_a_data (
    .clk         (gclk_bist),
    .enable      (a_bist_read_first),
    .test_enable (scan_en),
    .gclk        (gclk_a_data)
  );

  rtt_clock_gate u_gate_b_data (
    .clk         (clk),
    .enable      (b_read_last),
    .test_enable (scan_en),
    .gclk        (gclk_b_data)
  );

  always_ff @(posedge gclk_a_data or negedge rst_n) begin
    if (!rst_n) begin
      a_rdata <= '0;
    end else begin
      a_rdata <= macro_a_dout;
    end
  end

  always_ff @(posedge gclk_b_data or negedge rst_n) begin
    if (!rst_n) begin
      b_rdata <= '0;
    end else begin
      b_rdata <= macro_b_dout;
    end
  end

  // signature over port a and then port b
  logic [31:0] bist_rdata;
  logic [15:0] folded;

  assign bist_rdata = b_bist_read_second ? b_rdata : a_rdata;
  assign folded = bist_rdata[31:16] ^ bist_rdata[15:0];

  rtt_misr u_misr (
    .clk       (gclk_bist),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (bist_misr_clear),
    .shift     (a_bist_read_second | b_bist_read_second),
    .data      (folded),
    .mismatch  (bist_rdata != {32{background_second}}),
    .signature (bist_signature),
    .fail      (bist_fail)
  );

  // datasheet access rules
  logic a_access;
  logic b_access;
  logic a_access_last;
  logic b_access_last;
  logic bist_en_last;
  logic bist_en_changed;
  logic bist_en_changed_last;
  logic a_write;
  logic b_read;
  logic [7:0] a_pin_addr;
  logic [7:0] b_pin_addr;
  logic b_read_seen;
  logic a_read_seen;
  logic a_bist_read_issued;
  logic a_bist_read_issued_last;
  logic b_bist_read_issued;
  logic b_bist_read_issued_last;
  logic reset_seen;
  logic check_enable;

  assign a_access = macro_a_men | macro_a_bist_men;
  assign b_access = macro_b_men | macro_b_bist_men;
  assign bist_en_changed = macro_bist_en != bist_en_last;
  assign a_write = macro_bist_en ? (macro_a_bist_men & bist_wen) : macro_a_men;
  assign b_read = macro_bist_en ? (macro_b_bist_men & bist_ren) : macro_b_men;
  assign a_pin_addr = macro_bist_en ? bist_addr[7:0] : a_addr;
  assign b_pin_addr = macro_bist_en ? bist_addr[7:0] : b_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_access_last <= 1'b0;
      b_access_last <= 1'b0;
      bist_en_last <= 1'b0;
      bist_en_changed_last <= 1'b0;
      b_read_seen <= 1'b0;
      a_read_seen <= 1'b0;
      a_bist_read_issued <= 1'b0;
      a_bist_read_issued_last <= 1'b0;
      b_bist_read_issued <= 1'b0;
      b_bist_read_issued_last <= 1'b0;
      reset_seen <= 1'b1;
      check_enable <= 1'b0;
    end else begin
      a_access_last <= a_access;
      b_access_last <= b_access;
      bist_en_last <= macro_bist_en;
      bist_en_changed_last <= bist_en_changed;
      b_read_seen <= b_read_seen | b_read_last;
      a_read_seen <= a_read_seen | a_bist_read_first;
      a_bist_read_issued <= macro_bist_en & macro_a_bist_men & bist_ren;
      a_bist_read_issued_last <= a_bist_read_issued;
      b_bist_read_issued <= macro_bist_en & macro_b_bist_men & bist_ren;
      b_bist_read_issued_last <= b_bist_read_issued;
      // the state is unknown until a reset has acted, so the checks wait for one
      check_enable <= reset_seen;
    end
  end

  always @(posedge clk) begin
    if (check_enable) begin
      assert (!(bist_en_changed && (a_access || a_access_last))) else $error("%m: port A access next to a BIST_EN change");
      assert (!(bist_en_changed_last && a_access)) else $error("%m: port A access in the cycle after a BIST_EN change");
      assert (!(bist_en_changed && (b_access || b_access_last))) else $error("%m: port B access next to a BIST_EN change");
      assert (!(bist_en_changed_last && b_access)) else $error("%m: port B access in the cycle after a BIST_EN change");
      assert (!(a_write && b_read && a_pin_addr == b_pin_addr)) else $error("%m: port A writes the address port B reads");
      assert (!(macro_a_men && !a_wen)) else $error("%m: port A MEN without an access");
      assert (!(macro_b_men && !b_ren)) else $error("%m: port B MEN without an access");
      assert (!(macro_a_bist_men && !(bist_ren || bist_wen))) else $error("%m: port A BIST_MEN without an access");
      assert (!(macro_b_bist_men && !(bist_ren || bist_wen))) else $error("%m: port B BIST_MEN without an access");
      assert (b_read_seen || b_rdata == '0) else $error("%m: port B read data leaves its reset value without a read");
      assert (a_read_seen || a_rdata == '0) else $error("%m: port A read data leaves its reset value without a read");
      assert (a_bist_read_first == a_bist_read_issued) else $error("%m: first port A bist read stage out of step with the reads");
      assert (a_bist_read_second == a_bist_read_issued_last) else $error("%m: second port A bist read stage out of step with the reads");
      assert (b_bist_read_first == b_bist_read_issued) else $error("%m: first port B bist read stage out of step with the reads");
      assert (b_bist_read_second == b_bist_read_issued_last) else $error("%m: second port B bist read stage out of step with the reads");
    end
  end

  always @(posedge gclk_bist) begin
    if (check_enable && !scan_en) begin
      assert (bist_en || bist_misr_clear || a_bist_read_first || a_bist_read_second || b_bist_read_first || b_bist_read_second)
        else $error("%m: bist registers clocked outside a run");
    end
  end

endmodule
