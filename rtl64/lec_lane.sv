// Filter and update lane

module lec_lane #(
  parameter  int TAPS      = 512,
  localparam int ADDR_BITS = $clog2(2 * TAPS)
) (
  input  logic               clk,
  input  logic               rst_n,

  // pass parameters
  input  logic signed [15:0] step,
  input  logic        [5:0]  shift,
  input  logic        [7:0]  gain_floor,
  input  logic        [2:0]  gain_shift,
  input  logic signed [15:0] sample_in,
  output logic signed [15:0] sample_out,

  // sequencer commands
  input  logic               cmd_init,
  input  logic               cmd_coef_enable,
  input  logic               cmd_coef_write,
  input  logic        [ADDR_BITS-1:0] cmd_coef_addr,
  input  logic               cmd_hist_enable,
  input  logic               cmd_hist_write,
  input  logic        [ADDR_BITS-1:0] cmd_hist_addr,
  input  logic        [1:0]  cmd_hist_offset,
  input  logic               cmd_hist_shift,
  input  logic               cmd_hist_first,
  input  logic               cmd_tap_valid,
  input  logic        [1:0]  cmd_tap_phase,
  input  logic               cmd_tap_first,
  input  logic               cmd_tap_last,

  // coefficient memory
  output logic               coef_enable,
  output logic               coef_write,
  output logic        [ADDR_BITS-1:0] coef_addr,
  output logic        [63:0] coef_wdata,
  output logic        [63:0] coef_wmask,
  input  logic        [63:0] coef_rdata,

  // history memory
  output logic               hist_enable,
  output logic               hist_write,
  output logic        [ADDR_BITS-1:0] hist_addr,
  output logic        [63:0] hist_wdata,
  output logic        [63:0] hist_wmask,
  input  logic        [63:0] hist_rdata,

  // partial results
  output logic signed [39:0] acc_y,
  output logic        [30:0] acc_d,
  output logic        [14:0] wmax,
  output logic        [14:0] xmax
);

  localparam logic signed [17:0] SHIFT_MAX = 18'sh1ffff;
  localparam logic signed [17:0] SHIFT_MIN = 18'sh20000;
  localparam logic signed [15:0] W_MAX     = 16'sh7fff;
  localparam logic signed [15:0] W_MIN     = 16'sh8000;

  // Register commands beside the macros
  logic        init_q;
  logic        coef_enable_q;
  logic        coef_write_q;
  logic [ADDR_BITS-1:0] coef_addr_q;
  logic        hist_enable_q;
  logic        hist_write_q;
  logic [ADDR_BITS-1:0] hist_addr_q;
  logic        hist_shift_q;
  logic        hist_first_q;
  logic        tap_valid_q;
  logic [1:0]  tap_phase_q;
  logic        tap_first_q;
  logic        tap_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_q        <= 1'b0;
      coef_enable_q <= 1'b0;
      coef_write_q  <= 1'b0;
      coef_addr_q   <= '0;
      hist_enable_q <= 1'b0;
      hist_write_q  <= 1'b0;
      hist_addr_q   <= '0;
      hist_shift_q  <= 1'b0;
      hist_first_q  <= 1'b0;
      tap_valid_q   <= 1'b0;
      tap_phase_q   <= '0;
      tap_first_q   <= 1'b0;
      tap_last_q    <= 1'b0;
    end else begin
      init_q        <= cmd_init;
      coef_enable_q <= cmd_coef_enable;
      coef_write_q  <= cmd_coef_write;
      coef_addr_q   <= cmd_coef_addr;
      hist_enable_q <= cmd_hist_enable;
      hist_write_q  <= cmd_hist_write;
      hist_addr_q   <= cmd_hist_addr;
      hist_shift_q  <= cmd_hist_shift;
      hist_first_q  <= cmd_hist_first;
      tap_valid_q   <= cmd_tap_valid;
      tap_phase_q   <= cmd_tap_phase;
      tap_first_q   <= cmd_tap_first;
      tap_last_q    <= cmd_tap_last;
    end
  end

  // Register pass parameters
  logic signed [15:0] step_q;
  logic        [5:0]  shift_amount_q;
  logic               shift_zero_q;
  logic        [7:0]  floor_q;
  logic        [2:0]  gain_shift_q;
  logic signed [15:0] sample_in_q;
  logic        [1:0]  offset_q;

  always_ff @(posedge clk) begin
    step_q         <= step;
    shift_amount_q <= (shift == 6'd0) ? 6'd0 : shift - 6'd1;
    shift_zero_q   <= (shift == 6'd0);
    floor_q        <= gain_floor;
    gain_shift_q   <= gain_shift;
    sample_in_q    <= sample_in;
    offset_q       <= cmd_hist_offset;
  end

  // Capture read data straight from the macros
  logic [63:0] coef_read_q;
  logic [63:0] hist_read_q;

  always_ff @(posedge clk) begin
    coef_read_q <= coef_rdata;
    hist_read_q <= hist_rdata;
  end

  // Shift the two-word history window
  logic        [63:0] window_low_q;
  logic        [63:0] window_high_q;
  logic signed [15:0] oldest_q;

  always_ff @(posedge clk) begin
    if (hist_shift_q) begin
      window_high_q <= hist_read_q;
      window_low_q  <= window_high_q;
    end
    if (hist_first_q) begin
      oldest_q <= hist_read_q[16*offset_q +: 16];
    end
  end

  assign sample_out = oldest_q;

  // Select the tap and form its gain
  logic        [127:0] window;
  logic        [2:0]   filter_index;
  logic        [2:0]   update_index;
  logic signed [15:0]  w_sel;
  logic        [15:0]  w_abs;
  logic        [14:0]  w_mag;
  logic        [14:0]  w_floored;
  logic        [14:0]  gain;
  logic signed [15:0]  xf_sel;
  logic signed [15:0]  xu_sel;

  assign window       = {window_high_q, window_low_q};
  assign filter_index = {1'b0, offset_q} + {1'b0, tap_phase_q};
  assign update_index = filter_index + 3'd1;
  assign w_sel        = coef_read_q[16*tap_phase_q +: 16];
  assign w_abs        = w_sel[15] ? -w_sel : w_sel;
  assign w_mag        = w_abs[15] ? 15'h7fff : w_abs[14:0];
  assign w_floored    = (w_mag > {7'd0, floor_q}) ? w_mag : {7'd0, floor_q};
  assign gain         = w_floored << gain_shift_q;

  // Take the new or handed-over sample at the first tap and the saved oldest one at the last
  assign xf_sel = tap_first_q ? sample_in_q : window[16*filter_index +: 16];
  assign xu_sel = tap_last_q ? oldest_q : window[16*update_index +: 16];

  logic               s1_valid_q;
  logic               s1_first_q;
  logic [1:0]         s1_phase_q;
  logic        [14:0] s1_gain_q;
  logic signed [15:0] s1_w_q;
  logic signed [15:0] s1_xu_q;
  logic signed [15:0] s1_xf_q;

  always_ff @(posedge clk) begin
    s1_gain_q  <= gain;
    s1_w_q     <= w_sel;
    s1_xu_q    <= xu_sel;
    s1_xf_q    <= xf_sel;
    s1_phase_q <= tap_phase_q;
  end

  // Scale the update sample
  logic signed [31:0] gain_product;
  logic signed [23:0] s2_t1_q;
  logic signed [15:0] s2_w_q;
  logic signed [15:0] s2_xu_q;
  logic signed [15:0] s2_xf_q;
  logic        [1:0]  s2_phase_q;
  logic               s2_valid_q;
  logic               s2_first_q;

  assign gain_product = $signed({1'b0, s1_gain_q}) * s1_xu_q;

  always_ff @(posedge clk) begin
    s2_t1_q    <= gain_product[30:7];
    s2_w_q     <= s1_w_q;
    s2_xu_q    <= s1_xu_q;
    s2_xf_q    <= s1_xf_q;
    s2_phase_q <= s1_phase_q;
  end

  // Multiply by the step and by the update sample
  logic signed [39:0] update_product;
  logic signed [39:0] power_product;
  logic signed [39:0] s3_product_q;
  logic        [22:0] s3_power_q;
  logic signed [15:0] s3_w_q;
  logic signed [15:0] s3_xf_q;
  logic        [1:0]  s3_phase_q;
  logic               s3_valid_q;
  logic               s3_first_q;

  assign update_product = s2_t1_q * step_q;
  assign power_product  = s2_t1_q * s2_xu_q;

  always_ff @(posedge clk) begin
    s3_product_q <= update_product;
    s3_power_q   <= power_product[38:16];
    s3_w_q       <= s2_w_q;
    s3_xf_q      <= s2_xf_q;
    s3_phase_q   <= s2_phase_q;
  end

  // Shift by sh - 1 and clamp to 18 bits, which stays exact because a larger value saturates w' anyway
  logic signed [39:0] shifted;
  logic               shifted_high;
  logic               shifted_low;
  logic signed [17:0] shifted_clamped;
  logic signed [17:0] s4_delta_q;
  logic signed [15:0] s4_w_q;
  logic signed [15:0] s4_xf_q;
  logic        [1:0]  s4_phase_q;
  logic               s4_valid_q;
  logic               s4_first_q;

  assign shifted      = s3_product_q >>> shift_amount_q;
  assign shifted_high = !shifted[39] && (shifted[38:17] != '0);
  assign shifted_low  = shifted[39] && (shifted[38:17] != '1);

  assign shifted_clamped = shifted_high ? SHIFT_MAX : (shifted_low ? SHIFT_MIN : shifted[17:0]);

  always_ff @(posedge clk) begin
    s4_delta_q <= shifted_clamped;
    s4_w_q     <= s3_w_q;
    s4_xf_q    <= s3_xf_q;
    s4_phase_q <= s3_phase_q;
  end

  // Accumulate the normalizer
  always_ff @(posedge clk) begin
    if (s3_valid_q) begin
      acc_d <= s3_first_q ? {8'd0, s3_power_q} : acc_d + {8'd0, s3_power_q};
    end
  end

  // Round, add and saturate the coefficient
  logic signed [18:0] delta_plus_one;
  logic signed [17:0] delta_rounded;
  logic signed [18:0] w_sum;
  logic signed [15:0] w_new;
  logic signed [15:0] s5_w_q;
  logic signed [15:0] s5_xf_q;
  logic               s5_valid_q;
  logic               s5_first_q;

  assign delta_plus_one = s4_delta_q + 19'sd1;
  assign delta_rounded  = shift_zero_q ? s4_delta_q : delta_plus_one[18:1];
  assign w_sum          = s4_w_q + delta_rounded;

  assign w_new = (w_sum > 19'sd32767) ? W_MAX : ((w_sum < -19'sd32768) ? W_MIN : w_sum[15:0]);

  always_ff @(posedge clk) begin
    s5_w_q  <= w_new;
    s5_xf_q <= s4_xf_q;
  end

  // Collect the written-back word
  always_ff @(posedge clk) begin
    if (init_q) begin
      coef_wdata <= '0;
    end else if (s4_valid_q) begin
      case (s4_phase_q)
        2'd0:    coef_wdata[15:0]  <= w_new;
        2'd1:    coef_wdata[31:16] <= w_new;
        2'd2:    coef_wdata[47:32] <= w_new;
        default: coef_wdata[63:48] <= w_new;
      endcase
    end
  end

  assign coef_wmask = '1;

  // Form the echo product and the magnitudes
  logic        [15:0] w_new_abs;
  logic        [14:0] w_new_mag;
  logic        [15:0] xf_abs;
  logic        [14:0] xf_mag;
  logic signed [31:0] s6_product_q;
  logic               s6_valid_q;
  logic               s6_first_q;

  assign w_new_abs = s5_w_q[15] ? -s5_w_q : s5_w_q;
  assign w_new_mag = w_new_abs[15] ? 15'h7fff : w_new_abs[14:0];
  assign xf_abs    = s5_xf_q[15] ? -s5_xf_q : s5_xf_q;
  assign xf_mag    = xf_abs[15] ? 15'h7fff : xf_abs[14:0];

  always_ff @(posedge clk) begin
    s6_product_q <= s5_w_q * s5_xf_q;
  end

  always_ff @(posedge clk) begin
    if (s5_valid_q) begin
      if (s5_first_q || (w_new_mag > wmax)) begin
        wmax <= w_new_mag;
      end
      if (s5_first_q || (xf_mag > xmax)) begin
        xmax <= xf_mag;
      end
    end
  end

  // Accumulate the echo estimate
  always_ff @(posedge clk) begin
    if (s6_valid_q) begin
      acc_y <= s6_first_q ? 40'(s6_product_q) : acc_y + 40'(s6_product_q);
    end
  end

  // Advance the valid and first-tap flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_first_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s2_first_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s3_first_q <= 1'b0;
      s4_valid_q <= 1'b0;
      s4_first_q <= 1'b0;
      s5_valid_q <= 1'b0;
      s5_first_q <= 1'b0;
      s6_valid_q <= 1'b0;
      s6_first_q <= 1'b0;
    end else begin
      s1_valid_q <= tap_valid_q;
      s1_first_q <= tap_valid_q & tap_first_q;
      s2_valid_q <= s1_valid_q;
      s2_first_q <= s1_first_q;
      s3_valid_q <= s2_valid_q;
      s3_first_q <= s2_first_q;
      s4_valid_q <= s3_valid_q;
      s4_first_q <= s3_first_q;
      s5_valid_q <= s4_valid_q;
      s5_first_q <= s4_first_q;
      s6_valid_q <= s5_valid_q;
      s6_first_q <= s5_first_q;
    end
  end

  // Drive the history write with one sample under the bit mask
  logic [15:0] hist_sample_q;
  logic [3:0]  hist_lanes_q;

  always_ff @(posedge clk) begin
    hist_sample_q <= init_q ? 16'd0 : sample_in_q;
    hist_lanes_q  <= init_q ? 4'hf : 4'b0001 << offset_q;
  end

  assign hist_wdata = {4{hist_sample_q}};
  assign hist_wmask = {{16{hist_lanes_q[3]}}, {16{hist_lanes_q[2]}}, {16{hist_lanes_q[1]}}, {16{hist_lanes_q[0]}}};

  // Drive the macro controls from the command registers
  assign coef_enable = coef_enable_q;
  assign coef_write  = coef_write_q;
  assign coef_addr   = coef_addr_q;
  assign hist_enable = hist_enable_q;
  assign hist_write  = hist_write_q;
  assign hist_addr   = hist_addr_q;

endmodule
