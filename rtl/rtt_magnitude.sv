module rtt_magnitude (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        bank,
  input  logic        acc_add,
  input  logic [7:0]  nf_start,
  output logic        done,
  output logic        busy,
  input  logic        z_valid,
  input  logic [7:0]  z_index,
  input  logic [15:0] z_i,
  input  logic [15:0] z_q,
  output logic        mag_wen,
  output logic [7:0]  mag_waddr,
  output logic [31:0] mag_wdata,
  output logic        mag_wbank,
  output logic        acc_wen,
  output logic [7:0]  acc_waddr,
  output logic [31:0] acc_wdata,
  output logic        acc_ren,
  output logic [7:0]  acc_raddr,
  input  logic [31:0] acc_rdata,
  output logic [31:0] nf,
  output logic [31:0] peak,
  output logic [7:0]  peak_index,
  output logic [31:0] acc_nf,
  output logic [31:0] acc_peak,
  output logic [7:0]  acc_peak_index
);

  logic        running;
  logic        add_mode;
  logic        read_mode;
  logic [7:0]  window_start;

  logic               point_valid;
  logic [7:0]         point_index;
  logic signed [11:0] point_i;
  logic signed [11:0] point_q;
  logic               square_valid;
  logic [7:0]         square_index;
  logic [22:0]        square_i;
  logic [22:0]        square_q;
  logic               power_in_window;
  logic               raw_valid;
  logic [7:0]         raw_index;
  logic [32:0]        raw_sum;
  logic               raw_in_window;
  logic [31:0]        saturated_sum;
  logic               sum_in_window;
  logic [37:0]        power_total;
  logic [37:0]        sum_total;
  logic               power_update;
  logic               sum_update;
  logic               point_clock;
  logic               square_clock;
  logic               power_clock;
  logic               raw_clock;
  logic               write_clock;
  logic               power_total_clock;
  logic               sum_total_clock;

  // busy covers only the points in the pipeline, so the clock stops between them
  // the gate enable adds z_valid to load the first stage
  // each stage's data registers have a gate of their own, opened by the valid that loads them
  assign busy = point_valid || square_valid || mag_wen || raw_valid || acc_wen || done;
  assign read_mode = start ? acc_add : add_mode;

  // step control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      add_mode <= 1'b0;
      mag_wbank <= 1'b0;
      window_start <= '0;
    end else begin
      done <= acc_wen && (acc_waddr == 8'd255);
      if (start) begin
        running <= 1'b1;
        add_mode <= acc_add;
        mag_wbank <= bank;
        window_start <= (nf_start > 8'd192) ? 8'd192 : nf_start;
      end else if (done) begin
        running <= 1'b0;
      end
    end
  end

  // input register and accumulated read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      acc_ren <= 1'b0;
    end else begin
      point_valid <= z_valid;
      acc_ren <= z_valid && read_mode;
    end
  end

  rtt_clock_gate u_gate_point (
    .clk         (clk),
    .enable      (z_valid),
    .test_enable (scan_en),
    .gclk        (point_clock)
  );

  always_ff @(posedge point_clock or negedge rst_n) begin
    if (!rst_n) begin
      point_index <= '0;
      point_i <= '0;
      point_q <= '0;
      acc_raddr <= '0;
    end else begin
      point_index <= z_index;
      point_i <= z_i[11:0];
      point_q <= z_q[11:0];
      if (read_mode) begin
        acc_raddr <= z_index;
      end
    end
  end

  // squares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= point_valid;
    end
  end

  rtt_clock_gate u_gate_square (
    .clk         (clk),
    .enable      (point_valid),
    .test_enable (scan_en),
    .gclk        (square_clock)
  );

  always_ff @(posedge square_clock or negedge rst_n) begin
    if (!rst_n) begin
      square_index <= '0;
      square_i <= '0;
      square_q <= '0;
    end else begin
      square_index <= point_index;
      square_i <= point_i * point_i;
      square_q <= point_q * point_q;
    end
  end

  // power, written to the magnitude bank
  // the low byte of the power is always zero and stays in the word to keep the 32-bit scale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_wen <= 1'b0;
    end else begin
      mag_wen <= square_valid;
    end
  end

  rtt_clock_gate u_gate_power (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gclk        (power_clock)
  );

  always_ff @(posedge power_clock or negedge rst_n) begin
    if (!rst_n) begin
      mag_waddr <= '0;
      mag_wdata <= '0;
    end else begin
      mag_waddr <= square_index;
      mag_wdata <= {{1'b0, square_i} + {1'b0, square_q}, 8'd0};
    end
  end

  // saturating sum, written to the accumulated memory
  // the sum is registered before saturation, so the write to port A comes two cycles after the
  // read data
  assign power_in_window = ({1'b0, mag_waddr} - {1'b0, window_start}) < 9'd64;
  assign saturated_sum = raw_sum[32] ? 32'hffff_ffff : raw_sum[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      acc_wen <= 1'b0;
    end else begin
      raw_valid <= mag_wen;
      acc_wen <= raw_valid;
    end
  end

  rtt_clock_gate u_gate_raw (
    .clk         (clk),
    .enable      (mag_wen),
    .test_enable (scan_en),
    .gclk        (raw_clock)
  );

  always_ff @(posedge raw_clock or negedge rst_n) begin
    if (!rst_n) begin
      raw_index <= '0;
      raw_sum <= '0;
      raw_in_window <= 1'b0;
    end else begin
      raw_index <= mag_waddr;
      raw_sum <= {1'b0, mag_wdata} + {1'b0, add_mode ? acc_rdata : 32'd0};
      raw_in_window <= power_in_window;
    end
  end

  rtt_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (raw_valid),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      acc_waddr <= '0;
      acc_wdata <= '0;
      sum_in_window <= 1'b0;
    end else begin
      acc_waddr <= raw_index;
      acc_wdata <= saturated_sum;
      sum_in_window <= raw_in_window;
    end
  end

  // noise floor and peak of the step
  assign power_update = start || mag_wen;

  rtt_clock_gate u_gate_power_total (
    .clk         (clk),
    .enable      (power_update),
    .test_enable (scan_en),
    .gclk        (power_total_clock)
  );

  always_ff @(posedge power_total_clock or negedge rst_n) begin
    if (!rst_n) begin
      power_total <= '0;
      peak <= '0;
      peak_index <= '0;
    end else if (start) begin
      power_total <= '0;
      peak <= '0;
      peak_index <= '0;
    end else begin
      if (power_in_window) begin
        power_total <= power_total + 38'(mag_wdata);
      end
      if (mag_wdata > peak) begin
        peak <= mag_wdata;
        peak_index <= mag_waddr;
      end
    end
  end

  // noise floor and peak of the sum
  assign sum_update = start || acc_wen;

  rtt_clock_gate u_gate_sum_total (
    .clk         (clk),
    .enable      (sum_update),
    .test_enable (scan_en),
    .gclk        (sum_total_clock)
  );

  always_ff @(posedge sum_total_clock or negedge rst_n) begin
    if (!rst_n) begin
      sum_total <= '0;
      acc_peak <= '0;
      acc_peak_index <= '0;
    end else if (start) begin
      sum_total <= '0;
      acc_peak <= '0;
      acc_peak_index <= '0;
    end else begin
      if (sum_in_window) begin
        sum_total <= sum_total + 38'(acc_wdata);
      end
      if (acc_wdata > acc_peak) begin
        acc_peak <= acc_wdata;
        acc_peak_index <= acc_waddr;
      end
    end
  end

  assign nf = power_total[37:6];
  assign acc_nf = sum_total[37:6];

  // point checks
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
      assert (!(z_valid && !running && !start)) else $error("%m: point outside a step");
      assert (!z_valid || ((z_i[15:11] == {5{z_i[11]}}) && (z_q[15:11] == {5{z_q[11]}}))) else $error("%m: point outside the 12-bit range");
      assert (!(acc_wen && acc_ren && (acc_waddr == acc_raddr))) else $error("%m: accumulated write and read at one address");
    end
  end

endmodule
