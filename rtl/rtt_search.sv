module rtt_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  thr_scale,
  input  logic [31:0] nf,
  input  logic [31:0] peak,
  input  logic [7:0]  peak_index,
  output logic        done,
  output logic        busy,
  output logic [11:0] edge_pos,
  output logic        nopath,
  output logic        at_start,
  output logic        mem_ren,
  output logic [7:0]  mem_raddr,
  input  logic [31:0] mem_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    SCALE,
    CHECK,
    ISSUE,
    WAIT,
    COMPARE,
    REACHED,
    SETUP,
    DIVIDE
  } state_t;

  state_t state;
  logic [2:0] step;
  logic [7:0] scale;
  logic [23:0] floor_upper;
  logic [31:0] product;
  logic [23:0] threshold;
  logic [23:0] limit;
  logic [23:0] above;
  logic [23:0] current;
  logic [7:0] lag;
  logic lag_zero;
  logic [23:0] value;
  logic below;
  logic [23:0] remainder;
  logic [23:0] divisor;
  logic [24:0] doubled;
  logic [25:0] difference;
  logic [2:0] quotient;
  logic unused;

  // threshold product, one bit of the scale a cycle
  assign limit = (product[31:28] != 4'd0) ? 24'hFFFFFF : product[27:4];

  // walk compare
  // the enable of the next read follows from the read data in the cycle it arrives, while its
  // address already waits in mem_raddr and only the state depends on the compare
  assign value = mem_rdata[31:8];
  assign below = value < threshold;
  assign mem_ren = (state == ISSUE) | ((state == COMPARE) & !below & !lag_zero);
  assign lag_zero = lag == 8'd0;

  // fraction divider
  assign doubled = {remainder, 1'b0};
  assign difference = {1'b0, doubled} - {2'b00, divisor};

  // low bits take no part
  assign unused = ^{nf[7:0], peak[7:0], mem_rdata[7:0], difference[24]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      scale <= '0;
      floor_upper <= '0;
      product <= '0;
      threshold <= '0;
      above <= '0;
      current <= '0;
      lag <= '0;
      mem_raddr <= '0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      edge_pos <= '0;
      nopath <= 1'b0;
      at_start <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCALE;
            step <= '0;
            scale <= thr_scale;
            floor_upper <= nf[31:8];
            product <= '0;
            above <= peak[31:8];
            lag <= peak_index;
          end
        end

        SCALE: begin
          product <= {product[30:0], 1'b0} + (scale[7] ? {8'd0, floor_upper} : 32'd0);
          scale <= {scale[6:0], 1'b0};
          step <= step + 3'd1;
          if (step == 3'd7) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          threshold <= limit;
          current <= above;
          mem_raddr <= lag - 8'd1;
          if (above < limit) begin
            state <= IDLE;
            edge_pos <= {lag, 4'd0};
            nopath <= 1'b1;
            at_start <= 1'b0;
            done <= 1'b1;
          end else if (lag_zero) begin
            state <= IDLE;
            edge_pos <= '0;
            nopath <= 1'b0;
            at_start <= 1'b1;
            done <= 1'b1;
          end else begin
            state <= ISSUE;
          end
        end

        ISSUE: begin
          state <= WAIT;
          lag <= lag - 8'd1;
          mem_raddr <= mem_raddr - 8'd1;
        end

        WAIT: begin
          state <= COMPARE;
        end

        COMPARE: begin
          above <= current;
          current <= value;
          lag <= lag - 8'd1;
          mem_raddr <= mem_raddr - 8'd1;
          if (below) begin
            state <= SETUP;
          end else if (lag_zero) begin
            state <= REACHED;
          end else begin
            state <= WAIT;
          end
        end

        REACHED: begin
          state <= IDLE;
          edge_pos <= '0;
          nopath <= 1'b0;
          at_start <= 1'b1;
          done <= 1'b1;
        end

        SETUP: begin
          state <= DIVIDE;
          step <= '0;
          remainder <= threshold - current;
          divisor <= above - current;
          quotient <= '0;
        end

        DIVIDE: begin
          step <= step + 3'd1;
          quotient <= {quotient[1:0], !difference[25]};
          remainder <= difference[25] ? doubled[23:0] : difference[23:0];
          if (step == 3'd3) begin
            state <= IDLE;
            edge_pos <= {lag + 8'd1, quotient, !difference[25]};
            nopath <= 1'b0;
            at_start <= 1'b0;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE) | done;

endmodule
