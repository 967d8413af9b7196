// Channel unit

module lec_channel_unit #(
  parameter int LANES = 4,
  parameter int TAPS  = 512
) (
  input  logic                   clk,
  input  logic                   rst_n,

  output logic                   state_enable,
  output logic                   state_write,
  output logic [7:0]             state_addr,
  output logic [63:0]            state_wdata,
  output logic [63:0]            state_wmask,
  input  logic [63:0]            state_rdata,

  input  logic                   pass_start,
  input  logic                   pass_init,
  input  logic [4:0]             pass_channel,
  input  logic                   pass_alaw,
  input  logic                   pass_freeze,
  input  logic                   pass_nlp_en,
  input  logic                   pass_bypass,
  input  logic [15:0]            pass_mu,
  output logic                   params_valid,
  output logic signed [15:0]     lane_step,
  output logic [5:0]             lane_shift,
  output logic [7:0]             lane_floor,
  output logic [2:0]             lane_gain_shift,
  output logic signed [15:0]     lane_x_new,
  output logic [7:0]             lane_head,
  input  logic                   lanes_done,
  input  logic [LANES*40-1:0]    lane_acc_y,
  input  logic [LANES*31-1:0]    lane_acc_d,
  input  logic [LANES*15-1:0]    lane_wmax,
  input  logic [LANES*15-1:0]    lane_xmax,
  output logic                   pass_done,
  output logic                   status_double_talk,
  output logic                   status_nlp_active,

  input  logic                   access_valid,
  input  logic                   access_store,
  input  logic [4:0]             access_channel,
  input  logic [7:0]             access_rin,
  input  logic [7:0]             access_sin,
  output logic                   access_ready,
  output logic                   access_done,
  output logic [7:0]             access_sout,
  output logic [7:0]             access_rout,
  output logic                   cu_busy
);

  // Map the words of channel c at 8c to 8c+7
  localparam logic [2:0] WORD_RECEIVED = 3'd0;
  localparam logic [2:0] WORD_PENDING  = 3'd1;
  localparam logic [2:0] WORD_STEP     = 3'd2;
  localparam logic [2:0] WORD_WMAX     = 3'd3;
  localparam logic [2:0] WORD_HEAD     = 3'd4;
  localparam logic [2:0] WORD_LEVELS   = 3'd5;
  localparam logic [2:0] WORD_HANGOVER = 3'd6;
  localparam logic [2:0] WORD_NOISE    = 3'd7;

  localparam logic [14:0] DELTA     = 15'd328;
  localparam logic [32:0] REG_D     = 33'(TAPS / 2);
  localparam logic [7:0]  HANG      = 8'd240;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;
  localparam logic [15:0] LFSR_TAPS = 16'hB400;
  localparam logic [7:0]  IDLE_MU   = 8'hFF;
  localparam logic [7:0]  IDLE_A    = 8'hD5;

  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_INIT   = 3'd1;
  localparam logic [2:0] PHASE_START  = 3'd2;
  localparam logic [2:0] PHASE_RUN    = 3'd3;
  localparam logic [2:0] PHASE_FINISH = 3'd4;

  // Count the start phase from the cycle after pass_start
  localparam logic [5:0] START_EXPAND_X       = 6'd3;
  localparam logic [5:0] START_EXPAND_S       = 6'd4;
  localparam logic [5:0] START_PARAMS         = 6'd5;
  localparam logic [5:0] START_MAGNITUDE_X    = 6'd8;
  localparam logic [5:0] START_LEVEL_X        = 6'd9;
  localparam logic [5:0] START_LEVEL_S        = 6'd10;
  localparam logic [5:0] START_LEVEL_N        = 6'd11;
  localparam logic [5:0] START_NOISE_LOAD     = 6'd12;
  localparam logic [5:0] START_NOISE_LAST     = 6'd28;
  localparam logic [5:0] START_LAST           = 6'd29;

  // Count the finish phase from the cycle after lanes_done
  localparam logic [5:0] FINISH_FOLD          = 6'd4;
  localparam logic [5:0] FINISH_ERROR         = 6'd5;
  localparam logic [5:0] NORMALIZE_FIRST      = 6'd5;
  localparam logic [5:0] NORMALIZE_LAST       = 6'd22;
  localparam logic [5:0] FINISH_LOAD          = 6'd6;
  localparam logic [5:0] FINISH_LEVEL_E       = 6'd7;
  localparam logic [5:0] FINISH_SELECT        = 6'd8;
  localparam logic [5:0] FINISH_COMPRESS      = 6'd9;
  localparam logic [5:0] FINISH_MULTIPLY_LAST = 6'd22;
  localparam logic [5:0] FINISH_NUMERATOR     = 6'd23;
  localparam logic [5:0] DIVIDE_FIRST         = 6'd24;
  localparam logic [5:0] DIVIDE_LAST          = 6'd38;
  localparam logic [5:0] FINISH_WRITE_FIRST   = 6'd10;
  localparam logic [5:0] FINISH_WRITE_STEP    = 6'd39;
  localparam logic [5:0] FINISH_LAST          = 6'd40;
  localparam logic [5:0] INIT_LAST            = 6'd8;

  // Define helper functions
  function automatic logic [15:0] abs16(input logic signed [15:0] value);
    if (value == -16'sd32768) begin
      return 16'd32767;
    end
    return value[15] ? 16'(-value) : 16'(value);
  endfunction

  function automatic logic [15:0] level_update(input logic [15:0] level, input logic [15:0] magnitude);
    logic signed [16:0] difference;
    logic signed [16:0] result;
    difference = $signed({1'b0, magnitude}) - $signed({1'b0, level});
    result = $signed({1'b0, level}) + (difference >>> 5);
    return result[15:0];
  endfunction

  function automatic logic [15:0] lfsr_advance16(input logic [15:0] value);
    logic [15:0] next;
    next = value;
    for (int i = 0; i < 16; i++) begin
      next = next[0] ? ((next >> 1) ^ LFSR_TAPS) : (next >> 1);
    end
    return next;
  endfunction

  // Declare pass control
  logic [2:0]  phase_q;
  logic [5:0]  count_q;
  logic [4:0]  channel_q;
  logic        init_q;
  logic        alaw_q;
  logic        freeze_q;
  logic        nlp_en_q;
  logic        bypass_q;
  logic [14:0] mu_q;
  logic        lanes_seen_q;
  logic [2:0]  lane_index_q;
  logic        params_valid_q;
  logic        pass_done_q;
  logic        status_double_talk_q;
  logic        status_nlp_active_q;

  // Declare state port pipeline
  logic        port_enable_q;
  logic        port_write_q;
  logic [7:0]  port_addr_q;
  logic        port_access_q;
  logic [7:0]  store_rin_q;
  logic [7:0]  store_sin_q;
  logic        read_valid_q;
  logic [2:0]  read_word_q;
  logic        access_stage_q;
  logic        access_done_q;
  logic [7:0]  access_sout_q;
  logic [7:0]  access_rout_q;

  // Declare channel state fields
  logic [7:0]         rin_q;
  logic [7:0]         sin_q;
  logic signed [15:0] step_q;
  logic [5:0]         shift_q;
  logic [14:0]        wmax_q;
  logic [7:0]         head_q;
  logic [15:0]        level_x_q;
  logic [15:0]        level_s_q;
  logic [15:0]        level_e_q;
  logic [15:0]        level_n_q;
  logic [7:0]         hangover_q;
  logic [15:0]        lfsr_q;
  logic signed [15:0] x_q;
  logic signed [15:0] s_q;
  logic [7:0]         floor_q;
  logic [2:0]         gain_shift_q;

  // Declare finish datapath
  logic signed [41:0] y_sum_q;
  logic               y_carry_q;
  logic [32:0]        d_sum_q;
  logic               d_carry_q;
  logic [15:0]        magnitude_q;
  logic [15:0]        multiplicand_q;
  logic signed [15:0] output_sample_q;
  logic [14:0]        xmax_q;
  logic               double_talk_q;
  logic signed [15:0] e_q;
  logic [5:0]         msb_q;
  logic [31:0]        product_q;
  logic signed [15:0] comfort_noise_q;
  logic [7:0]         sout_q;

  logic in_start;
  logic in_finish;

  assign in_start = phase_q == PHASE_START;
  assign in_finish = phase_q == PHASE_FINISH;

  // Claim the port for the pass
  logic       claim_port;
  logic       claim_write;
  logic [2:0] claim_word;
  logic       access_accept;

  always_comb begin
    claim_port = 1'b0;
    claim_write = 1'b0;
    claim_word = WORD_RECEIVED;
    case (phase_q)
      PHASE_INIT: begin
        if (count_q < 6'd8) begin
          claim_port = 1'b1;
          claim_write = 1'b1;
          claim_word = count_q[2:0];
        end
      end
      PHASE_START: begin
        if (count_q < 6'd7) begin
          claim_port = 1'b1;
          claim_word = (count_q == 6'd0) ? WORD_RECEIVED : 3'(count_q + 6'd1);
        end
      end
      PHASE_FINISH: begin
        // Write back six words at once and the step when the quotient is done
        claim_write = 1'b1;
        case (count_q)
          FINISH_WRITE_FIRST: begin
            claim_port = 1'b1;
            claim_word = WORD_PENDING;
          end
          FINISH_WRITE_FIRST + 6'd1: begin
            claim_port = 1'b1;
            claim_word = WORD_WMAX;
          end
          FINISH_WRITE_FIRST + 6'd2: begin
            claim_port = 1'b1;
            claim_word = WORD_HEAD;
          end
          FINISH_WRITE_FIRST + 6'd3: begin
            claim_port = 1'b1;
            claim_word = WORD_LEVELS;
          end
          FINISH_WRITE_FIRST + 6'd4: begin
            claim_port = 1'b1;
            claim_word = WORD_HANGOVER;
          end
          FINISH_WRITE_FIRST + 6'd5: begin
            claim_port = 1'b1;
            claim_word = WORD_NOISE;
          end
          FINISH_WRITE_STEP: begin
            claim_port = 1'b1;
            claim_word = WORD_STEP;
          end
          default: begin
            claim_port = 1'b0;
          end
        endcase
      end
      default: begin
        claim_port = 1'b0;
      end
    endcase
  end

  // Hold an access only while the pass claims the port
  assign access_ready = ~claim_port;
  assign access_accept = access_valid & ~claim_port;

  // Drive the state port from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable_q <= 1'b0;
      port_write_q <= 1'b0;
      port_addr_q <= '0;
      port_access_q <= 1'b0;
      store_rin_q <= '0;
      store_sin_q <= '0;
    end else begin
      port_enable_q <= claim_port | access_accept;
      port_access_q <= access_accept;
      if (claim_port) begin
        port_write_q <= claim_write;
        port_addr_q <= {channel_q, claim_word};
      end else if (access_accept) begin
        port_write_q <= access_store;
        port_addr_q <= {access_channel, access_store ? WORD_RECEIVED : WORD_PENDING};
      end
      if (access_accept && access_store) begin
        store_rin_q <= access_rin;
        store_sin_q <= access_sin;
      end
    end
  end

  assign state_enable = port_enable_q;
  assign state_write = port_write_q;
  assign state_addr = port_addr_q;
  assign state_wmask = '1;

  // Follow each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_word_q <= '0;
      access_stage_q <= 1'b0;
      access_done_q <= 1'b0;
      access_sout_q <= '0;
      access_rout_q <= '0;
    end else begin
      read_valid_q <= port_enable_q & ~port_write_q;
      read_word_q <= port_addr_q[2:0];
      access_stage_q <= port_access_q;
      access_done_q <= access_stage_q;
      if (access_stage_q && read_valid_q) begin
        access_sout_q <= state_rdata[7:0];
        access_rout_q <= state_rdata[15:8];
      end
    end
  end

  assign access_done = access_done_q;
  assign access_sout = access_sout_q;
  assign access_rout = access_rout_q;

  // Select the write data
  // A bypassed pass writes the raw Sin byte, because an expand and compress would map mu-law 0x7F to 0xFF.
  logic [7:0]         idle_code;
  logic [7:0]         pending_sout;
  logic               adapt;
  logic signed [15:0] step_new;
  logic [5:0]         shift_new;
  logic [14:0]        quotient;

  assign idle_code = alaw_q ? IDLE_A : IDLE_MU;
  assign pending_sout = bypass_q ? sin_q : sout_q;
  assign adapt = ~freeze_q & ~double_talk_q;
  assign quotient = product_q[14:0];
  assign step_new = adapt ? (e_q[15] ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient})) : 16'sd0;

  // Note that msb_q is at most 32, so the clamp of the shift at 39 never acts.
  assign shift_new = adapt ? (msb_q + 6'd1) : 6'd0;

  always_comb begin
    state_wdata = '0;
    if (port_access_q) begin
      state_wdata[15:0] = {store_sin_q, store_rin_q};
    end else if (init_q) begin
      case (port_addr_q[2:0])
        WORD_RECEIVED: state_wdata[15:0] = {idle_code, idle_code};
        WORD_PENDING:  state_wdata[15:0] = {idle_code, idle_code};
        WORD_NOISE:    state_wdata[15:0] = LFSR_SEED;
        default:       state_wdata = '0;
      endcase
    end else begin
      case (port_addr_q[2:0])
        WORD_PENDING:  state_wdata[15:0] = {rin_q, pending_sout};
        WORD_STEP:     state_wdata[21:0] = {shift_new, step_new};
        WORD_WMAX:     state_wdata[14:0] = wmax_q;
        WORD_HEAD:     state_wdata[7:0] = head_q;
        WORD_LEVELS:   state_wdata = {level_n_q, level_e_q, level_s_q, level_x_q};
        WORD_HANGOVER: state_wdata[7:0] = hangover_q;
        WORD_NOISE:    state_wdata[15:0] = lfsr_q;
        default:       state_wdata = '0;
      endcase
    end
  end

  // Expand and compress
  logic [7:0]         expand_code;
  logic signed [15:0] expand_linear;
  logic [7:0]         compress_code;

  assign expand_code = (count_q == START_EXPAND_S) ? sin_q : rin_q;

  lec_g711 u_g711 (
    .alaw            (alaw_q),
    .expand_code     (expand_code),
    .expand_linear   (expand_linear),
    .compress_linear (output_sample_q),
    .compress_code   (compress_code)
  );

  // Derive the gain floor
  logic [14:0] gain_base;
  logic [3:0]  gain_msb;

  assign gain_base = (wmax_q > DELTA) ? wmax_q : DELTA;

  always_comb begin
    gain_msb = '0;
    for (int i = 0; i < 15; i++) begin
      if (gain_base[i]) begin
        gain_msb = 4'(i);
      end
    end
  end

  // Select one lane per cycle
  // The select has its own counter rather than a decode of the phase count, because it fans out to every lane bit.
  logic signed [39:0] lane_y;
  logic [30:0]        lane_d;
  logic [14:0]        lane_w;
  logic [14:0]        lane_x;

  always_comb begin
    lane_y = '0;
    lane_d = '0;
    lane_w = '0;
    lane_x = '0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_index_q == 3'(k)) begin
        lane_y = lane_acc_y[k*40 +: 40];
        lane_d = lane_acc_d[k*31 +: 31];
        lane_w = lane_wmax[k*15 +: 15];
        lane_x = lane_xmax[k*15 +: 15];
      end
    end
  end

  // Form the estimate and error
  logic signed [26:0] y_rounded;
  logic signed [15:0] yhat;
  logic signed [16:0] error_wide;
  logic signed [15:0] error_sample;

  assign y_rounded = 27'(y_sum_q >>> 15);
  assign yhat = (y_rounded > 27'sd32767) ? 16'sd32767 : (y_rounded < -27'sd32768) ? -16'sd32768 : 16'(y_rounded);
  assign error_wide = 17'(s_q) - 17'(yhat);
  assign error_sample = (error_wide > 17'sd32767) ? 16'sd32767 : (error_wide < -17'sd32768) ? -16'sd32768 : 16'(error_wide);

  // Share one level filter
  logic               level_for_far;
  logic [15:0]        level_old;
  logic signed [15:0] magnitude_sample;
  logic [15:0]        level_new;

  assign level_for_far = count_q == START_LEVEL_X;
  assign level_old = in_finish ? level_e_q : level_for_far ? level_x_q : level_s_q;
  assign magnitude_sample = in_finish ? e_q : (count_q == START_MAGNITUDE_X) ? x_q : s_q;
  assign level_new = level_update(level_old, magnitude_q);

  // Track noise floor and double talk
  logic [16:0] level_n_increment;
  logic [15:0] level_n_new;
  logic        talk_now;
  logic [7:0]  hangover_new;

  assign level_n_increment = {1'b0, level_n_q} + 17'd1;
  assign level_n_new = (level_s_q < level_n_q) ? level_s_q : (level_n_increment > 17'd32767) ? 16'd32767 : level_n_increment[15:0];
  assign talk_now = abs16(s_q) >= {2'b00, xmax_q[14:1]};
  assign hangover_new = talk_now ? HANG : (hangover_q != 8'd0) ? (hangover_q - 8'd1) : 8'd0;

  // Multiply magnitudes, one bit per cycle
  logic signed [15:0] multiply_operand;
  logic               multiply_negative;
  logic [16:0]        multiply_sum;

  assign multiply_operand = in_finish ? e_q : $signed(lfsr_q);
  assign multiply_negative = multiply_operand[15];
  assign multiply_sum = {1'b0, product_q[31:16]} + (product_q[0] ? {1'b0, multiplicand_q} : 17'd0);

  // Round signed products from magnitudes
  // A negative product is rounded toward minus infinity, so its magnitude is rounded up.
  logic [16:0]        noise_whole;
  logic               noise_exact;
  logic [15:0]        noise_negated;
  logic [15:0]        numerator_magnitude;
  logic signed [15:0] comfort_noise;

  assign noise_whole = product_q[30:14];
  assign noise_exact = product_q[13:0] == 14'd0;
  assign noise_negated = ~noise_whole[15:0] + 16'(noise_exact);
  assign numerator_magnitude = product_q[30:15] + 16'(multiply_negative & (product_q[14:0] != 15'd0));

  always_comb begin
    if (!multiply_negative) begin
      comfort_noise = (noise_whole > 17'd32767) ? 16'sd32767 : 16'(noise_whole);
    end else if (noise_whole > 17'd32768 || (noise_whole == 17'd32768 && !noise_exact)) begin
      comfort_noise = -16'sd32768;
    end else begin
      comfort_noise = noise_negated;
    end
  end

  // Divide one quotient bit per cycle
  // The remainder sits above the quotient in the product register, which is free by then.
  logic [15:0] divisor;
  logic [16:0] remainder_shifted;
  logic        remainder_fits;

  assign divisor = d_sum_q[32:17];
  assign remainder_shifted = {product_q[30:15], 1'b0};
  assign remainder_fits = remainder_shifted >= {1'b0, divisor};

  // Decide the nonlinear processor
  logic nlp_active;

  assign nlp_active = nlp_en_q & ~double_talk_q & (level_x_q >= 16'd64) & ({level_e_q, 3'b000} < {3'b000, level_x_q});

  // Sequence the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      count_q <= '0;
      channel_q <= '0;
      init_q <= 1'b0;
      alaw_q <= 1'b0;
      freeze_q <= 1'b0;
      nlp_en_q <= 1'b0;
      bypass_q <= 1'b0;
      mu_q <= '0;
      lanes_seen_q <= 1'b0;
      lane_index_q <= 3'd4;
      params_valid_q <= 1'b0;
      pass_done_q <= 1'b0;
      status_double_talk_q <= 1'b0;
      status_nlp_active_q <= 1'b0;
    end else begin
      pass_done_q <= 1'b0;
      case (phase_q)
        PHASE_IDLE: begin
          if (pass_start) begin
            channel_q <= pass_channel;
            init_q <= pass_init;
            alaw_q <= pass_alaw;
            freeze_q <= pass_freeze;
            nlp_en_q <= pass_nlp_en;
            bypass_q <= pass_bypass;
            // Keep 15 bits of MU, because its register reads bit 15 as 0
            mu_q <= pass_mu[14:0];
            lanes_seen_q <= 1'b0;
            count_q <= '0;
            phase_q <= pass_init ? PHASE_INIT : PHASE_START;
          end
        end
        PHASE_INIT: begin
          count_q <= count_q + 6'd1;
          if (count_q == INIT_LAST) begin
            pass_done_q <= 1'b1;
            status_double_talk_q <= 1'b0;
            status_nlp_active_q <= 1'b0;
            phase_q <= PHASE_IDLE;
          end
        end
        PHASE_START: begin
          // Keep an early lanes_done, which only a short lane run can produce
          if (lanes_done) begin
            lanes_seen_q <= 1'b1;
          end
          count_q <= count_q + 6'd1;
          if (count_q == START_PARAMS) begin
            params_valid_q <= 1'b1;
          end
          if (count_q == START_LAST) begin
            count_q <= '0;
            if (lanes_seen_q || lanes_done) begin
              lane_index_q <= '0;
              phase_q <= PHASE_FINISH;
            end else begin
              phase_q <= PHASE_RUN;
            end
          end
        end
        PHASE_RUN: begin
          if (lanes_done) begin
            count_q <= '0;
            lane_index_q <= '0;
            phase_q <= PHASE_FINISH;
          end
        end
        PHASE_FINISH: begin
          count_q <= count_q + 6'd1;
          if (lane_index_q != 3'd4) begin
            lane_index_q <= lane_index_q + 3'd1;
          end
          if (count_q == FINISH_SELECT) begin
            status_double_talk_q <= double_talk_q;
            status_nlp_active_q <= nlp_active;
          end
          if (count_q == FINISH_LAST) begin
            params_valid_q <= 1'b0;
            pass_done_q <= 1'b1;
            phase_q <= PHASE_IDLE;
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign params_valid = params_valid_q;
  assign pass_done = pass_done_q;
  assign status_double_talk = status_double_talk_q;
  assign status_nlp_active = status_nlp_active_q;

  // Capture state words and update fields
  logic capture;

  assign capture = read_valid_q & ~access_stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rin_q <= '0;
      sin_q <= '0;
      step_q <= '0;
      shift_q <= '0;
      wmax_q <= '0;
      head_q <= '0;
      level_x_q <= '0;
      level_s_q <= '0;
      level_e_q <= '0;
      level_n_q <= '0;
      hangover_q <= '0;
      lfsr_q <= '0;
      x_q <= '0;
      s_q <= '0;
      floor_q <= '0;
      gain_shift_q <= '0;
    end else begin
      if (capture) begin
        case (read_word_q)
          WORD_RECEIVED: begin
            rin_q <= state_rdata[7:0];
            sin_q <= state_rdata[15:8];
          end
          WORD_STEP: begin
            step_q <= state_rdata[15:0];
            shift_q <= state_rdata[21:16];
          end
          WORD_WMAX: begin
            wmax_q <= state_rdata[14:0];
          end
          WORD_HEAD: begin
            head_q <= state_rdata[7:0] - 8'd1;
          end
          WORD_LEVELS: begin
            level_x_q <= state_rdata[15:0];
            level_s_q <= state_rdata[31:16];
            level_e_q <= state_rdata[47:32];
            level_n_q <= state_rdata[63:48];
          end
          WORD_HANGOVER: begin
            hangover_q <= state_rdata[7:0];
          end
          WORD_NOISE: begin
            lfsr_q <= state_rdata[15:0];
          end
          default: begin
          end
        endcase
      end

      // Expand samples and update far-end levels
      if (in_start) begin
        if (count_q == START_EXPAND_X) begin
          x_q <= expand_linear;
        end
        if (count_q == START_EXPAND_S) begin
          s_q <= expand_linear;
        end
        if (count_q == START_PARAMS) begin
          floor_q <= gain_base[14:7];
          gain_shift_q <= 3'(4'd14 - gain_msb);
        end
        if (count_q == START_LEVEL_X) begin
          level_x_q <= level_new;
          lfsr_q <= lfsr_advance16(lfsr_q);
        end
        if (count_q == START_LEVEL_S) begin
          level_s_q <= level_new;
        end
        if (count_q == START_LEVEL_N) begin
          level_n_q <= level_n_new;
        end
      end

      // Update largest coefficient, hangover and Le
      if (in_finish) begin
        if (count_q == 6'd0 || lane_w > wmax_q) begin
          wmax_q <= lane_w;
        end
        if (count_q == FINISH_ERROR) begin
          hangover_q <= hangover_new;
        end
        if (count_q == FINISH_LEVEL_E) begin
          level_e_q <= level_new;
        end
      end
    end
  end

  assign lane_step = step_q;
  assign lane_shift = shift_q;
  assign lane_floor = floor_q;
  assign lane_gain_shift = gain_shift_q;
  assign lane_x_new = x_q;
  assign lane_head = head_q;

  // Run the finish arithmetic
  logic [21:0] y_low_sum;
  logic [17:0] d_low_sum;

  assign y_low_sum = {1'b0, y_sum_q[20:0]} + {1'b0, lane_y[20:0]};
  assign d_low_sum = {1'b0, d_sum_q[16:0]} + {1'b0, lane_d[16:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_sum_q <= '0;
      y_carry_q <= 1'b0;
      d_sum_q <= '0;
      d_carry_q <= 1'b0;
      xmax_q <= '0;
      double_talk_q <= 1'b0;
      e_q <= '0;
      msb_q <= '0;
      magnitude_q <= '0;
      multiplicand_q <= '0;
      product_q <= '0;
      comfort_noise_q <= '0;
      output_sample_q <= '0;
      sout_q <= '0;
    end else begin
      // Register level magnitudes
      if ((in_start && (count_q == START_MAGNITUDE_X || count_q == START_LEVEL_X)) ||
          (in_finish && count_q == FINISH_LOAD)) begin
        magnitude_q <= abs16(magnitude_sample);
      end

      // Scale comfort noise while lanes run
      if (in_start) begin
        if (count_q == START_NOISE_LOAD) begin
          multiplicand_q <= multiply_negative ? 16'(-multiply_operand) : 16'(multiply_operand);
          // Use 15 bits of Ln, which never exceeds 32767
          product_q <= {17'd0, level_n_q[14:0]};
        end else if (count_q > START_NOISE_LOAD && count_q <= START_NOISE_LAST) begin
          product_q <= {multiply_sum, product_q[15:1]};
        end
        if (count_q == START_LAST) begin
          comfort_noise_q <= comfort_noise;
        end
      end

      if (in_finish) begin
        // Sum the lanes in two halves
        // The low half's carry enters the high half one cycle later, and a fifth cycle folds the last carry.
        if (count_q == 6'd0) begin
          {y_carry_q, y_sum_q[20:0]} <= 22'd16384 + {1'b0, lane_y[20:0]};
          y_sum_q[41:21] <= 21'($signed(lane_y[39:21]));
          {d_carry_q, d_sum_q[16:0]} <= 18'(REG_D) + {1'b0, lane_d[16:0]};
          d_sum_q[32:17] <= 16'(lane_d[30:17]);
          xmax_q <= lane_x;
        end else if (count_q <= FINISH_FOLD) begin
          {y_carry_q, y_sum_q[20:0]} <= y_low_sum;
          y_sum_q[41:21] <= y_sum_q[41:21] + 21'($signed(lane_y[39:21])) + 21'(y_carry_q);
          {d_carry_q, d_sum_q[16:0]} <= d_low_sum;
          d_sum_q[32:17] <= d_sum_q[32:17] + 16'(lane_d[30:17]) + 16'(d_carry_q);
          if (lane_x > xmax_q) begin
            xmax_q <= lane_x;
          end
        end

        if (count_q == FINISH_FOLD) begin
          msb_q <= 6'd32;
        end

        if (count_q == FINISH_ERROR) begin
          e_q <= error_sample;
          double_talk_q <= hangover_new != 8'd0;
        end

        // Normalize the regularized sum
        // Two bits per cycle reach bit 32 from REG_D, at bit 9 or 8, in at most 12 cycles.
        if (count_q >= NORMALIZE_FIRST && count_q <= NORMALIZE_LAST) begin
          if (d_sum_q[32:31] == 2'b00) begin
            d_sum_q <= d_sum_q << 2;
            msb_q <= msb_q - 6'd2;
          end else if (!d_sum_q[32]) begin
            d_sum_q <= d_sum_q << 1;
            msb_q <= msb_q - 6'd1;
          end
        end

        // Multiply the step numerator, then divide
        if (count_q == FINISH_LOAD) begin
          multiplicand_q <= multiply_negative ? 16'(-multiply_operand) : 16'(multiply_operand);
          product_q <= {17'd0, mu_q};
        end else if (count_q > FINISH_LOAD && count_q <= FINISH_MULTIPLY_LAST) begin
          product_q <= {multiply_sum, product_q[15:1]};
        end else if (count_q == FINISH_NUMERATOR) begin
          product_q <= {1'b0, numerator_magnitude, 15'd0};
        end else if (count_q >= DIVIDE_FIRST && count_q <= DIVIDE_LAST) begin
          product_q[31] <= 1'b0;
          product_q[30:15] <= remainder_fits ? 16'(remainder_shifted - {1'b0, divisor}) : remainder_shifted[15:0];
          product_q[14:0] <= {product_q[13:0], remainder_fits};
        end

        // Select and compress the output
        if (count_q == FINISH_SELECT) begin
          output_sample_q <= nlp_active ? comfort_noise_q : e_q;
        end
        if (count_q == FINISH_COMPRESS) begin
          sout_q <= compress_code;
        end
      end
    end
  end

  assign cu_busy = pass_start | access_accept | (phase_q != PHASE_IDLE) | pass_done_q | port_enable_q |
                   access_stage_q | access_done_q;

endmodule
