`timescale 1ns/1ps

module sram_compare_tb;

  localparam int PORTS = 6;
  localparam real STEP_NS = 4.0;

  // pins of every port, full width, each macro taking its own slice
  logic        clk [PORTS];
  logic        men [PORTS];
  logic        wen [PORTS];
  logic        ren [PORTS];
  logic [8:0]  addr [PORTS];
  logic [63:0] din [PORTS];
  logic        dly [PORTS];
  logic [63:0] bm [PORTS];
  logic        bist_clk [PORTS];
  logic        bist_en [PORTS];
  logic        bist_men [PORTS];
  logic        bist_wen [PORTS];
  logic        bist_ren [PORTS];
  logic [8:0]  bist_addr [PORTS];
  logic [63:0] bist_din [PORTS];
  logic [63:0] bist_bm [PORTS];
  wire  [15:0] dout_512x16;
  wire  [63:0] dout_64x64;
  wire  [31:0] dout_256x32;
  wire  [63:0] dout_512x64;
  wire  [31:0] dout_2p_a;
  wire  [31:0] dout_2p_b;

  RM_IHPSG13_1P_512x16_c2_bm_bist u_512x16 (
    .A_CLK (clk[0]), .A_MEN (men[0]), .A_WEN (wen[0]), .A_REN (ren[0]), .A_ADDR (addr[0][8:0]),
    .A_DIN (din[0][15:0]), .A_DLY (dly[0]), .A_DOUT (dout_512x16), .A_BM (bm[0][15:0]),
    .A_BIST_CLK (bist_clk[0]), .A_BIST_EN (bist_en[0]), .A_BIST_MEN (bist_men[0]), .A_BIST_WEN (bist_wen[0]),
    .A_BIST_REN (bist_ren[0]), .A_BIST_ADDR (bist_addr[0][8:0]), .A_BIST_DIN (bist_din[0][15:0]),
    .A_BIST_BM (bist_bm[0][15:0])
  );

  RM_IHPSG13_1P_64x64_c2_bm_bist u_64x64 (
    .A_CLK (clk[1]), .A_MEN (men[1]), .A_WEN (wen[1]), .A_REN (ren[1]), .A_ADDR (addr[1][5:0]),
    .A_DIN (din[1]), .A_DLY (dly[1]), .A_DOUT (dout_64x64), .A_BM (bm[1]),
    .A_BIST_CLK (bist_clk[1]), .A_BIST_EN (bist_en[1]), .A_BIST_MEN (bist_men[1]), .A_BIST_WEN (bist_wen[1]),
    .A_BIST_REN (bist_ren[1]), .A_BIST_ADDR (bist_addr[1][5:0]), .A_BIST_DIN (bist_din[1]),
    .A_BIST_BM (bist_bm[1])
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_256x32 (
    .A_CLK (clk[2]), .A_MEN (men[2]), .A_WEN (wen[2]), .A_REN (ren[2]), .A_ADDR (addr[2][7:0]),
    .A_DIN (din[2][31:0]), .A_DLY (dly[2]), .A_DOUT (dout_256x32), .A_BM (bm[2][31:0]),
    .A_BIST_CLK (bist_clk[2]), .A_BIST_EN (bist_en[2]), .A_BIST_MEN (bist_men[2]), .A_BIST_WEN (bist_wen[2]),
    .A_BIST_REN (bist_ren[2]), .A_BIST_ADDR (bist_addr[2][7:0]), .A_BIST_DIN (bist_din[2][31:0]),
    .A_BIST_BM (bist_bm[2][31:0])
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_512x64 (
    .A_CLK (clk[3]), .A_MEN (men[3]), .A_WEN (wen[3]), .A_REN (ren[3]), .A_ADDR (addr[3][8:0]),
    .A_DIN (din[3]), .A_DLY (dly[3]), .A_DOUT (dout_512x64), .A_BM (bm[3]),
    .A_BIST_CLK (bist_clk[3]), .A_BIST_EN (bist_en[3]), .A_BIST_MEN (bist_men[3]), .A_BIST_WEN (bist_wen[3]),
    .A_BIST_REN (bist_ren[3]), .A_BIST_ADDR (bist_addr[3][8:0]), .A_BIST_DIN (bist_din[3]),
    .A_BIST_BM (bist_bm[3])
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_2p_256x32 (
    .A_CLK (clk[4]), .A_MEN (men[4]), .A_WEN (wen[4]), .A_REN (ren[4]), .A_ADDR (addr[4][7:0]),
    .A_DIN (din[4][31:0]), .A_DLY (dly[4]), .A_DOUT (dout_2p_a), .A_BM (bm[4][31:0]),
    .A_BIST_CLK (bist_clk[4]), .A_BIST_EN (bist_en[4]), .A_BIST_MEN (bist_men[4]), .A_BIST_WEN (bist_wen[4]),
    .A_BIST_REN (bist_ren[4]), .A_BIST_ADDR (bist_addr[4][7:0]), .A_BIST_DIN (bist_din[4][31:0]),
    .A_BIST_BM (bist_bm[4][31:0]),
    .B_CLK (clk[5]), .B_MEN (men[5]), .B_WEN (wen[5]), .B_REN (ren[5]), .B_ADDR (addr[5][7:0]),
    .B_DIN (din[5][31:0]), .B_DLY (dly[5]), .B_DOUT (dout_2p_b), .B_BM (bm[5][31:0]),
    .B_BIST_CLK (bist_clk[5]), .B_BIST_EN (bist_en[5]), .B_BIST_MEN (bist_men[5]), .B_BIST_WEN (bist_wen[5]),
    .B_BIST_REN (bist_ren[5]), .B_BIST_ADDR (bist_addr[5][7:0]), .B_BIST_DIN (bist_din[5][31:0]),
    .B_BIST_BM (bist_bm[5][31:0])
  );

  // stimulus
  int unsigned unknown_per_mille = 0;

  function automatic logic random_bit(input int unsigned one_percent);
    if (unknown_per_mille != 0 && $urandom_range(999) < unknown_per_mille) return $urandom_range(1) ? 1'bx : 1'bz;
    return $urandom_range(99) < one_percent;
  endfunction

  function automatic logic [63:0] random_word();
    logic [63:0] value = {$urandom, $urandom};
    if (unknown_per_mille != 0 && $urandom_range(999) < unknown_per_mille) value[$urandom_range(63)] = 1'bx;
    return value;
  endfunction

  function automatic int address_bits(input int port);
    case (port)
      0, 3: return 9;
      1: return 6;
      default: return 8;
    endcase
  endfunction

  // Half of the addresses fall in the lowest eight words, so reads often find a written word.
  function automatic logic [8:0] random_address(input int port);
    logic [8:0] value = $urandom_range(1) ? 9'($urandom_range(7)) : 9'($urandom);
    if (unknown_per_mille != 0 && $urandom_range(999) < unknown_per_mille) value[$urandom_range(address_bits(port) - 1)] = 1'bx;
    return value;
  endfunction

  function automatic logic [63:0] random_mask();
    case ($urandom_range(3))
      0: return '0;
      1: return random_word();
      default: return '1;
    endcase
  endfunction

  task automatic drive_data(input int port);
    men[port] = random_bit(60);
    wen[port] = random_bit(40);
    ren[port] = random_bit(50);
    addr[port] = random_address(port);
    din[port] = random_word();
    dly[port] = random_bit(50);
    bm[port] = random_mask();
    bist_men[port] = random_bit(60);
    bist_wen[port] = random_bit(40);
    bist_ren[port] = random_bit(50);
    bist_addr[port] = random_address(port);
    bist_din[port] = random_word();
    bist_bm[port] = random_mask();
  endtask

  function automatic logic next_clock(input logic value);
    if (unknown_per_mille != 0 && $urandom_range(999) < unknown_per_mille) return 1'bx;
    if (value !== 1'b0 && value !== 1'b1) return 1'($urandom_range(1));
    return $urandom_range(1) ? !value : value;
  endfunction

  // Inputs, BIST_EN and clocks change at different times, since BIST_EN also selects the clock.
  // Port b's clocks move with port a's in every other step, so both orders of two edges are seen.
  task automatic run_step();
    bit together = $urandom_range(1);
    for (int port = 0; port < PORTS; port++) drive_data(port);
    #(STEP_NS / 4);
    for (int port = 0; port < PORTS; port++)
      if ($urandom_range(99) < 10) bist_en[port] = random_bit(50);
    #(STEP_NS / 4);
    for (int port = 0; port < PORTS; port++) begin
      if (port == 5 && !together) continue;
      clk[port] = next_clock(clk[port]);
      bist_clk[port] = next_clock(bist_clk[port]);
    end
    #(STEP_NS / 8);
    if (!together) begin
      clk[5] = next_clock(clk[5]);
      bist_clk[5] = next_clock(bist_clk[5]);
    end
    #(STEP_NS * 3 / 8);
  endtask

  // trace
  int trace;

  initial begin
    static int unsigned seed = 1;
    static int unsigned steps = 100000;
    static string trace_name = "compare.trace";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("unknown_per_mille=%d", unknown_per_mille));
    void'($value$plusargs("trace=%s", trace_name));
    void'($urandom(seed));
    trace = $fopen(trace_name, "w");
    if (trace == 0) $fatal(1, "cannot open %s", trace_name);
    for (int port = 0; port < PORTS; port++) begin
      clk[port] = 1'b0;
      bist_clk[port] = 1'b0;
      bist_en[port] = 1'b0;
      drive_data(port);
    end
    for (int step = 0; step < steps; step++) begin
      run_step();
      $fdisplay(trace, "%0d %b %b %b %b %b %b", step, dout_512x16, dout_64x64, dout_256x32, dout_512x64, dout_2p_a,
                dout_2p_b);
    end
    $fclose(trace);
    $display("sram compare: %0d steps, seed %0d, unknown inputs %0d per mille", steps, seed, unknown_per_mille);
    $finish;
  end

endmodule
