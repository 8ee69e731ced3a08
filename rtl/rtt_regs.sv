module rtt_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        core_alive,
  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic [16:0] cfg_hold,
  input  logic [11:0] status_hold,
  output logic        cal_req,
  output logic        cal_write,
  output logic [8:0]  cal_addr,
  output logic [63:0] cal_wdata,
  input  logic        cal_ack,
  input  logic        cal_refused,
  input  logic [63:0] cal_rdata_hold
);

  typedef enum logic [1:0] {
    CAL_IDLE,
    CAL_REQUEST,
    CAL_RELEASE
  } cal_state_t;

  localparam logic [31:0] ID_VALUE = 32'h5254_5402;
  localparam logic [15:0] SEARCH_RESET = 16'hC030;

  localparam logic [13:0] WORD_ID = 14'd0;
  localparam logic [13:0] WORD_CTRL = 14'd1;
  localparam logic [13:0] WORD_SEARCH = 14'd2;
  localparam logic [13:0] WORD_STATUS = 14'd3;
  localparam logic [13:0] WORD_CAL_ADDR = 14'd4;
  localparam logic [13:0] WORD_CAL_WDATA_LO = 14'd5;
  localparam logic [13:0] WORD_CAL_WDATA_HI = 14'd6;
  localparam logic [13:0] WORD_CAL_RDATA_LO = 14'd7;
  localparam logic [13:0] WORD_CAL_RDATA_HI = 14'd8;
  localparam logic [13:0] WORD_CAL_CMD = 14'd9;

  logic        core_alive_sync;
  logic        cfg_req_sync;
  logic        cal_ack_sync;
  logic [1:0]  alive_settle;
  logic        alive_known;

  logic [13:0] word;
  logic        transfer_open;
  logic        cal_command;
  logic        plain_accept;
  logic        read_accept;
  logic [31:0] read_value;

  cal_state_t  cal_state;
  logic        cal_start;
  logic        cal_finish;
  logic        cal_error;
  logic        cal_error_next;
  logic        cal_read_done;

  logic        ctrl_enable;
  logic [15:0] search;
  logic [31:0] cal_wdata_low;
  logic [31:0] cal_wdata_high;
  logic [31:0] cal_rdata_low;
  logic [31:0] cal_rdata_high;
  logic [11:0] status_copy;
  logic [11:0] status_core;
  logic [31:0] status_read;
  logic        cfg_take;

  logic        write_ctrl;
  logic        write_search;
  logic        write_cal_addr;
  logic        write_wdata_low;
  logic        write_wdata_high;
  logic        status_load;
  logic        read_data_load;

  logic        gclk_ctrl;
  logic        gclk_search;
  logic        gclk_cal_addr;
  logic        gclk_wdata_low;
  logic        gclk_wdata_high;
  logic        gclk_rdata;
  logic        gclk_status;
  logic        gclk_hold;
  logic        gclk_read_data;

  // crossings from the core, alive resetting to 1 so that STATUS reads 0 after rst_reg_n
  rtt_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_alive),
    .q     (core_alive_sync)
  );

  rtt_sync u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  rtt_sync u_cal_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cal_ack),
    .q     (cal_ack_sync)
  );

  // calibration commands wait until the alive synchronizer has settled, to avoid racing a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_settle <= 2'b00;
    end else begin
      alive_settle <= {alive_settle[0], 1'b1};
    end
  end

  assign alive_known = alive_settle[1];

  // transfer decode
  assign word = reg_addr[15:2];
  assign transfer_open = reg_req & !reg_ack;
  assign cal_command = reg_write & (word == WORD_CAL_CMD) & (reg_wdata[1:0] != 2'b00);
  assign plain_accept = transfer_open & !cal_command;
  assign read_accept = plain_accept & !reg_write;

  assign write_ctrl = plain_accept & reg_write & (word == WORD_CTRL);
  assign write_search = plain_accept & reg_write & (word == WORD_SEARCH);
  assign write_cal_addr = plain_accept & reg_write & (word == WORD_CAL_ADDR);
  assign write_wdata_low = plain_accept & reg_write & (word == WORD_CAL_WDATA_LO);
  assign write_wdata_high = plain_accept & reg_write & (word == WORD_CAL_WDATA_HI);

  // calibration handshake
  assign cal_start = (cal_state == CAL_IDLE) & transfer_open & cal_command & alive_known & !cal_ack_sync;
  assign cal_read_done = (cal_state == CAL_REQUEST) & cal_ack_sync & !cal_write & !cal_refused;

  always_comb begin
    cal_finish = 1'b0;
    cal_error_next = cal_error;
    case (cal_state)
      CAL_IDLE: begin
        if (cal_start && !core_alive_sync) begin
          cal_finish = 1'b1;
          cal_error_next = 1'b1;
        end
      end
      CAL_REQUEST: begin
        if (cal_ack_sync) begin
          cal_error_next = cal_refused;
        end else if (!core_alive_sync) begin
          cal_finish = 1'b1;
          cal_error_next = 1'b1;
        end
      end
      CAL_RELEASE: begin
        // a core reset clears the acknowledge and the held read data together, and alive falls
        // ahead of them, so a reset seen before the acknowledge falls fails the command
        if (!core_alive_sync) begin
          cal_error_next = 1'b1;
        end
        if (!cal_ack_sync) begin
          cal_finish = 1'b1;
        end
      end
      default: begin
        cal_finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_state <= CAL_IDLE;
      cal_req <= 1'b0;
      cal_write <= 1'b0;
      cal_error <= 1'b0;
    end else begin
      cal_error <= cal_error_next;
      case (cal_state)
        CAL_IDLE: begin
          if (cal_start && core_alive_sync) begin
            cal_state <= CAL_REQUEST;
            cal_req <= 1'b1;
            cal_write <= reg_wdata[0];
          end
        end
        CAL_REQUEST: begin
          if (cal_ack_sync) begin
            cal_state <= CAL_RELEASE;
            cal_req <= 1'b0;
          end else if (!core_alive_sync) begin
            cal_state <= CAL_IDLE;
            cal_req <= 1'b0;
          end
        end
        CAL_RELEASE: begin
          if (!cal_ack_sync) begin
            cal_state <= CAL_IDLE;
          end
        end
        default: begin
          cal_state <= CAL_IDLE;
          cal_req <= 1'b0;
        end
      endcase
    end
  end

  // register port handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= plain_accept | (transfer_open & cal_finish);
    end
  end

  // core fields read 0 while the core is in reset
  assign status_core = core_alive_sync ? status_copy : 12'd0;
  assign status_read = {16'd0, status_core[11:4], 2'b00, cal_error, !core_alive_sync, status_core[3:0]};

  always_comb begin
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {31'd0, ctrl_enable};
      WORD_SEARCH: read_value = {16'd0, search};
      WORD_STATUS: read_value = status_read;
      WORD_CAL_ADDR: read_value = {23'd0, cal_addr};
      WORD_CAL_WDATA_LO: read_value = cal_wdata_low;
      WORD_CAL_WDATA_HI: read_value = cal_wdata_high;
      WORD_CAL_RDATA_LO: read_value = cal_rdata_low;
      WORD_CAL_RDATA_HI: read_value = cal_rdata_high;
      default: read_value = 32'd0;
    endcase
  end

  // read data is driven only in the acknowledge cycle
  assign read_data_load = read_accept | reg_ack;

  rtt_clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gclk        (gclk_read_data)
  );

  always_ff @(posedge gclk_read_data or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_accept ? read_value : 32'd0;
    end
  end

  // configuration registers
  rtt_clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (write_ctrl),
    .test_enable (scan_en),
    .gclk        (gclk_ctrl)
  );

  always_ff @(posedge gclk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
    end else begin
      ctrl_enable <= reg_wdata[0];
    end
  end

  rtt_clock_gate u_gate_search (
    .clk         (clk),
    .enable      (write_search),
    .test_enable (scan_en),
    .gclk        (gclk_search)
  );

  always_ff @(posedge gclk_search or negedge rst_n) begin
    if (!rst_n) begin
      search <= SEARCH_RESET;
    end else begin
      search <= reg_wdata[15:0];
    end
  end

  // calibration command registers
  rtt_clock_gate u_gate_cal_addr (
    .clk         (clk),
    .enable      (write_cal_addr),
    .test_enable (scan_en),
    .gclk        (gclk_cal_addr)
  );

  always_ff @(posedge gclk_cal_addr or negedge rst_n) begin
    if (!rst_n) begin
      cal_addr <= 9'd0;
    end else begin
      cal_addr <= reg_wdata[8:0];
    end
  end

  rtt_clock_gate u_gate_wdata_low (
    .clk         (clk),
    .enable      (write_wdata_low),
    .test_enable (scan_en),
    .gclk        (gclk_wdata_low)
  );

  always_ff @(posedge gclk_wdata_low or negedge rst_n) begin
    if (!rst_n) begin
      cal_wdata_low <= 32'd0;
    end else begin
      cal_wdata_low <= reg_wdata;
    end
  end

  rtt_clock_gate u_gate_wdata_high (
    .clk         (clk),
    .enable      (write_wdata_high),
    .test_enable (scan_en),
    .gclk        (gclk_wdata_high)
  );

  always_ff @(posedge gclk_wdata_high or negedge rst_n) begin
    if (!rst_n) begin
      cal_wdata_high <= 32'd0;
    end else begin
      cal_wdata_high <= reg_wdata;
    end
  end

  // the port holds off every other transfer until the command completes, so the address and
  // data registers stay stable for the core while the request is up
  assign cal_wdata = {cal_wdata_high, cal_wdata_low};

  rtt_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (cal_read_done),
    .test_enable (scan_en),
    .gclk        (gclk_rdata)
  );

  always_ff @(posedge gclk_rdata or negedge rst_n) begin
    if (!rst_n) begin
      cal_rdata_low <= 32'd0;
      cal_rdata_high <= 32'd0;
    end else begin
      cal_rdata_low <= cal_rdata_hold[31:0];
      cal_rdata_high <= cal_rdata_hold[63:32];
    end
  end

  // configuration and status loop
  assign cfg_take = cfg_req_sync & !cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
    end
  end

  rtt_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (cfg_take),
    .test_enable (scan_en),
    .gclk        (gclk_hold)
  );

  always_ff @(posedge gclk_hold or negedge rst_n) begin
    if (!rst_n) begin
      cfg_hold <= {SEARCH_RESET, 1'b0};
    end else begin
      cfg_hold <= {search, ctrl_enable};
    end
  end

  // status copy, cleared while the core is in reset
  assign status_load = cfg_take | !core_alive_sync;

  rtt_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gclk        (gclk_status)
  );

  always_ff @(posedge gclk_status or negedge rst_n) begin
    if (!rst_n) begin
      status_copy <= 12'd0;
    end else begin
      status_copy <= core_alive_sync ? status_hold : 12'd0;
    end
  end

endmodule
