// Kupa-LEC-64 core partition

module lec_core64 #(
  parameter int          LANES    = 4,
  parameter int          TAPS     = 512,
  parameter logic [15:0] CHIP_ID  = 16'h4C36,
  parameter logic [15:0] REVISION = 16'h0100
) (
  input  logic       clk,
  input  logic       tdm_bclk,
  input  logic       tdm_fsync,
  input  logic       tdm_rin,
  input  logic       tdm_sin,
  output logic       tdm_sout,
  output logic       tdm_rout,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       rst_n,
  output logic       irq_n,
  input  logic       tclk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [5:0] scan_in,
  output logic [5:0] scan_out
);

  localparam int ADDR_BITS = $clog2(2 * TAPS);

  // Scan chains are stitched by the flow
  assign scan_out = 6'b0;

  // Select the functional or test clocks
  logic clk_root;
  logic bclk_root;
  logic sclk_root;

  lec_clock_mux u_clkmux_clk (
    .clk_func  (clk),
    .clk_test  (tclk),
    .test_mode (test_mode),
    .clk_out   (clk_root)
  );

  lec_clock_mux u_clkmux_bclk (
    .clk_func  (tdm_bclk),
    .clk_test  (tclk),
    .test_mode (test_mode),
    .clk_out   (bclk_root)
  );

  lec_clock_mux u_clkmux_sclk (
    .clk_func  (spi_sclk),
    .clk_test  (tclk),
    .test_mode (test_mode),
    .clk_out   (sclk_root)
  );

  // Synchronize the chip reset
  logic clk_rst_n;
  logic bclk_rst_n;
  logic bclk_rst_n_async;
  logic core_rst;
  logic tdm_rst;

  lec_reset_sync u_rst_clk (
    .clk         (clk_root),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (clk_rst_n)
  );

  assign bclk_rst_n_async = rst_n & ~(tdm_rst & ~test_mode);

  lec_reset_sync u_rst_bclk (
    .clk         (bclk_root),
    .rst_n_async (bclk_rst_n_async),
    .test_mode   (test_mode),
    .rst_n_out   (bclk_rst_n)
  );

  // Register the core reset, bypassed in test mode
  logic core_rst_n_q;
  logic core_rst_n;

  always_ff @(posedge clk_root or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      core_rst_n_q <= 1'b0;
    end else begin
      core_rst_n_q <= ~core_rst;
    end
  end

  assign core_rst_n = test_mode ? clk_rst_n : core_rst_n_q;

  // Gate the lane and channel-unit clocks
  logic lane_clock_enable;
  logic chan_clock_enable;
  logic clk_lane;
  logic clk_chan;

  lec_clock_gate u_gate_lane (
    .clk         (clk_root),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lane)
  );

  lec_clock_gate u_gate_chan (
    .clk         (clk_root),
    .enable      (chan_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_chan)
  );

  // SPI and registers
  logic        req_next;
  logic        req_valid;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_wdata;
  logic [15:0] req_rdata;
  logic [31:0] chan_enable;
  logic [31:0] chan_alaw;
  logic [31:0] chan_freeze;
  logic [31:0] chan_nlp_en;
  logic [31:0] chan_bypass;
  logic [15:0] mu;
  logic        overrun_next;
  logic        overrun;
  logic [31:0] chan_initialized;
  logic        status_valid;
  logic [4:0]  status_channel;
  logic        status_double_talk;
  logic        status_nlp_active;
  logic        regs_pass_done_next;
  logic        regs_pass_done;
  logic [8:0]  pass_cycles;

  lec_spi u_spi (
    .sclk      (sclk_root),
    .cs_n      (spi_cs_n),
    .mosi      (spi_mosi),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .miso      (spi_miso),
    .clk       (clk_root),
    .clk_rst_n (clk_rst_n),
    .scan_en   (scan_en),
    .req_next  (req_next),
    .req_valid (req_valid),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .req_rdata (req_rdata)
  );

  lec_regs #(
    .CHIP_ID  (CHIP_ID),
    .REVISION (REVISION)
  ) u_regs (
    .clk                (clk_root),
    .clk_rst_n          (clk_rst_n),
    .scan_en            (scan_en),
    .req_next           (req_next),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_rdata          (req_rdata),
    .chan_enable        (chan_enable),
    .chan_alaw          (chan_alaw),
    .chan_freeze        (chan_freeze),
    .chan_nlp_en        (chan_nlp_en),
    .chan_bypass        (chan_bypass),
    .mu                 (mu),
    .core_rst           (core_rst),
    .tdm_rst            (tdm_rst),
    .overrun_next       (overrun_next),
    .overrun            (overrun),
    .chan_initialized   (chan_initialized),
    .status_valid       (status_valid),
    .status_channel     (status_channel),
    .status_double_talk (status_double_talk),
    .status_nlp_active  (status_nlp_active),
    .pass_done_next     (regs_pass_done_next),
    .pass_done          (regs_pass_done),
    .pass_cycles        (pass_cycles),
    .irq_n              (irq_n)
  );

  // TDM ports
  logic       arrival_next;
  logic       arrival_valid;
  logic [4:0] arrival_slot;
  logic [7:0] arrival_rin;
  logic [7:0] arrival_sin;
  logic       out_load_next;
  logic       out_load;
  logic [4:0] out_slot;
  logic [7:0] out_sout;
  logic [7:0] out_rout;

  lec_tdm u_tdm (
    .bclk          (bclk_root),
    .bclk_rst_n    (bclk_rst_n),
    .fsync         (tdm_fsync),
    .rin           (tdm_rin),
    .sin           (tdm_sin),
    .sout          (tdm_sout),
    .rout          (tdm_rout),
    .clk           (clk_root),
    .clk_rst_n     (core_rst_n),
    .scan_en       (scan_en),
    .arrival_next  (arrival_next),
    .arrival_valid (arrival_valid),
    .arrival_slot  (arrival_slot),
    .arrival_rin   (arrival_rin),
    .arrival_sin   (arrival_sin),
    .out_load_next (out_load_next),
    .out_load      (out_load),
    .out_slot      (out_slot),
    .out_sout      (out_sout),
    .out_rout      (out_rout)
  );

  // Sequencer
  logic               pass_start;
  logic               pass_init;
  logic [4:0]         pass_channel;
  logic               pass_alaw;
  logic               pass_freeze;
  logic               pass_nlp_en;
  logic               pass_bypass;
  logic [15:0]        pass_mu;
  logic               params_valid;
  logic signed [15:0] lane_step;
  logic [5:0]         lane_shift;
  logic [7:0]         lane_floor;
  logic [2:0]         lane_gain_shift;
  logic signed [15:0] lane_x_new;
  logic [7:0]         lane_head;
  logic               lanes_done;
  logic               unit_pass_done;
  logic               unit_double_talk;
  logic               unit_nlp_active;
  logic               cu_busy;
  logic               access_valid;
  logic               access_store;
  logic [4:0]         access_channel;
  logic [7:0]         access_rin;
  logic [7:0]         access_sin;
  logic               access_ready;
  logic               access_done;
  logic [7:0]         access_sout;
  logic [7:0]         access_rout;

  logic               lane_init;
  logic               coef_enable;
  logic               coef_write;
  logic [ADDR_BITS-1:0] coef_addr;
  logic               hist_enable;
  logic               hist_write;
  logic [ADDR_BITS-1:0] hist_addr;
  logic [1:0]         hist_offset;
  logic               hist_shift;
  logic               hist_first;
  logic               tap_valid;
  logic [1:0]         tap_phase;
  logic               tap_first;
  logic               tap_last;

  lec_sequencer #(
    .TAPS (TAPS)
  ) u_seq (
    .clk                (clk_root),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .arrival_next       (arrival_next),
    .arrival_valid      (arrival_valid),
    .arrival_slot       (arrival_slot),
    .arrival_rin        (arrival_rin),
    .arrival_sin        (arrival_sin),
    .out_load_next      (out_load_next),
    .out_load           (out_load),
    .out_slot           (out_slot),
    .out_sout           (out_sout),
    .out_rout           (out_rout),
    .chan_enable        (chan_enable),
    .chan_alaw          (chan_alaw),
    .chan_freeze        (chan_freeze),
    .chan_nlp_en        (chan_nlp_en),
    .chan_bypass        (chan_bypass),
    .mu                 (mu),
    .overrun_next       (overrun_next),
    .overrun            (overrun),
    .chan_initialized   (chan_initialized),
    .status_valid       (status_valid),
    .status_channel     (status_channel),
    .status_double_talk (status_double_talk),
    .status_nlp_active  (status_nlp_active),
    .pass_done_next     (regs_pass_done_next),
    .pass_done          (regs_pass_done),
    .pass_cycles        (pass_cycles),
    .pass_start         (pass_start),
    .pass_init          (pass_init),
    .pass_channel       (pass_channel),
    .pass_alaw          (pass_alaw),
    .pass_freeze        (pass_freeze),
    .pass_nlp_en        (pass_nlp_en),
    .pass_bypass        (pass_bypass),
    .pass_mu            (pass_mu),
    .params_valid       (params_valid),
    .lane_head          (lane_head),
    .lanes_done         (lanes_done),
    .unit_pass_done     (unit_pass_done),
    .unit_double_talk   (unit_double_talk),
    .unit_nlp_active    (unit_nlp_active),
    .cu_busy            (cu_busy),
    .access_valid       (access_valid),
    .access_store       (access_store),
    .access_channel     (access_channel),
    .access_rin         (access_rin),
    .access_sin         (access_sin),
    .access_ready       (access_ready),
    .access_done        (access_done),
    .access_sout        (access_sout),
    .access_rout        (access_rout),
    .lane_init          (lane_init),
    .coef_enable        (coef_enable),
    .coef_write         (coef_write),
    .coef_addr          (coef_addr),
    .hist_enable        (hist_enable),
    .hist_write         (hist_write),
    .hist_addr          (hist_addr),
    .hist_offset        (hist_offset),
    .hist_shift         (hist_shift),
    .hist_first         (hist_first),
    .tap_valid          (tap_valid),
    .tap_phase          (tap_phase),
    .tap_first          (tap_first),
    .tap_last           (tap_last),
    .lane_clock_enable  (lane_clock_enable),
    .chan_clock_enable  (chan_clock_enable)
  );

  // Lanes and their memories
  logic [LANES*40-1:0] lane_acc_y;
  logic [LANES*31-1:0] lane_acc_d;
  logic [LANES*15-1:0] lane_wmax;
  logic [LANES*15-1:0] lane_xmax;
  logic [15:0]         lane_sample [LANES+1];

  logic                coef_mem_enable [LANES];
  logic                coef_mem_write  [LANES];
  logic [ADDR_BITS-1:0] coef_mem_addr  [LANES];
  logic [63:0]         coef_mem_wdata  [LANES];
  logic [63:0]         coef_mem_wmask  [LANES];
  logic [63:0]         coef_mem_rdata  [LANES];
  logic                hist_mem_enable [LANES];
  logic                hist_mem_write  [LANES];
  logic [ADDR_BITS-1:0] hist_mem_addr  [LANES];
  logic [63:0]         hist_mem_wdata  [LANES];
  logic [63:0]         hist_mem_wmask  [LANES];
  logic [63:0]         hist_mem_rdata  [LANES];

  assign lane_sample[0] = lane_x_new;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    lec_lane #(
      .TAPS (TAPS)
    ) u_lane (
      .clk             (clk_lane),
      .rst_n           (core_rst_n),
      .step            (lane_step),
      .shift           (lane_shift),
      .gain_floor      (lane_floor),
      .gain_shift      (lane_gain_shift),
      .sample_in       (lane_sample[k]),
      .sample_out      (lane_sample[k+1]),
      .cmd_init        (lane_init),
      .cmd_coef_enable (coef_enable),
      .cmd_coef_write  (coef_write),
      .cmd_coef_addr   (coef_addr),
      .cmd_hist_enable (hist_enable),
      .cmd_hist_write  (hist_write),
      .cmd_hist_addr   (hist_addr),
      .cmd_hist_offset (hist_offset),
      .cmd_hist_shift  (hist_shift),
      .cmd_hist_first  (hist_first),
      .cmd_tap_valid   (tap_valid),
      .cmd_tap_phase   (tap_phase),
      .cmd_tap_first   (tap_first),
      .cmd_tap_last    (tap_last),
      .coef_enable     (coef_mem_enable[k]),
      .coef_write      (coef_mem_write[k]),
      .coef_addr       (coef_mem_addr[k]),
      .coef_wdata      (coef_mem_wdata[k]),
      .coef_wmask      (coef_mem_wmask[k]),
      .coef_rdata      (coef_mem_rdata[k]),
      .hist_enable     (hist_mem_enable[k]),
      .hist_write      (hist_mem_write[k]),
      .hist_addr       (hist_mem_addr[k]),
      .hist_wdata      (hist_mem_wdata[k]),
      .hist_wmask      (hist_mem_wmask[k]),
      .hist_rdata      (hist_mem_rdata[k]),
      .acc_y           (lane_acc_y[40*k +: 40]),
      .acc_d           (lane_acc_d[31*k +: 31]),
      .wmax            (lane_wmax[15*k +: 15]),
      .xmax            (lane_xmax[15*k +: 15])
    );
  end

  // Take the 1024-word macros at 512 taps and the 2048-word ones at 1024
  // Each size has its own loop, empty at the other tail length, because a generate branch inside one loop would
  // add a level to the instance paths that the floorplan and the sign-off match.
  localparam int SHORT_LANES = (TAPS == 512) ? LANES : 0;
  localparam int LONG_LANES  = (TAPS == 512) ? 0 : LANES;

  for (genvar k = 0; k < SHORT_LANES; k++) begin : u_coef
    lec_sram_1024x64 u_sram (
      .clk       (clk_lane),
      .test_mode (test_mode),
      .enable    (coef_mem_enable[k]),
      .write     (coef_mem_write[k]),
      .addr      (coef_mem_addr[k]),
      .wdata     (coef_mem_wdata[k]),
      .wmask     (coef_mem_wmask[k]),
      .rdata     (coef_mem_rdata[k])
    );
  end

  for (genvar k = 0; k < SHORT_LANES; k++) begin : u_hist
    lec_sram_1024x64 u_sram (
      .clk       (clk_lane),
      .test_mode (test_mode),
      .enable    (hist_mem_enable[k]),
      .write     (hist_mem_write[k]),
      .addr      (hist_mem_addr[k]),
      .wdata     (hist_mem_wdata[k]),
      .wmask     (hist_mem_wmask[k]),
      .rdata     (hist_mem_rdata[k])
    );
  end

  for (genvar k = 0; k < LONG_LANES; k++) begin : u_coef_long
    lec_sram_2048x64 u_sram (
      .clk       (clk_lane),
      .test_mode (test_mode),
      .enable    (coef_mem_enable[k]),
      .write     (coef_mem_write[k]),
      .addr      (coef_mem_addr[k]),
      .wdata     (coef_mem_wdata[k]),
      .wmask     (coef_mem_wmask[k]),
      .rdata     (coef_mem_rdata[k])
    );
  end

  for (genvar k = 0; k < LONG_LANES; k++) begin : u_hist_long
    lec_sram_2048x64 u_sram (
      .clk       (clk_lane),
      .test_mode (test_mode),
      .enable    (hist_mem_enable[k]),
      .write     (hist_mem_write[k]),
      .addr      (hist_mem_addr[k]),
      .wdata     (hist_mem_wdata[k]),
      .wmask     (hist_mem_wmask[k]),
      .rdata     (hist_mem_rdata[k])
    );
  end

  // Channel unit and its state memory
  logic        state_enable;
  logic        state_write;
  logic [7:0]  state_addr;
  logic [63:0] state_wdata;
  logic [63:0] state_wmask;
  logic [63:0] state_rdata;

  lec_channel_unit #(
    .LANES (LANES),
    .TAPS  (TAPS)
  ) u_chan (
    .clk                (clk_chan),
    .rst_n              (core_rst_n),
    .state_enable       (state_enable),
    .state_write        (state_write),
    .state_addr         (state_addr),
    .state_wdata        (state_wdata),
    .state_wmask        (state_wmask),
    .state_rdata        (state_rdata),
    .pass_start         (pass_start),
    .pass_init          (pass_init),
    .pass_channel       (pass_channel),
    .pass_alaw          (pass_alaw),
    .pass_freeze        (pass_freeze),
    .pass_nlp_en        (pass_nlp_en),
    .pass_bypass        (pass_bypass),
    .pass_mu            (pass_mu),
    .params_valid       (params_valid),
    .lane_step          (lane_step),
    .lane_shift         (lane_shift),
    .lane_floor         (lane_floor),
    .lane_gain_shift    (lane_gain_shift),
    .lane_x_new         (lane_x_new),
    .lane_head          (lane_head),
    .lanes_done         (lanes_done),
    .lane_acc_y         (lane_acc_y),
    .lane_acc_d         (lane_acc_d),
    .lane_wmax          (lane_wmax),
    .lane_xmax          (lane_xmax),
    .pass_done          (unit_pass_done),
    .status_double_talk (unit_double_talk),
    .status_nlp_active  (unit_nlp_active),
    .access_valid       (access_valid),
    .access_store       (access_store),
    .access_channel     (access_channel),
    .access_rin         (access_rin),
    .access_sin         (access_sin),
    .access_ready       (access_ready),
    .access_done        (access_done),
    .access_sout        (access_sout),
    .access_rout        (access_rout),
    .cu_busy            (cu_busy)
  );

  if (1) begin : u_state
    lec_sram_256x64 u_sram (
      .clk       (clk_chan),
      .test_mode (test_mode),
      .enable    (state_enable),
      .write     (state_write),
      .addr      (state_addr),
      .wdata     (state_wdata),
      .wmask     (state_wmask),
      .rdata     (state_rdata)
    );
  end

endmodule
