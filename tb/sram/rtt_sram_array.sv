module rtt_sram_array #(
  parameter int ADDRESS_BITS = 9,
  parameter int WIDTH = 16,
  parameter int PORTS = 1
) (
  input  wire                    a_clk,
  input  wire                    a_men,
  input  wire                    a_wen,
  input  wire                    a_ren,
  input  wire [ADDRESS_BITS-1:0] a_addr,
  input  wire [WIDTH-1:0]        a_din,
  input  wire [WIDTH-1:0]        a_bm,
  output wire [WIDTH-1:0]        a_dout,
  input  wire                    a_bist_clk,
  input  wire                    a_bist_en,
  input  wire                    a_bist_men,
  input  wire                    a_bist_wen,
  input  wire                    a_bist_ren,
  input  wire [ADDRESS_BITS-1:0] a_bist_addr,
  input  wire [WIDTH-1:0]        a_bist_din,
  input  wire [WIDTH-1:0]        a_bist_bm,
  input  wire                    b_clk,
  input  wire                    b_men,
  input  wire                    b_wen,
  input  wire                    b_ren,
  input  wire [ADDRESS_BITS-1:0] b_addr,
  input  wire [WIDTH-1:0]        b_din,
  input  wire [WIDTH-1:0]        b_bm,
  output wire [WIDTH-1:0]        b_dout,
  input  wire                    b_bist_clk,
  input  wire                    b_bist_en,
  input  wire                    b_bist_men,
  input  wire                    b_bist_wen,
  input  wire                    b_bist_ren,
  input  wire [ADDRESS_BITS-1:0] b_bist_addr,
  input  wire [WIDTH-1:0]        b_bist_din,
  input  wire [WIDTH-1:0]        b_bist_bm
);

  localparam int WORDS = 1 << ADDRESS_BITS;

  // contents and read registers start unknown, and a gate-level run fills them at random
  reg [WIDTH-1:0] words [0:WORDS-1];
  reg [WIDTH-1:0] a_read;
  reg [WIDTH-1:0] b_read;

  // stuck bit, off unless +sram_fault lists a part of this instance's path (names separated by
  // commas), with +sram_fault_word, +sram_fault_bit and +sram_fault_value (each 0 by default)
  bit    fault_active;
  int    fault_word;
  int    fault_bit;
  int    fault_value;
  string fault_names;
  string fault_path;

  function automatic bit path_contains(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit path_listed(input string path, input string names);
    int first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (i > first && path_contains(path, names.substr(first, i - 1))) return 1'b1;
        first = i + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    fault_active = 1'b0;
    fault_word = 0;
    fault_bit = 0;
    fault_value = 0;
    fault_path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_names)) begin
      void'($value$plusargs("sram_fault_word=%d", fault_word));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      if (path_listed(fault_path, fault_names) && fault_word >= 0 && fault_word < WORDS && fault_bit >= 0 && fault_bit < WIDTH) begin
        fault_active = 1'b1;
        $display("%s: bit %0d of word %0d stuck at %0d", fault_path, fault_bit, fault_word, fault_value != 0);
      end
    end
  end

  // With no fault this returns its argument unchanged, unknown bits included.
  function automatic [WIDTH-1:0] stored(input [ADDRESS_BITS-1:0] address, input [WIDTH-1:0] value);
    stored = value;
    if (fault_active && address == fault_word) stored[fault_bit] = fault_value != 0;
  endfunction

  // port a, whose pins and clock all come from the BIST side while its BIST_EN is 1
  wire                    a_port_clk  = (a_bist_en == 1'b1) ? a_bist_clk  : a_clk;
  wire                    a_port_men  = (a_bist_en == 1'b1) ? a_bist_men  : a_men;
  wire                    a_port_wen  = (a_bist_en == 1'b1) ? a_bist_wen  : a_wen;
  wire                    a_port_ren  = (a_bist_en == 1'b1) ? a_bist_ren  : a_ren;
  wire [ADDRESS_BITS-1:0] a_port_addr = (a_bist_en == 1'b1) ? a_bist_addr : a_addr;
  wire [WIDTH-1:0]        a_port_din  = (a_bist_en == 1'b1) ? a_bist_din  : a_din;
  wire [WIDTH-1:0]        a_port_bm   = (a_bist_en == 1'b1) ? a_bist_bm   : a_bm;

  // a write with a read also returns the written word
  always @(posedge a_port_clk) begin
    if (a_port_men == 1'b1 && a_port_wen == 1'b1) begin
      words[a_port_addr] <= (words[a_port_addr] & ~a_port_bm) | (a_port_din & a_port_bm);
      if (a_port_ren == 1'b1)
        a_read <= stored(a_port_addr, (words[a_port_addr] & ~a_port_bm) | (a_port_din & a_port_bm));
    end else if (a_port_men == 1'b1 && a_port_ren == 1'b1) begin
      a_read <= stored(a_port_addr, words[a_port_addr]);
    end
  end

  assign a_dout = a_read;

  // port b, present only on the two-port macros
  generate
    if (PORTS == 2) begin : g_port_b
      wire                    b_port_clk  = (b_bist_en == 1'b1) ? b_bist_clk  : b_clk;
      wire                    b_port_men  = (b_bist_en == 1'b1) ? b_bist_men  : b_men;
      wire                    b_port_wen  = (b_bist_en == 1'b1) ? b_bist_wen  : b_wen;
      wire                    b_port_ren  = (b_bist_en == 1'b1) ? b_bist_ren  : b_ren;
      wire [ADDRESS_BITS-1:0] b_port_addr = (b_bist_en == 1'b1) ? b_bist_addr : b_addr;
      wire [WIDTH-1:0]        b_port_din  = (b_bist_en == 1'b1) ? b_bist_din  : b_din;
      wire [WIDTH-1:0]        b_port_bm   = (b_bist_en == 1'b1) ? b_bist_bm   : b_bm;

      // The macro has no arbitration. Both ports writing one word in one edge leave it to the
      // simulator's order of the two processes, as in the kit's model.
      always @(posedge b_port_clk) begin
        if (b_port_men == 1'b1 && b_port_wen == 1'b1) begin
          words[b_port_addr] <= (words[b_port_addr] & ~b_port_bm) | (b_port_din & b_port_bm);
          if (b_port_ren == 1'b1)
            b_read <= stored(b_port_addr, (words[b_port_addr] & ~b_port_bm) | (b_port_din & b_port_bm));
        end else if (b_port_men == 1'b1 && b_port_ren == 1'b1) begin
          b_read <= stored(b_port_addr, words[b_port_addr]);
        end
      end
    end
  endgenerate

  assign b_dout = b_read;

endmodule
