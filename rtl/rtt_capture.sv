module rtt_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  length,
  input  logic        discard,
  input  logic        bank,
  output logic        done,
  output logic        busy,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [15:0] smp_data,
  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [31:0] ref_data,
  output logic        cap_wen,
  output logic [8:0]  cap_waddr,
  output logic [15:0] cap_wdata,
  output logic        cap_wbank,
  output logic        refmem_wen,
  output logic [8:0]  refmem_waddr,
  output logic [15:0] refmem_wdata,
  output logic        refmem_wbank
);

  logic active;
  logic dropping;
  logic [1:0] length_q;
  logic [8:0] sample_count;
  logic [8:0] sample_final;
  logic [7:0] beat_count;
  logic [7:0] beat_final;
  logic beats_left;
  logic odd_pending;
  logic [15:0] odd_coefficient;
  logic sample_accept;
  logic beat_accept;

  // step parameters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_q <= '0;
      dropping <= 1'b0;
      cap_wbank <= 1'b0;
    end else if (start) begin
      length_q <= length;
      dropping <= discard;
      cap_wbank <= bank;
    end
  end

  assign refmem_wbank = cap_wbank;

  always_comb begin
    case (length_q)
      2'd0: begin
        sample_final = 9'd190;
        beat_final = 8'd63;
      end
      2'd1: begin
        sample_final = 9'd318;
        beat_final = 8'd127;
      end
      default: begin
        sample_final = 9'd446;
        beat_final = 8'd191;
      end
    endcase
  end

  // samples
  assign sample_accept = smp_valid & smp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
      sample_count <= '0;
      cap_wen <= 1'b0;
      cap_waddr <= '0;
      cap_wdata <= '0;
    end else begin
      cap_wen <= sample_accept & !dropping;
      if (start) begin
        smp_ready <= 1'b1;
        sample_count <= '0;
      end else if (sample_accept) begin
        smp_ready <= sample_count != sample_final;
        sample_count <= sample_count + 9'd1;
        cap_waddr <= sample_count;
        cap_wdata <= smp_data;
      end
    end
  end

  // reference beats
  // a beat is written as two words in consecutive cycles, even coefficient first, so
  // ref_ready is never high in two cycles in a row
  assign beat_accept = ref_valid & ref_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ready <= 1'b0;
      beats_left <= 1'b0;
      beat_count <= '0;
      odd_pending <= 1'b0;
      odd_coefficient <= '0;
      refmem_wen <= 1'b0;
      refmem_waddr <= '0;
      refmem_wdata <= '0;
    end else begin
      if (start) begin
        ref_ready <= 1'b1;
        beats_left <= 1'b1;
        beat_count <= '0;
      end else begin
        ref_ready <= !ref_ready & beats_left;
        if (beat_accept) begin
          beats_left <= beat_count != beat_final;
          beat_count <= beat_count + 8'd1;
        end
      end
      odd_pending <= beat_accept;
      refmem_wen <= (beat_accept | odd_pending) & !dropping;
      if (beat_accept) begin
        odd_coefficient <= ref_data[31:16];
        refmem_waddr <= {beat_count, 1'b0};
        refmem_wdata <= ref_data[15:0];
      end else if (odd_pending) begin
        refmem_waddr <= {refmem_waddr[8:1], 1'b1};
        refmem_wdata <= odd_coefficient;
      end
    end
  end

  // step state
  // done follows the cycle of the last write, so the banks are complete when it is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= active & !smp_ready & !beats_left & !odd_pending & !start;
      if (start) begin
        active <= 1'b1;
      end else if (!smp_ready & !beats_left & !odd_pending) begin
        active <= 1'b0;
      end
    end
  end

  assign busy = active | done;

  // discard check
  logic step_discarded;
  logic reset_seen;
  logic check_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_discarded <= 1'b0;
      reset_seen <= 1'b1;
      check_enable <= 1'b0;
    end else begin
      if (start) begin
        step_discarded <= discard;
      end
      // the state is unknown until a reset has acted, so the checks wait for one
      check_enable <= reset_seen;
    end
  end

  always @(posedge clk) begin
    if (check_enable) begin
      assert (!(step_discarded && (cap_wen || refmem_wen))) else $error("%m: discarded step writes a memory");
    end
  end

endmodule
