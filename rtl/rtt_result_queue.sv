module rtt_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic [2:0]  count,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  logic [3:0][63:0] entries;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic             pop;

  assign res_valid = (count != 3'd0);
  assign pop = res_valid && res_ready;
  assign res_data = entries[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        entries[write_pointer] <= push_data;
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // overflow check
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
      assert (!(push && (count == 3'd4))) else $error("%m: result pushed into a full queue");
    end
  end

endmodule
