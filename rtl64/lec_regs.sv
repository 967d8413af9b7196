// Register file

module lec_regs #(
  parameter logic [15:0] CHIP_ID  = 16'h0000,
  parameter logic [15:0] REVISION = 16'h0000
) (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        scan_en,

  input  logic        req_next,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [6:0]  req_addr,
  input  logic [15:0] req_wdata,
  output logic [15:0] req_rdata,

  output logic [31:0] chan_enable,
  output logic [31:0] chan_alaw,
  output logic [31:0] chan_freeze,
  output logic [31:0] chan_nlp_en,
  output logic [31:0] chan_bypass,
  output logic [15:0] mu,
  output logic        core_rst,
  output logic        tdm_rst,

  input  logic        overrun,
  input  logic [31:0] chan_initialized,
  input  logic        status_valid,
  input  logic [4:0]  status_channel,
  input  logic        status_double_talk,
  input  logic        status_nlp_active,
  input  logic        pass_done_next,
  input  logic        overrun_next,
  input  logic        pass_done,
  input  logic [8:0]  pass_cycles,

  output logic        irq_n
);

  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CTRL          = 7'h01;
  localparam logic [6:0] ADDR_STATUS        = 7'h02;
  localparam logic [6:0] ADDR_IRQ_EN        = 7'h03;
  localparam logic [6:0] ADDR_OVERRUN_COUNT = 7'h04;
  localparam logic [6:0] ADDR_MU            = 7'h05;
  localparam logic [6:0] ADDR_PASS_CYCLES   = 7'h06;
  localparam logic [6:0] ADDR_PASS_COUNT    = 7'h07;
  localparam logic [6:0] ADDR_REVISION      = 7'h08;
  localparam logic [1:0] BANK_CHAN_CTRL     = 2'b01;
  localparam logic [1:0] BANK_CHAN_STATUS   = 2'b10;
  localparam logic [14:0] MU_RESET          = 15'h4000;

  logic        write_strobe;
  logic [4:0]  channel;
  logic        core_reset_active;
  logic [3:0]  core_reset_count;
  logic        overrun_flag;
  logic        irq_enable;
  logic [15:0] overrun_count;
  logic [14:0] mu_value;
  logic [8:0]  pass_cycles_max;
  logic [15:0] pass_count;
  logic [31:0] chan_double_talk;
  logic [31:0] chan_nlp_active;
  logic        control_clock_enable_q;
  logic        status_clock_enable_q;
  logic        clk_control;
  logic        clk_status;
  logic [15:0] revision;

  // Decode writes
  assign write_strobe = req_valid & req_write;
  assign channel = req_addr[4:0];

  // Gate the control registers, open in every req_valid cycle
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      control_clock_enable_q <= 1'b0;
    end else begin
      control_clock_enable_q <= req_next;
    end
  end

  lec_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_clock_enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  // Gate the status and counters, open in every req_valid, pass_done and overrun cycle
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      status_clock_enable_q <= 1'b0;
    end else begin
      status_clock_enable_q <= req_next | pass_done_next | overrun_next;
    end
  end

  lec_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_clock_enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_status)
  );

  // Core reset, exactly 16 cycles from the write
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      core_reset_active <= 1'b0;
      core_reset_count <= '0;
    end else if (write_strobe && req_addr == ADDR_CTRL && req_wdata[0]) begin
      core_reset_active <= 1'b1;
      core_reset_count <= '0;
    end else if (core_reset_active) begin
      core_reset_count <= core_reset_count + 4'd1;
      if (core_reset_count == 4'd15) begin
        core_reset_active <= 1'b0;
      end
    end
  end

  assign core_rst = core_reset_active;

  // TDM reset bit
  always_ff @(posedge clk_control or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      tdm_rst <= 1'b0;
    end else if (write_strobe && req_addr == ADDR_CTRL) begin
      tdm_rst <= req_wdata[1];
    end
  end

  // Overrun flag, sticky; a new overrun wins over a clear in the same cycle
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      overrun_flag <= 1'b0;
    end else if (overrun) begin
      overrun_flag <= 1'b1;
    end else if (write_strobe && req_addr == ADDR_STATUS && req_wdata[0]) begin
      overrun_flag <= 1'b0;
    end
  end

  // Interrupt enable
  always_ff @(posedge clk_control or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      irq_enable <= 1'b0;
    end else if (write_strobe && req_addr == ADDR_IRQ_EN) begin
      irq_enable <= req_wdata[0];
    end
  end

  // Overrun count, saturating; an overrun in the clearing cycle counts after the clear
  logic        overrun_count_clear;
  logic [15:0] overrun_count_base;

  assign overrun_count_clear = write_strobe && req_addr == ADDR_OVERRUN_COUNT;
  assign overrun_count_base = overrun_count_clear ? 16'd0 : overrun_count;

  always_ff @(posedge clk_status or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      overrun_count <= '0;
    end else if (overrun && overrun_count_base != 16'hFFFF) begin
      overrun_count <= overrun_count_base + 16'd1;
    end else begin
      overrun_count <= overrun_count_base;
    end
  end

  // Step size
  always_ff @(posedge clk_control or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      mu_value <= MU_RESET;
    end else if (write_strobe && req_addr == ADDR_MU) begin
      mu_value <= req_wdata[14:0];
    end
  end

  assign mu = {1'b0, mu_value};

  // Longest pass; a pass that ends in the clearing cycle starts the new maximum
  logic       pass_cycles_clear;
  logic [8:0] pass_cycles_base;

  assign pass_cycles_clear = write_strobe && req_addr == ADDR_PASS_CYCLES;
  assign pass_cycles_base = pass_cycles_clear ? 9'd0 : pass_cycles_max;

  always_ff @(posedge clk_status or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      pass_cycles_max <= '0;
    end else if (pass_done && pass_cycles > pass_cycles_base) begin
      pass_cycles_max <= pass_cycles;
    end else begin
      pass_cycles_max <= pass_cycles_base;
    end
  end

  // Pass count, wrapping; a pass that ends in the clearing cycle counts after the clear
  logic        pass_count_clear;
  logic [15:0] pass_count_base;

  assign pass_count_clear = write_strobe && req_addr == ADDR_PASS_COUNT;
  assign pass_count_base = pass_count_clear ? 16'd0 : pass_count;

  always_ff @(posedge clk_status or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      pass_count <= '0;
    end else if (pass_done) begin
      pass_count <= pass_count_base + 16'd1;
    end else begin
      pass_count <= pass_count_base;
    end
  end

  // Channel control
  always_ff @(posedge clk_control or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      chan_enable <= '0;
      chan_alaw <= '0;
      chan_freeze <= '0;
      chan_nlp_en <= '0;
      chan_bypass <= '0;
    end else if (write_strobe && req_addr[6:5] == BANK_CHAN_CTRL) begin
      chan_enable[channel] <= req_wdata[0];
      chan_alaw[channel] <= req_wdata[1];
      chan_freeze[channel] <= req_wdata[2];
      chan_nlp_en[channel] <= req_wdata[3];
      chan_bypass[channel] <= req_wdata[4];
    end
  end

  // Channel status from the last pass
  always_ff @(posedge clk_status or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      chan_double_talk <= '0;
      chan_nlp_active <= '0;
    end else if (status_valid) begin
      chan_double_talk[status_channel] <= status_double_talk;
      chan_nlp_active[status_channel] <= status_nlp_active;
    end
  end

  // Interrupt output
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      irq_n <= 1'b1;
    end else begin
      irq_n <= ~(overrun_flag & irq_enable);
    end
  end

  // Take the revision from its tie cells
  lec_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .value (revision)
  );

  // Read mux
  always_comb begin
    req_rdata = '0;
    case (req_addr)
      ADDR_ID:            req_rdata = CHIP_ID;
      ADDR_CTRL:          req_rdata = {14'd0, tdm_rst, core_reset_active};
      ADDR_STATUS:        req_rdata = {15'd0, overrun_flag};
      ADDR_IRQ_EN:        req_rdata = {15'd0, irq_enable};
      ADDR_OVERRUN_COUNT: req_rdata = overrun_count;
      ADDR_MU:            req_rdata = mu;
      ADDR_PASS_CYCLES:   req_rdata = {7'd0, pass_cycles_max};
      ADDR_PASS_COUNT:    req_rdata = pass_count;
      ADDR_REVISION:      req_rdata = revision;
      default: begin
        if (req_addr[6:5] == BANK_CHAN_CTRL) begin
          req_rdata = {11'd0, chan_bypass[channel], chan_nlp_en[channel], chan_freeze[channel], chan_alaw[channel],
                       chan_enable[channel]};
        end else if (req_addr[6:5] == BANK_CHAN_STATUS) begin
          req_rdata = {13'd0, chan_nlp_active[channel], chan_double_talk[channel], chan_initialized[channel]};
        end
      end
    endcase
  end

endmodule
