// Channel sequencer

module lec_sequencer #(
  parameter  int TAPS      = 512,
  localparam int ADDR_BITS = $clog2(2 * TAPS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // arrivals and pending bytes
  input  logic        arrival_next,
  input  logic        arrival_valid,
  input  logic [4:0]  arrival_slot,
  input  logic [7:0]  arrival_rin,
  input  logic [7:0]  arrival_sin,
  output logic        out_load_next,
  output logic        out_load,
  output logic [4:0]  out_slot,
  output logic [7:0]  out_sout,
  output logic [7:0]  out_rout,

  // registers
  input  logic [31:0] chan_enable,
  input  logic [31:0] chan_alaw,
  input  logic [31:0] chan_freeze,
  input  logic [31:0] chan_nlp_en,
  input  logic [31:0] chan_bypass,
  input  logic [15:0] mu,
  output logic        overrun_next,
  output logic        overrun,
  output logic [31:0] chan_initialized,
  output logic        status_valid,
  output logic [4:0]  status_channel,
  output logic        status_double_talk,
  output logic        status_nlp_active,
  output logic        pass_done_next,
  output logic        pass_done,
  output logic [8:0]  pass_cycles,

  // channel unit pass
  output logic        pass_start,
  output logic        pass_init,
  output logic [4:0]  pass_channel,
  output logic        pass_alaw,
  output logic        pass_freeze,
  output logic        pass_nlp_en,
  output logic        pass_bypass,
  output logic [15:0] pass_mu,
  input  logic        params_valid,
  input  logic [7:0]  lane_head,
  output logic        lanes_done,
  input  logic        unit_pass_done,
  input  logic        unit_double_talk,
  input  logic        unit_nlp_active,
  input  logic        cu_busy,

  // channel unit access
  output logic        access_valid,
  output logic        access_store,
  output logic [4:0]  access_channel,
  output logic [7:0]  access_rin,
  output logic [7:0]  access_sin,
  input  logic        access_ready,
  input  logic        access_done,
  input  logic [7:0]  access_sout,
  input  logic [7:0]  access_rout,

  // lane commands
  output logic        lane_init,
  output logic        coef_enable,
  output logic        coef_write,
  output logic [ADDR_BITS-1:0] coef_addr,
  output logic        hist_enable,
  output logic        hist_write,
  output logic [ADDR_BITS-1:0] hist_addr,
  output logic [1:0]  hist_offset,
  output logic        hist_shift,
  output logic        hist_first,
  output logic        tap_valid,
  output logic [1:0]  tap_phase,
  output logic        tap_first,
  output logic        tap_last,

  // clock gate enables
  output logic        lane_clock_enable,
  output logic        chan_clock_enable
);

  localparam logic [7:0] IDLE_MU_LAW = 8'hFF;
  localparam logic [7:0] IDLE_A_LAW  = 8'hD5;

  // Run schedule, counted from the cycle that sees params_valid
  localparam int LANE_TAPS      = TAPS / 4;
  localparam int WORDS          = LANE_TAPS / 4;
  localparam int WORD_BITS      = $clog2(WORDS);
  localparam int RUN_LANES_DONE = LANE_TAPS + 11;
  localparam int RUN_END        = LANE_TAPS + 12;

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_OPEN,
    PASS_START,
    PASS_PARAM,
    PASS_RUN,
    PASS_FINISH,
    PASS_ZERO,
    PASS_ZERO_WAIT
  } pass_state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_OPEN,
    ACCESS_REQUEST,
    ACCESS_WAIT
  } access_state_t;

  pass_state_t   pass_state;
  access_state_t access_state;

  logic [31:0] queued;
  logic [31:0] initialized;
  logic [4:0]  last_slot;

  logic        store_pending;
  logic [4:0]  store_channel;
  logic [7:0]  store_rin;
  logic [7:0]  store_sin;
  logic        read_pending;
  logic        read_idle;
  logic [4:0]  read_channel;
  logic [7:0]  read_idle_code;

  logic        pass_abort;
  logic        unit_done_seen;
  logic [8:0]  run_count;
  logic [6:0]  zero_count;
  logic [8:0]  cycle_count;

  logic        arrival_clock_enable_q;
  logic        access_clock_enable_q;
  logic        pass_clock_enable_q;
  logic        report_clock_enable_q;
  logic        clk_arrival;
  logic        clk_access;
  logic        clk_pass;
  logic        clk_report;

  assign chan_initialized = initialized;

  // Decode the arrival
  logic [4:0] read_slot;
  logic       arrival_enabled;
  logic       arrival_overrun;
  logic       arrival_queue;
  logic       store_load;
  logic       store_conflict;
  logic       read_enabled;

  assign read_slot       = arrival_slot + 5'd2;
  assign arrival_enabled = arrival_valid && chan_enable[arrival_slot];
  assign arrival_overrun = arrival_enabled && queued[arrival_slot];
  assign arrival_queue   = arrival_enabled && !queued[arrival_slot];
  assign read_enabled    = chan_enable[read_slot] && initialized[read_slot];

  // Drop an arrival that meets a pending store and count it as an overrun, because the store registers hold one
  // store only. The term has no issue term, so an arrival in the cycle in which the store issues is dropped too.
  assign store_load     = arrival_queue && initialized[arrival_slot] && !store_pending;
  assign store_conflict = arrival_queue && initialized[arrival_slot] && store_pending;

  // Pick the oldest queued channel, scanning from the slot after the last arrival
  logic [4:0]  scan_start;
  logic [63:0] queued_twice;
  logic [31:0] queued_rotated;
  logic [4:0]  queued_offset;
  logic        queued_any;
  logic [4:0]  next_channel;

  assign scan_start     = last_slot + 5'd1;
  assign queued_twice   = {queued, queued} >> scan_start;
  assign queued_rotated = queued_twice[31:0];
  assign queued_any     = queued != '0;

  always_comb begin
    queued_offset = '0;
    for (int i = 31; i >= 0; i--) begin
      if (queued_rotated[i]) begin
        queued_offset = 5'(i);
      end
    end
  end

  assign next_channel = scan_start + queued_offset;

  // Track the queue and the initialized flags
  logic pass_begin;
  logic init_complete;

  assign pass_begin    = (pass_state == PASS_IDLE) && queued_any && !store_pending && !read_pending
                         && (access_state == ACCESS_IDLE);
  assign init_complete = (pass_state == PASS_ZERO_WAIT) && unit_done_seen && (zero_count == 7'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued      <= '0;
      initialized <= '0;
    end else begin
      for (int c = 0; c < 32; c++) begin
        if (!chan_enable[c]) begin
          queued[c]      <= 1'b0;
          initialized[c] <= 1'b0;
        end else if (arrival_queue && !store_conflict && arrival_slot == 5'(c)) begin
          queued[c] <= 1'b1;
        end else if (pass_begin && next_channel == 5'(c)) begin
          queued[c] <= 1'b0;
        end
        if (chan_enable[c] && init_complete && !pass_abort && pass_channel == 5'(c)) begin
          initialized[c] <= 1'b1;
        end
      end
    end
  end

  // Signal an overrun
  assign overrun_next = arrival_overrun || store_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= overrun_next;
    end
  end

  // Hold the arrival's store and pending read
  logic store_allowed;
  logic access_blocked;
  logic store_next;
  logic access_want;
  logic read_idle_load;
  logic access_issue;

  // Defer a store to the channel whose pass is running, so that the pass reads the bytes it was queued with
  assign store_allowed  = !(pass_state != PASS_IDLE && store_channel == pass_channel);
  assign access_blocked = (pass_state == PASS_OPEN) || (pass_state == PASS_START);
  assign store_next     = store_pending && store_allowed;
  assign access_want    = !access_blocked && (store_next || (read_pending && !read_idle));
  assign read_idle_load = (access_state == ACCESS_IDLE) && read_pending && read_idle;
  assign access_issue   = (access_state == ACCESS_IDLE) && !read_idle_load && access_want;

  // Gate the arrival registers, open in every arrival_valid cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_clock_enable_q <= 1'b0;
    end else begin
      arrival_clock_enable_q <= arrival_next;
    end
  end

  lec_clock_gate u_gate_arrival (
    .clk         (clk),
    .enable      (arrival_clock_enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_arrival)
  );

  // Take the arrival's slot, bytes and pending read
  always_ff @(posedge clk_arrival or negedge rst_n) begin
    if (!rst_n) begin
      last_slot      <= 5'd31;
      store_channel  <= '0;
      store_rin      <= '0;
      store_sin      <= '0;
      read_idle      <= 1'b0;
      read_channel   <= '0;
      read_idle_code <= '0;
    end else begin
      if (arrival_valid) begin
        last_slot <= arrival_slot;
      end
      if (store_load) begin
        store_channel <= arrival_slot;
        store_rin     <= arrival_rin;
        store_sin     <= arrival_sin;
      end
      if (arrival_valid) begin
        read_idle      <= !read_enabled;
        read_channel   <= read_slot;
        read_idle_code <= chan_alaw[read_slot] ? IDLE_A_LAW : IDLE_MU_LAW;
      end
    end
  end

  // Clear each request as it is issued, so that a later arrival can post a new one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_pending <= 1'b0;
      read_pending  <= 1'b0;
    end else begin
      if (store_load) begin
        store_pending <= 1'b1;
      end else if (access_issue && store_next) begin
        store_pending <= 1'b0;
      end
      if (arrival_valid) begin
        read_pending <= 1'b1;
      end else if (read_idle_load || (access_issue && !store_next)) begin
        read_pending <= 1'b0;
      end
    end
  end

  // Gate the access and output registers, open from any pending request until the access ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_clock_enable_q <= 1'b0;
    end else begin
      access_clock_enable_q <= store_pending || read_pending || arrival_valid || (access_state != ACCESS_IDLE);
    end
  end

  lec_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_clock_enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_access)
  );

  // Serve accesses one at a time, stores first
  assign out_load_next = read_idle_load || ((access_state == ACCESS_WAIT) && access_done && !access_store);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_valid <= 1'b0;
      out_load     <= 1'b0;
    end else begin
      out_load <= out_load_next;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_issue) begin
            if (chan_clock_enable) begin
              access_state <= ACCESS_REQUEST;
            end else begin
              access_state <= ACCESS_OPEN;
            end
            access_valid <= chan_clock_enable;
          end
        end
        ACCESS_OPEN: begin
          access_state <= ACCESS_REQUEST;
          access_valid <= 1'b1;
        end
        ACCESS_REQUEST: begin
          if (access_ready) begin
            access_state <= ACCESS_WAIT;
            access_valid <= 1'b0;
          end
        end
        ACCESS_WAIT: begin
          if (access_done) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the access's channel and bytes, and the bytes for the TDM buffer
  always_ff @(posedge clk_access or negedge rst_n) begin
    if (!rst_n) begin
      access_store   <= 1'b0;
      access_channel <= '0;
      access_rin     <= '0;
      access_sin     <= '0;
      out_slot       <= '0;
      out_sout       <= '0;
      out_rout       <= '0;
    end else begin
      if (access_issue) begin
        access_store   <= store_next;
        access_channel <= store_next ? store_channel : read_channel;
        access_rin     <= store_rin;
        access_sin     <= store_sin;
      end
      if (read_idle_load) begin
        out_slot <= read_channel;
        out_sout <= read_idle_code;
        out_rout <= read_idle_code;
      end else if (access_state == ACCESS_WAIT && access_done && !access_store) begin
        out_slot <= access_channel;
        out_sout <= access_sout;
        out_rout <= access_rout;
      end
    end
  end

  // Run the pass
  logic       run_now;
  logic [8:0] run_index;

  assign run_now   = (pass_state == PASS_RUN) || ((pass_state == PASS_PARAM) && params_valid);
  assign run_index = (pass_state == PASS_RUN) ? run_count : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state        <= PASS_IDLE;
      pass_start        <= 1'b0;
      pass_abort        <= 1'b0;
      unit_done_seen    <= 1'b0;
      run_count         <= '0;
      zero_count        <= '0;
      lane_init         <= 1'b0;
      lane_clock_enable <= 1'b0;
      lanes_done        <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      lanes_done <= 1'b0;
      if (pass_state != PASS_IDLE && !chan_enable[pass_channel]) begin
        pass_abort <= 1'b1;
      end
      if (unit_pass_done) begin
        unit_done_seen <= 1'b1;
      end
      case (pass_state)
        PASS_IDLE: begin
          if (pass_begin) begin
            pass_state        <= PASS_OPEN;
            pass_abort        <= 1'b0;
            unit_done_seen    <= 1'b0;
            lane_clock_enable <= 1'b1;
          end
        end
        PASS_OPEN: begin
          pass_state <= PASS_START;
          pass_start <= 1'b1;
          lane_init  <= pass_init;
        end
        PASS_START: begin
          if (pass_init) begin
            pass_state <= PASS_ZERO;
          end else begin
            pass_state <= PASS_PARAM;
          end
          zero_count <= '0;
        end
        PASS_PARAM: begin
          if (params_valid) begin
            pass_state <= PASS_RUN;
            run_count  <= 9'd1;
          end
        end
        PASS_RUN: begin
          run_count <= run_count + 9'd1;
          if (run_index == 9'(RUN_LANES_DONE)) begin
            lanes_done <= 1'b1;
          end
          // Stop the lane clock only once every command register and pipeline stage is idle
          if (run_index == 9'(RUN_END)) begin
            pass_state        <= PASS_FINISH;
            lane_clock_enable <= 1'b0;
          end
        end
        PASS_FINISH: begin
          if (unit_done_seen) begin
            pass_state <= PASS_IDLE;
          end
        end
        PASS_ZERO: begin
          zero_count <= zero_count + 7'd1;
          if (zero_count == 7'(WORDS - 1)) begin
            pass_state <= PASS_ZERO_WAIT;
            zero_count <= '0;
          end
        end
        PASS_ZERO_WAIT: begin
          if (zero_count != 7'd3) begin
            zero_count <= zero_count + 7'd1;
          end
          if (zero_count == 7'd2) begin
            lane_init <= 1'b0;
          end
          if (init_complete) begin
            pass_state        <= PASS_IDLE;
            lane_clock_enable <= 1'b0;
          end
        end
      endcase
    end
  end

  // Gate the pass parameters, open while a channel is or may become queued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_clock_enable_q <= 1'b0;
    end else begin
      pass_clock_enable_q <= queued_any || arrival_valid;
    end
  end

  lec_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (pass_clock_enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_pass)
  );

  // Take the channel at the pass's start and its controls one cycle later
  always_ff @(posedge clk_pass or negedge rst_n) begin
    if (!rst_n) begin
      pass_channel <= '0;
      pass_init    <= 1'b0;
      pass_alaw    <= 1'b0;
      pass_freeze  <= 1'b0;
      pass_nlp_en  <= 1'b0;
      pass_bypass  <= 1'b0;
      pass_mu      <= '0;
    end else begin
      if (pass_begin) begin
        pass_channel <= next_channel;
        pass_init    <= !initialized[next_channel];
      end
      if (pass_state == PASS_OPEN) begin
        pass_alaw   <= chan_alaw[pass_channel];
        pass_freeze <= chan_freeze[pass_channel];
        pass_nlp_en <= chan_nlp_en[pass_channel];
        pass_bypass <= chan_bypass[pass_channel];
        pass_mu     <= mu;
      end
    end
  end

  // Generate the lane commands
  logic [WORD_BITS-1:0] head_word;
  logic [WORD_BITS-1:0] hist_word;
  logic [WORD_BITS-1:0] coef_read_word;
  logic [WORD_BITS-1:0] coef_write_word;
  logic       hist_read_now;
  logic       coef_read_now;
  logic       coef_write_now;
  logic       hist_write_now;
  logic       hist_shift_now;
  logic       tap_now;

  assign head_word       = lane_head[WORD_BITS+1:2];
  assign hist_read_now   = run_now && ((run_index <= 9'd1)
                                       || (run_index[1:0] == 2'd3 && run_index <= 9'(LANE_TAPS - 5)));
  assign hist_word       = (run_index <= 9'd1) ? head_word + WORD_BITS'(run_index)
                                               : head_word + WORD_BITS'((run_index + 9'd5) >> 2);
  assign hist_write_now  = run_now && (run_index == 9'd5);
  assign hist_shift_now  = run_now && ((run_index == 9'd2)
                                       || (run_index[1:0] == 2'd3 && run_index <= 9'(LANE_TAPS - 1)));
  assign coef_read_now   = run_now && (run_index[1:0] == 2'd2) && (run_index <= 9'(LANE_TAPS - 2));
  assign coef_read_word  = WORD_BITS'((run_index - 9'd2) >> 2);
  assign coef_write_now  = run_now && (run_index[1:0] == 2'd0) && (run_index >= 9'd12)
                           && (run_index <= 9'(LANE_TAPS + 8));
  assign coef_write_word = WORD_BITS'((run_index - 9'd12) >> 2);
  assign tap_now         = run_now && (run_index >= 9'd4) && (run_index <= 9'(LANE_TAPS + 3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_enable <= 1'b0;
      coef_write  <= 1'b0;
      coef_addr   <= '0;
      hist_enable <= 1'b0;
      hist_write  <= 1'b0;
      hist_addr   <= '0;
      hist_offset <= '0;
      hist_shift  <= 1'b0;
      hist_first  <= 1'b0;
      tap_valid   <= 1'b0;
      tap_phase   <= '0;
      tap_first   <= 1'b0;
      tap_last    <= 1'b0;
    end else if (pass_state == PASS_ZERO) begin
      coef_enable <= 1'b1;
      coef_write  <= 1'b1;
      coef_addr   <= {pass_channel, zero_count[WORD_BITS-1:0]};
      hist_enable <= 1'b1;
      hist_write  <= 1'b1;
      hist_addr   <= {pass_channel, zero_count[WORD_BITS-1:0]};
      hist_shift  <= 1'b0;
      hist_first  <= 1'b0;
      tap_valid   <= 1'b0;
      tap_first   <= 1'b0;
      tap_last    <= 1'b0;
    end else begin
      coef_enable <= coef_read_now || coef_write_now;
      coef_write  <= coef_write_now;
      if (coef_read_now) begin
        coef_addr <= {pass_channel, coef_read_word};
      end else if (coef_write_now) begin
        coef_addr <= {pass_channel, coef_write_word};
      end
      hist_enable <= hist_read_now || hist_write_now;
      hist_write  <= hist_write_now;
      if (hist_read_now) begin
        hist_addr <= {pass_channel, hist_word};
      end else if (hist_write_now) begin
        hist_addr <= {pass_channel, head_word};
      end
      if (run_now) begin
        hist_offset <= lane_head[1:0];
      end
      hist_shift <= hist_shift_now;
      hist_first <= run_now && (run_index == 9'd2);
      tap_valid  <= tap_now;
      tap_phase  <= run_index[1:0];
      tap_first  <= run_now && (run_index == 9'd4);
      tap_last   <= run_now && (run_index == 9'(LANE_TAPS + 3));
    end
  end

  // Gate the pass report, open while the channel gate is open and until the cycle counter stops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_clock_enable_q <= 1'b0;
    end else begin
      report_clock_enable_q <= chan_clock_enable || unit_pass_done || (cycle_count != 9'h1FF);
    end
  end

  lec_clock_gate u_gate_report (
    .clk         (clk),
    .enable      (report_clock_enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_report)
  );

  // Report the finished pass
  assign pass_done_next = unit_pass_done && !pass_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done    <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      pass_done    <= pass_done_next;
      status_valid <= pass_done_next;
    end
  end

  // The cycle counter leaves reset saturated, so that the report gate stays closed until the first pass
  always_ff @(posedge clk_report or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count        <= 9'h1FF;
      pass_cycles        <= '0;
      status_channel     <= '0;
      status_double_talk <= 1'b0;
      status_nlp_active  <= 1'b0;
    end else begin
      if (pass_start) begin
        cycle_count <= 9'd1;
      end else if (cycle_count != 9'h1FF) begin
        cycle_count <= cycle_count + 9'd1;
      end
      if (pass_done_next) begin
        pass_cycles        <= cycle_count;
        status_channel     <= pass_channel;
        status_double_talk <= unit_double_talk;
        status_nlp_active  <= unit_nlp_active;
      end
    end
  end

  // Open the channel gate a cycle ahead of any request and hold it while the unit works
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_clock_enable <= 1'b0;
    end else begin
      chan_clock_enable <= pass_begin || (pass_state != PASS_IDLE && !(pass_state == PASS_FINISH && unit_done_seen))
                           || access_want || (access_state != ACCESS_IDLE) || cu_busy;
    end
  end

endmodule
