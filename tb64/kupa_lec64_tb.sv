// Kupa-LEC-64 chip testbench
`timescale 1ns/1ps

module kupa_lec64_tb;

  // Tail length and identity of the chip under test
  // Built with BENCH_ON_KUPA_LEC, the bench runs its 1024-tap form against Kupa-LEC release 1.4, which checks the
  // bench's own changes on a chip whose results are known.
`ifdef BENCH_ON_KUPA_LEC
  localparam int TAPS = 1024;
  localparam logic [15:0] ID_VALUE = 16'h4C45;
  localparam logic [15:0] REVISION_VALUE = 16'h0104;
  localparam int PASS_CYCLES_LIMIT = 340;
  localparam string CASES_DEFAULT = "build/reframe/src/tests/cases";
`else
  localparam int TAPS = 512;
  localparam logic [15:0] ID_VALUE = 16'h4C36;
  localparam logic [15:0] REVISION_VALUE = 16'h0100;
  localparam int PASS_CYCLES_LIMIT = 212;
  localparam string CASES_DEFAULT = "tests/cases/taps512";
`endif

  // Passes of the overload runs
  // Their channels run with BYPASS and FREEZE and without NLP, which takes 189 cycles at 512 taps (317 at 1024), and
  // with the queue backed up the sequencer's own four cycles make a pass begin every 193 cycles. Such passes stop
  // fitting a 3,906.25 ns timeslot from 3,906.25 / 189 = 20.67 ns and the queue backs up from 3,906.25 / 193 =
  // 20.24 ns, so the first overload phase runs at 22 ns, about 9% past it, as 13 ns was for 321 cycles at 1024 taps.
  localparam int OVERLOAD_PASS_CYCLES = TAPS / 4 + 61;
  localparam real OVERLOAD_NS = (TAPS == 512) ? 22.0 : 13.0;

  // Sizes and fixed timing
  localparam int MAX_FRAMES = 1500;
  localparam int MAX_SLOTS = MAX_FRAMES * 32;
  localparam int MAX_EVENTS = 4096;
  localparam int PRE_FRAME = 'hFFFE;
  localparam real BCLK_NOMINAL = 488.2813;
  localparam real SLOT_NS = 8.0 * BCLK_NOMINAL;
  localparam real SCLK_PERIOD = 50.0;
  localparam real SCLK_HALF = 25.0;
  localparam real CHIP_RESET_NS = 2000.0;
  localparam real SPI_GAP_NS = 50.0;
  localparam real WRITE_SPAN = 25.0 + 23.0 * 50.0;

  // Register map
  localparam int REG_ID = 'h00;
  localparam int REG_CTRL = 'h01;
  localparam int REG_STATUS = 'h02;
  localparam int REG_IRQ_EN = 'h03;
  localparam int REG_OVERRUN_COUNT = 'h04;
  localparam int REG_MU = 'h05;
  localparam int REG_PASS_CYCLES = 'h06;
  localparam int REG_PASS_COUNT = 'h07;
  localparam int REG_REVISION = 'h08;
  localparam int REG_CHAN_CTRL = 'h20;
  localparam int REG_CHAN_STATUS = 'h40;
  localparam int CHIP_RESET_EVENT = 'h80;

  // Schedule entry kinds
  localparam int ENTRY_WRITE = 0;
  localparam int ENTRY_READ = 1;
  localparam int ENTRY_CHIP_RESET = 2;

  // Chip pins
  logic clk = 1'b0;
  logic tdm_bclk = 1'b0;
  logic tdm_fsync = 1'b0;
  logic tdm_rin = 1'b1;
  logic tdm_sin = 1'b1;
  logic spi_sclk = 1'b0;
  // Power-up, ahead of the first chip reset: two pulses of rst_n, then spi_cs_n falling and low into the first
  // chip reset, which comes three BCLK periods or more later. Silicon clears a register while its reset is low,
  // but a simulator acts on an asynchronous reset at its edge only, and a reset that starts low from a random
  // start state and never falls clears nothing. CLK's reset synchronizer may start low, so only the second pulse
  // is sure to be an edge on its output; that clears CTRL's TDM and core reset bits, which gate the BCLK and core
  // resets. The spi_cs_n fall then sets the select flag, which gates the SCLK side's reset. With the BCLK
  // synchronizer released as well, every reset is high before the first chip reset, whose fall is an edge on each.
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic rst_n = 1'b1;
  logic tclk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = 6'b0;
  wire tdm_sout;
  wire tdm_rout;
  wire spi_miso;
  wire irq_n;
  wire [5:0] scan_out;

`ifdef BENCH_ON_KUPA_LEC
  kupa_lec dut (
`else
  kupa_lec64 dut (
`endif
    .clk       (clk),
    .tdm_bclk  (tdm_bclk),
    .tdm_fsync (tdm_fsync),
    .tdm_rin   (tdm_rin),
    .tdm_sin   (tdm_sin),
    .tdm_sout  (tdm_sout),
    .tdm_rout  (tdm_rout),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .irq_n     (irq_n),
    .tclk      (tclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Take run settings
  string test_name = "";
  int unsigned seed = 1;
  int sweep_points = 28;
  string points_name = "ci";
  int release_number = 14;
  real clk_period = 11.0973;
  real bclk_period = BCLK_NOMINAL;
  real watchdog_us = 20000.0;
  real overload_period = OVERLOAD_NS;

  // Watchdog budgets of the send-side tests
  localparam real RESTART_WATCHDOG_US = 20000.0;
  localparam real SWEEP_WATCHDOG_US = 150000.0;
  localparam real LATE_WATCHDOG_US = 40000.0;
  string cases_root = CASES_DEFAULT;

  // Count errors
  int error_count = 0;
  int mismatch_count = 0;
  int checked_bytes = 0;

  function automatic string now_text();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  function automatic void report_error(input string text);
    error_count = error_count + 1;
    if (error_count <= 50) begin
      $display("ERROR at %s: %s", now_text(), text);
    end
  endfunction

  // Draw the bench's own random numbers
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(next_random() % 32'd1000000) / 1000000.0;
  endfunction

  function automatic int unsigned mix(input int unsigned value);
    int unsigned result;
    result = value;
    result = result ^ (result >> 16);
    result = result * 32'h7FEB_352D;
    result = result ^ (result >> 15);
    result = result * 32'h846C_A68B;
    result = result ^ (result >> 16);
    return result;
  endfunction

  task automatic wait_until(input real moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // G.711 expand
  function automatic int expand(input logic [7:0] code, input bit alaw);
    int folded;
    int magnitude;
    int segment;
    if (!alaw) begin
      folded = int'(~code) & 'hFF;
      magnitude = ((folded & 'h0F) << 3) + 'h84;
      magnitude = magnitude << ((folded & 'h70) >> 4);
      return ((folded & 'h80) != 0) ? ('h84 - magnitude) : (magnitude - 'h84);
    end
    folded = int'(code) ^ 'h55;
    magnitude = (folded & 'h0F) << 4;
    segment = (folded & 'h70) >> 4;
    if (segment == 0) begin
      magnitude = magnitude + 8;
    end else if (segment == 1) begin
      magnitude = magnitude + 'h108;
    end else begin
      magnitude = (magnitude + 'h108) << (segment - 1);
    end
    return ((folded & 'h80) != 0) ? magnitude : -magnitude;
  endfunction

  // G.711 compress
  function automatic logic [7:0] compress(input int linear, input bit alaw);
    int level;
    int mask;
    int segment;
    int mantissa;
    if (!alaw) begin
      level = linear >>> 2;
      if (level < 0) begin
        level = -level;
        mask = 'h7F;
      end else begin
        mask = 'hFF;
      end
      if (level > 8159) begin
        level = 8159;
      end
      level = level + 'h21;
      segment = 8;
      for (int step = 7; step >= 0; step--) begin
        if (level <= (('h40 << step) - 1)) begin
          segment = step;
        end
      end
      if (segment >= 8) begin
        return 8'('h7F ^ mask);
      end
      return 8'(((segment << 4) | ((level >> (segment + 1)) & 'h0F)) ^ mask);
    end
    level = linear >>> 3;
    if (level >= 0) begin
      mask = 'hD5;
    end else begin
      mask = 'h55;
      level = -level - 1;
    end
    segment = 8;
    for (int step = 7; step >= 0; step--) begin
      if (level <= (('h20 << step) - 1)) begin
        segment = step;
      end
    end
    if (segment >= 8) begin
      return 8'('h7F ^ mask);
    end
    mantissa = (segment < 2) ? (level >> 1) : (level >> segment);
    return 8'(((segment << 4) | (mantissa & 'h0F)) ^ mask);
  endfunction

  function automatic logic [7:0] idle_code(input bit alaw);
    return alaw ? 8'hD5 : 8'hFF;
  endfunction

  // Run the clocks
  real bclk_phase = 0.0;
  longint bclk_index = -1;

  // Hold CLK low on request; on release, restart half a period later
  bit clk_hold = 1'b0;
  bit clk_held = 1'b0;

  task automatic run_core_clock();
    real edge_time;
    edge_time = random_real(0.5, clk_period);
    forever begin
      wait_until(edge_time);
      if (clk_hold && !clk) begin
        clk_held = 1'b1;
        wait (!clk_hold);
        clk_held = 1'b0;
        edge_time = $realtime + clk_period / 2.0;
        wait_until(edge_time);
      end
      clk = ~clk;
      edge_time = edge_time + clk_period / 2.0;
    end
  endtask

  task automatic stop_core_clock();
    clk_hold = 1'b1;
    wait (clk_held);
  endtask

  task automatic resume_core_clock();
    clk_hold = 1'b0;
    wait (!clk_held);
  endtask

  // Hold BCLK low on request; on release, restart half a period later with a new phase
  bit bclk_hold = 1'b0;
  bit bclk_held = 1'b0;

  task automatic run_bit_clock();
    forever begin
      wait_until(bclk_phase + real'(bclk_index + 1) * bclk_period);
      if (bclk_hold) begin
        bclk_held = 1'b1;
        wait (!bclk_hold);
        bclk_phase = $realtime + bclk_period / 2.0 - real'(bclk_index + 1) * bclk_period;
        bclk_held = 1'b0;
        wait_until(bclk_phase + real'(bclk_index + 1) * bclk_period);
      end
      bclk_index = bclk_index + 1;
      tdm_bclk = 1'b1;
      wait_until(bclk_phase + real'(bclk_index) * bclk_period + bclk_period / 2.0);
      tdm_bclk = 1'b0;
    end
  endtask

  task automatic stop_bit_clock();
    bclk_hold = 1'b1;
    wait (bclk_held);
  endtask

  task automatic resume_bit_clock();
    bclk_hold = 1'b0;
    wait (!bclk_held);
  endtask

  // Keep frame state and stimulus
  bit framing = 1'b0;
  bit framing_request = 1'b0;
  longint frame0_index = 0;
  logic [7:0] rin_byte [MAX_SLOTS];
  logic [7:0] sin_byte [MAX_SLOTS];

  function automatic real slot_start(input int frame, input int slot);
    return bclk_phase + real'(frame0_index + longint'(frame) * 256 + longint'(slot) * 8) * bclk_period;
  endfunction

  function automatic real arrival_edge(input int frame, input int slot);
    return slot_start(frame, slot) + 7.5 * bclk_period;
  endfunction

  function automatic int current_slot();
    return int'($floor(($realtime - slot_start(0, 0)) / (8.0 * bclk_period)));
  endfunction

  // Early frame syncs: the bit period in which each frame is cut short
  int restart_bit [int];
  int restart_frame = -1;
  bit restart_due = 1'b0;

  // Drive the far end on BCLK rising
  always @(posedge tdm_bclk) begin : tdm_launch
    longint bit_number;
    int frame;
    int position;
    int index;
    logic next_fsync;
    logic next_rin;
    logic next_sin;
    if (framing_request && !framing) begin
      frame0_index = bclk_index + 1;
      framing = 1'b1;
      framing_request = 1'b0;
    end
    next_fsync = 1'b0;
    next_rin = 1'b1;
    next_sin = 1'b1;
    if (framing) begin
      // Number the bit after an early frame sync as the first of the next frame
      if (restart_due) begin
        frame0_index = bclk_index - longint'(restart_frame + 1) * 256;
        restart_due = 1'b0;
        restart_expect(restart_frame + 1);
      end

      bit_number = bclk_index - frame0_index;
      if (bit_number < 0) begin
        next_fsync = 1'b1;
      end else begin
        frame = int'(bit_number / 256);
        position = int'(bit_number % 256);
        next_fsync = (position == 255);

        // Cut the frame short in its chosen bit period
        if (restart_bit.exists(frame) && position == restart_bit[frame]) begin
          next_fsync = 1'b1;
          restart_due = position != 255;
          restart_frame = frame;
        end
        if (frame < MAX_FRAMES) begin
          index = frame * 32 + position / 8;
          next_rin = rin_byte[index][7 - position % 8];
          next_sin = sin_byte[index][7 - position % 8];
        end
      end
    end
    wait_until($realtime + random_real(2.0, 12.0));
    tdm_fsync = next_fsync;
    tdm_rin = next_rin;
    tdm_sin = next_sin;
  end

  task automatic start_framing();
    framing_request = 1'b1;
    wait (framing);
    $display("framing: frame 0 starts at %0.1f ns", slot_start(0, 0));
  endtask

  task automatic stop_framing();
    framing = 1'b0;
    framing_request = 1'b0;
  endtask

  // Hold expected bytes
  logic [7:0] expect_sout [MAX_SLOTS];
  logic [7:0] expect_rout [MAX_SLOTS];
  logic [2:0] expect_mask [MAX_SLOTS];
  bit slot_free [MAX_SLOTS];
  bit slot_high [MAX_SLOTS];
  bit slot_ones [MAX_SLOTS];
  logic [7:0] seen_sout [MAX_SLOTS];
  logic [7:0] seen_rout [MAX_SLOTS];
  int mismatch_slots [$];
  int compare_frames = 0;
  bit outputs_high_watch = 1'b0;
  bit irq_watch = 1'b0;
  logic [7:0] sout_shift = 8'h00;
  logic [7:0] rout_shift = 8'h00;

  function automatic void clear_expectations();
    for (int index = 0; index < MAX_SLOTS; index++) begin
      expect_sout[index] = 8'hFF;
      expect_rout[index] = 8'hFF;
      expect_mask[index] = 3'b011;
      slot_free[index] = 1'b0;
      slot_high[index] = 1'b0;
      slot_ones[index] = 1'b0;
    end
  endfunction

  function automatic void mark_free(input int frame, input int first, input int last);
    for (int slot = first; slot <= last; slot++) begin
      if (frame * 32 + slot < MAX_SLOTS) begin
        slot_free[frame * 32 + slot] = 1'b1;
      end
    end
  endfunction

  function automatic void mark_high(input int frame, input int first, input int last);
    for (int slot = first; slot <= last; slot++) begin
      if (frame * 32 + slot < MAX_SLOTS) begin
        slot_high[frame * 32 + slot] = 1'b1;
      end
    end
  endfunction

  function automatic void mark_ones(input int frame, input int first, input int last);
    for (int slot = first; slot <= last; slot++) begin
      if (frame * 32 + slot < MAX_SLOTS) begin
        slot_ones[frame * 32 + slot] = 1'b1;
      end
    end
  endfunction

  function automatic void report_mismatch(input int frame, input int slot, input string stream,
                                          input logic [7:0] got, input logic [7:0] wanted);
    mismatch_count = mismatch_count + 1;
    mismatch_slots.push_back(frame * 32 + slot);
    if (mismatch_count <= 30) begin
      $display("MISMATCH frame %0d slot %0d %s got %02x expected %02x (%s)", frame, slot, stream, got, wanted,
               now_text());
    end
  endfunction

  // Count the bytes of BYPASS writes whose order against their pass is free
  int either_processed = 0;
  int either_received = 0;

  // Count the timeslots after an early frame sync that sent all ones
  int ones_after_restart = 0;

  function automatic void compare_slot(input int frame, input int slot);
    int index;
    logic [7:0] wanted_sout;
    logic [7:0] wanted_rout;
    logic [2:0] mask;
    bit received;
    index = frame * 32 + slot;
    if (frame >= compare_frames || index >= MAX_SLOTS || slot_free[index]) begin
      return;
    end
    wanted_sout = expect_sout[index];
    wanted_rout = expect_rout[index];
    mask = expect_mask[index];
    if (slot_high[index]) begin
      wanted_sout = 8'hFF;
      wanted_rout = 8'hFF;
      mask = 3'b011;
    end

    // Accept all ones on both pins where no byte can have been supplied in time
    if (slot_ones[index] && sout_shift === 8'hFF && rout_shift === 8'hFF) begin
      checked_bytes = checked_bytes + 2;
      ones_after_restart = ones_after_restart + 1;
      return;
    end
    if (mask[0]) begin
      checked_bytes = checked_bytes + 1;

      // Accept the Sin byte of the previous frame where the bypass outcome is free
      received = mask[2] && index >= 32 && sout_shift === sin_byte[index - 32];
      if (mask[2]) begin
        either_processed = either_processed + ((sout_shift === wanted_sout) ? 1 : 0);
        either_received = either_received + (received ? 1 : 0);
      end
      if (sout_shift !== wanted_sout && !received) begin
        report_mismatch(frame, slot, "Sout", sout_shift, wanted_sout);
      end
    end
    if (mask[1]) begin
      checked_bytes = checked_bytes + 1;
      if (rout_shift !== wanted_rout) begin
        report_mismatch(frame, slot, "Rout", rout_shift, wanted_rout);
      end
    end
  endfunction

  // Forecast the bytes of channels run with FREEZE = 1 and NLP_EN = 0, which pass Sin and Rin through
  typedef struct {
    int frame;
    int slot;
    int address;
    int data;
  } register_event_t;

  register_event_t forecast_events [$];
  bit forecast_on = 1'b0;
  bit channel_enable [32];
  bit channel_alaw [32];
  bit channel_ready [32];
  bit channel_known [32];
  bit channel_unsure [32];
  logic [7:0] channel_sout [32];
  logic [7:0] channel_rout [32];
  int arrivals_from_frame = 0;
  bit tdm_held = 1'b0;

  function automatic void forecast_reset();
    for (int channel = 0; channel < 32; channel++) begin
      channel_enable[channel] = 1'b0;
      channel_alaw[channel] = 1'b0;
      channel_ready[channel] = 1'b0;
      channel_known[channel] = 1'b1;
      channel_unsure[channel] = 1'b0;
      channel_sout[channel] = 8'hFF;
      channel_rout[channel] = 8'hFF;
    end
    tdm_held = 1'b0;
    arrivals_from_frame = 0;
  endfunction

  function automatic void forecast_push(input int frame, input int slot, input int address, input int data);
    register_event_t item;
    item.frame = frame;
    item.slot = slot;
    item.address = address;
    item.data = data;
    forecast_events.push_back(item);
  endfunction

  function automatic void forecast_apply(input register_event_t item);
    int channel;
    if (item.address == CHIP_RESET_EVENT) begin
      forecast_reset();
      arrivals_from_frame = item.frame + 1;
    end else if (item.address == REG_CTRL) begin
      if ((item.data & 1) != 0) begin
        for (int index = 0; index < 32; index++) begin
          channel_ready[index] = 1'b0;
          channel_known[index] = 1'b1;
          channel_unsure[index] = 1'b0;
        end
        if (arrivals_from_frame <= item.frame) begin
          arrivals_from_frame = item.frame + 1;
        end
      end
      if ((item.data & 2) != 0 && !tdm_held) begin
        tdm_held = 1'b1;

        // Slot p's own arrival may or may not happen
        if ((item.data & 1) == 0 && channel_enable[item.slot]) begin
          if (channel_ready[item.slot]) begin
            channel_known[item.slot] = 1'b0;
          end else begin
            channel_unsure[item.slot] = 1'b1;
          end
        end
      end else if ((item.data & 2) == 0 && tdm_held) begin
        tdm_held = 1'b0;
        if (arrivals_from_frame <= item.frame) begin
          arrivals_from_frame = item.frame + 1;
        end
      end
    end else if (item.address >= REG_CHAN_CTRL && item.address < REG_CHAN_CTRL + 32) begin
      channel = item.address - REG_CHAN_CTRL;
      if ((item.data & 1) != 0 && (item.data & 'hC) != 'h4) begin
        report_error($sformatf("bench: channel %0d enabled without FREEZE or with NLP_EN cannot be forecast",
                               channel));
      end
      if ((item.data & 1) == 0) begin
        channel_ready[channel] = 1'b0;
        channel_known[channel] = 1'b1;
        channel_unsure[channel] = 1'b0;
      end
      channel_enable[channel] = (item.data & 1) != 0;
      channel_alaw[channel] = (item.data & 2) != 0;
    end
  endfunction

  // Expect a channel's pending bytes in a timeslot
  function automatic void forecast_load(input int target, input int channel);
    if (target >= MAX_SLOTS) begin
      return;
    end
    if (channel_enable[channel] && channel_ready[channel]) begin
      expect_sout[target] = channel_sout[channel];
      expect_rout[target] = channel_rout[channel];
      expect_mask[target] = channel_known[channel] ? 3'b011 : 3'b000;
    end else begin
      expect_sout[target] = idle_code(channel_alaw[channel]);
      expect_rout[target] = idle_code(channel_alaw[channel]);
      expect_mask[target] = 3'b011;
    end
  endfunction

  function automatic void forecast_arrival(input int frame, input int slot);
    int index;
    while (forecast_events.size() > 0 && (forecast_events[0].frame < frame ||
           (forecast_events[0].frame == frame && forecast_events[0].slot <= slot))) begin
      forecast_apply(forecast_events.pop_front());
    end
    if (tdm_held || frame < arrivals_from_frame) begin
      return;
    end

    // Load the pending bytes for timeslot c+2
    forecast_load(frame * 32 + slot + 2, (slot + 2) % 32);

    // Run the pass of channel c
    index = frame * 32 + slot;
    if (channel_enable[slot]) begin
      if (channel_unsure[slot]) begin
        channel_ready[slot] = 1'b1;
        channel_known[slot] = 1'b0;
        channel_unsure[slot] = 1'b0;
      end else if (!channel_ready[slot]) begin
        channel_ready[slot] = 1'b1;
        channel_known[slot] = 1'b1;
        channel_sout[slot] = idle_code(channel_alaw[slot]);
        channel_rout[slot] = idle_code(channel_alaw[slot]);
      end else begin
        channel_known[slot] = 1'b1;
        channel_sout[slot] = compress(expand(sin_byte[index], channel_alaw[slot]), channel_alaw[slot]);
        channel_rout[slot] = rin_byte[index];
      end
    end
  endfunction

  // Expect timeslots 0 and 1 after an early frame sync to carry their channels' last results, or all ones
  // Their bytes are loaded after the arrivals of timeslots 30 and 31. The sync cuts the frame in or before timeslot
  // 30, whose arrival then comes half a bit period before timeslot 0, too late for its load, and timeslot 31 never
  // arrives. Timeslot 2 onwards follows the arrivals of the new frame and is checked as usual.
  function automatic void restart_expect(input int frame);
    for (int slot = 0; slot < 2; slot++) begin
      forecast_load(frame * 32 + slot, slot);
      if (frame * 32 + slot < MAX_SLOTS) begin
        slot_ones[frame * 32 + slot] = 1'b1;
      end
    end
  endfunction

  // Check that each Rout byte arrived earlier on Rin of its channel, because overruns leave the frame of each pass
  // unknown. An idle code or all ones is also allowed.
  bit rout_history_on = 1'b0;
  int rout_history_bytes = 0;

  function automatic void check_rout_history(input int frame, input int slot);
    bit found;
    found = rout_shift == 8'hFF || rout_shift == idle_code(1'b1);
    for (int earlier = 0; earlier < frame && !found; earlier++) begin
      found = rout_shift == rin_byte[earlier * 32 + slot];
    end
    rout_history_bytes = rout_history_bytes + 1;
    if (!found) begin
      report_error($sformatf("frame %0d slot %0d: Rout %02x was never received on Rin of channel %0d", frame, slot,
                             rout_shift, slot));
    end
  endfunction

  // Sample the chip on BCLK falling
  always @(negedge tdm_bclk) begin : tdm_sample
    longint bit_number;
    int frame;
    int position;
    if (framing && bclk_index >= frame0_index) begin
      bit_number = bclk_index - frame0_index;
      frame = int'(bit_number / 256);
      position = int'(bit_number % 256);
      sout_shift = {sout_shift[6:0], tdm_sout};
      rout_shift = {rout_shift[6:0], tdm_rout};
      if (position % 8 == 7) begin
        if (frame < MAX_FRAMES) begin
          seen_sout[frame * 32 + position / 8] = sout_shift;
          seen_rout[frame * 32 + position / 8] = rout_shift;
        end
        compare_slot(frame, position / 8);
        if (rout_history_on && frame < MAX_FRAMES) begin
          check_rout_history(frame, position / 8);
        end
        if (overload_on && frame < MAX_FRAMES) begin
          score_slot(frame, position / 8);
        end
        if (forecast_on && frame < MAX_FRAMES) begin
          forecast_arrival(frame, position / 8);
        end
        if (position == 255 && frame < compare_frames) begin
          $display("frame %0d done: %0d bytes compared, %0d mismatches", frame, checked_bytes, mismatch_count);
        end
      end
    end else if (outputs_high_watch && (tdm_sout !== 1'b1 || tdm_rout !== 1'b1)) begin
      report_error("TDM outputs not high before the first frame sync");
    end
  end

  // Watch irq_n, which stays high unless an overrun is expected
  always @(negedge irq_n) begin
    if (irq_watch) begin
      report_error("irq_n fell although no overrun was expected");
    end
  end

  // Track register contents
  logic [15:0] shadow [128];

  function automatic void shadow_reset();
    for (int address = 0; address < 128; address++) begin
      shadow[address] = 16'h0000;
    end
    shadow[REG_ID] = ID_VALUE;
    shadow[REG_MU] = 16'h4000;
    shadow[REG_REVISION] = REVISION_VALUE;
  endfunction

  function automatic void shadow_write(input int address, input logic [15:0] data);
    if (address == REG_CTRL) begin
      shadow[address] = data & 16'h0002;
    end else if (address == REG_IRQ_EN) begin
      shadow[address] = data & 16'h0001;
    end else if (address == REG_STATUS) begin
      shadow[address] = shadow[address] & ~data;
    end else if (address == REG_OVERRUN_COUNT || address == REG_PASS_CYCLES || address == REG_PASS_COUNT) begin
      shadow[address] = 16'h0000;
    end else if (address == REG_MU) begin
      shadow[address] = data & 16'h7FFF;
    end else if (address >= REG_CHAN_CTRL && address < REG_CHAN_CTRL + 32) begin
      shadow[address] = data & 16'h001F;
    end
  endfunction

  // Shift one SPI transaction, mode 0
  real spi_ready_time = 0.0;
  real sclk_period = SCLK_PERIOD;
  int requests_since_reset = 0;

  task automatic spi_shift(input logic [39:0] bits, input int total, input int run, input real cs_rise,
                           input real start_time, output logic [15:0] read_data);
    real virtual_edge;
    real launch;
    real rising;
    real half;
    bit is_read;
    is_read = bits[total - 1];
    half = sclk_period / 2.0;
    read_data = 16'h0000;
    if (start_time >= 0.0) begin
      virtual_edge = start_time;
      if (start_time < spi_ready_time || start_time < $realtime) begin
        report_error($sformatf("bench: SPI transaction due at %0.1f ns cannot start before %0.1f ns", start_time,
                               spi_ready_time));
        virtual_edge = (spi_ready_time > $realtime) ? spi_ready_time : $realtime;
      end
    end else begin
      virtual_edge = ((spi_ready_time > $realtime) ? spi_ready_time : $realtime) + random_real(0.0, 15.0);
    end
    wait_until(virtual_edge);
    launch = random_real(2.0, 12.0);
    wait_until(virtual_edge + launch);
    spi_cs_n = 1'b0;
    spi_mosi = bits[total - 1];
    for (int cycle = 0; cycle < run; cycle++) begin
      rising = virtual_edge + half + sclk_period * real'(cycle);
      wait_until(rising);
      if (is_read && cycle >= 16 && cycle < 32) begin
        read_data[31 - cycle] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        report_error($sformatf("spi_miso high outside the data bits (SCLK cycle %0d)", cycle + 1));
      end
      spi_sclk = 1'b1;
      if (cycle == run - 1 && cs_rise < half) begin
        wait_until(rising + cs_rise);
        spi_cs_n = 1'b1;
      end
      wait_until(rising + half);
      spi_sclk = 1'b0;
      if (cycle < run - 1) begin
        wait_until(rising + half + launch);
        spi_mosi = (total - 2 - cycle >= 0) ? bits[total - 2 - cycle] : 1'b0;
      end
    end
    if (run == 0) begin
      wait_until(virtual_edge + launch + 30.0);
      spi_cs_n = 1'b1;
    end else if (cs_rise >= half) begin
      wait_until(virtual_edge + half + sclk_period * real'(run - 1) + cs_rise);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    spi_ready_time = $realtime + SPI_GAP_NS;

    // Count the requests that reached the CLK side's toggle: a read at its 8th bit, a write at its 24th
    if (run >= (is_read ? 8 : 24)) begin
      requests_since_reset = requests_since_reset + 1;
    end
  endtask
  // Hand each transaction to one master process, so that its code exists once
  logic [39:0] request_bits = 40'h0;
  int request_total = 0;
  int request_run = 0;
  real request_cs_rise = 0.0;
  real request_start = 0.0;
  logic [15:0] request_data = 16'h0000;
  int requests_posted = 0;
  int requests_done = 0;

  task automatic spi_transfer(input logic [39:0] bits, input int total, input int run, input real cs_rise,
                              input real start_time, output logic [15:0] read_data);
    request_bits = bits;
    request_total = total;
    request_run = run;
    request_cs_rise = cs_rise;
    request_start = start_time;
    requests_posted = requests_posted + 1;
    wait (requests_done == requests_posted);
    read_data = request_data;
  endtask

  initial begin : spi_master
    logic [15:0] value;
    forever begin
      wait (requests_done != requests_posted);
      spi_shift(request_bits, request_total, request_run, request_cs_rise, request_start, value);
      request_data = value;
      requests_done = requests_done + 1;
    end
  end

  function automatic logic [39:0] write_bits(input int address, input logic [15:0] data);
    return {16'h0000, 1'b0, 7'(address), data};
  endfunction

  function automatic logic [39:0] read_bits(input int address);
    return {8'h00, 1'b1, 7'(address), 8'h00, 16'h0000};
  endfunction

  function automatic real normal_cs_rise();
    return sclk_period / 2.0 + random_real(2.0, 12.0);
  endfunction

  task automatic register_write(input int address, input logic [15:0] data);
    logic [15:0] unused;
    spi_transfer(write_bits(address, data), 24, 24, normal_cs_rise(), -1.0, unused);
    shadow_write(address, data);
  endtask

  task automatic register_read(input int address, output logic [15:0] data);
    spi_transfer(read_bits(address), 32, 32, normal_cs_rise(), -1.0, data);
  endtask

  task automatic check_register(input int address, input logic [15:0] expected, input string label);
    logic [15:0] value;
    register_read(address, value);
    if (value !== expected) begin
      report_error($sformatf("%s: register 0x%02x read %04x, expected %04x", label, address, value, expected));
    end
  endtask

  // Write that completes (24th SCLK rising edge) at a given time
  // Find a timeslot whose output drives 0 in the given bits
  task automatic find_zero_slot(input int frame, input int first_slot, input int first_bit, input int last_bit,
                                output int slot, output int position);
    slot = first_slot;
    position = -1;
    while (position < 0 && slot < 28) begin
      wait_until(slot_start(frame, slot - 1));
      position = zero_bit(frame, slot, first_bit, last_bit);
      slot = (position < 0) ? slot + 1 : slot;
    end
    if (position < 0) begin
      report_error($sformatf("bench: no timeslot of frame %0d drives 0 in its middle bits", frame));
      position = 4;
    end
  endtask

  task automatic write_at(input real completion, input int address, input logic [15:0] data, input real cs_rise);
    logic [15:0] unused;
    spi_transfer(write_bits(address, data), 24, 24, cs_rise, completion - sclk_period * 23.5, unused);
    shadow_write(address, data);
  endtask

  // Read whose 12th SCLK rising edge falls at a given time
  task automatic read_at(input real middle, input int address, output logic [15:0] data);
    spi_transfer(read_bits(address), 32, 32, normal_cs_rise(), middle - sclk_period * 11.5, data);
  endtask

  // Write completing in the middle of a timeslot, known to the forecast
  task automatic write_in_slot(input int frame, input int slot, input int address, input logic [15:0] data);
    forecast_push(frame, slot, address, int'(data));
    write_at(slot_start(frame, slot) + 4.0 * bclk_period + random_real(-60.0, 60.0), address, data, normal_cs_rise());
  endtask

  // Assert the chip reset, which must reach every output asynchronously
  localparam real RESET_OUTPUT_NS = 20.0;
  localparam real TDM_RESET_OUTPUT_NS = 200.0;

  task automatic assert_chip_reset();
    real start;
    resume_bit_clock();
    start = $realtime;
    rst_n = 1'b0;
    wait_until(start + RESET_OUTPUT_NS);
    if (tdm_sout !== 1'b1 || tdm_rout !== 1'b1 || irq_n !== 1'b1) begin
      report_error($sformatf("outputs %0.0f ns after rst_n fell: sout %b rout %b irq_n %b", RESET_OUTPUT_NS,
                             tdm_sout, tdm_rout, irq_n));
    end
    if (spi_cs_n === 1'b0) begin
      wait_until(start + 100.0);
      spi_cs_n = 1'b1;
    end
  endtask

  task automatic release_chip_reset(input real moment);
    wait_until(moment - 1.0);
    if (tdm_sout !== 1'b1 || tdm_rout !== 1'b1 || spi_miso !== 1'b0 || irq_n !== 1'b1) begin
      report_error($sformatf("outputs during chip reset: sout %b rout %b miso %b irq_n %b", tdm_sout, tdm_rout,
                             spi_miso, irq_n));
    end
    wait_until(moment);
    rst_n = 1'b1;
    shadow_reset();
    spi_ready_time = $realtime;
    requests_since_reset = 0;
  endtask

  task automatic pulse_chip_reset(input real length);
    real start;
    start = $realtime;
    assert_chip_reset();
    release_chip_reset(start + length);
  endtask

  // Check in the background that both TDM outputs are high at a given time
  task automatic expect_outputs_high(input real moment, input string label);
    fork
      begin
        wait_until(moment);
        if (tdm_sout !== 1'b1 || tdm_rout !== 1'b1) begin
          report_error($sformatf("%s: outputs not high %0.0f ns after it: sout %b rout %b", label,
                                 TDM_RESET_OUTPUT_NS, tdm_sout, tdm_rout));
        end
      end
    join_none
  endtask

  // Find a bit from first to last of a timeslot that is expected to drive 0 on Sout or Rout, or return -1
  function automatic int zero_bit(input int frame, input int slot, input int first, input int last);
    int index;
    index = frame * 32 + slot;
    if (expect_mask[index][1:0] != 2'b11 || slot_free[index] || slot_high[index]) begin
      return -1;
    end
    for (int position = first; position <= last; position++) begin
      if (expect_sout[index][7 - position] == 1'b0 || expect_rout[index][7 - position] == 1'b0) begin
        return position;
      end
    end
    return -1;
  endfunction

  // Stimulus for the forecast runs: Rin never 0x00 or 0xFF, so a cleared or idle byte shows on Rout
  function automatic void fill_stimulus();
    int unsigned value;
    for (int index = 0; index < MAX_SLOTS; index++) begin
      value = mix(seed * 32'h9E37_79B9 + index * 2 + 1);
      rin_byte[index] = value[7:0];
      if (value[7:0] == 8'h00 || value[7:0] == 8'hFF) begin
        rin_byte[index] = 8'h5A ^ 8'(index);
        if (rin_byte[index] == 8'h00 || rin_byte[index] == 8'hFF) begin
          rin_byte[index] = 8'h3C;
        end
      end
      sin_byte[index] = value[15:8];
    end
  endfunction

  function automatic logic [15:0] transparent_setting(input int channel);
    if (channel == 7 || channel == 21) begin
      return 16'h0002;
    end
    return (channel % 4 == 3) ? 16'h0005 : 16'h0007;
  endfunction

  // Configure channels before the first frame sync
  task automatic configure_before_frames(input int setting_mode);
    logic [15:0] setting;
    for (int channel = 0; channel < 32; channel++) begin
      setting = (setting_mode == 0) ? transparent_setting(channel) : 16'h0000;
      if (setting != 16'h0000) begin
        register_write(REG_CHAN_CTRL + channel, setting);
        forecast_push(-1, 0, REG_CHAN_CTRL + channel, int'(setting));
      end
    end
  endtask

  // Read case files
  logic [31:0] header_words [1];
  logic [19:0] status_words [32];
  logic [39:0] frame_words [MAX_SLOTS];
  logic [47:0] event_words [MAX_EVENTS];
  logic [19:0] moment_words [MAX_EVENTS];
  logic [19:0] control_words [32];
  bit control_listed = 1'b0;
  int case_frames = 0;
  int case_events = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string folder;
    folder = {cases_root, "/", name, "/"};
    loaded = 1'b0;
    if (!file_exists({folder, "header.hex"}) || !file_exists({folder, "frames.hex"}) ||
        !file_exists({folder, "events.hex"}) || !file_exists({folder, "status.hex"})) begin
      report_error({"case files missing in ", folder});
      return;
    end
    header_words[0] = 32'hFFFF_FFFF;
    $readmemh({folder, "header.hex"}, header_words);
    case_frames = int'(header_words[0][31:16]);
    case_events = int'(header_words[0][15:0]);
    if (header_words[0] == 32'hFFFF_FFFF || case_frames == 0 || case_frames > MAX_FRAMES - 4 ||
        case_events > MAX_EVENTS) begin
      report_error($sformatf("case %s: unusable header %08x", name, header_words[0]));
      return;
    end
    for (int index = 0; index < MAX_SLOTS; index++) begin
      frame_words[index] = {32'hFFFF_FFFF, 8'hFC};
    end
    for (int index = 0; index < MAX_EVENTS; index++) begin
      event_words[index] = 48'hFFFF_FFFF_FFFF;
    end
    $readmemh({folder, "frames.hex"}, frame_words);
    for (int channel = 0; channel < 32; channel++) begin
      status_words[channel] = 20'hFFFFF;
    end
    $readmemh({folder, "status.hex"}, status_words);
    for (int channel = 0; channel < 32; channel++) begin
      if (status_words[channel][19:16] != 4'h0) begin
        report_error($sformatf("case %s: status.hex line %0d missing or malformed", name, channel + 1));
        return;
      end
    end
    if (case_events > 0) begin
      $readmemh({folder, "events.hex"}, event_words);
    end
    for (int index = 0; index < case_frames * 32; index++) begin
      if (frame_words[index][7:3] != 5'b0) begin
        report_error($sformatf("case %s: frames.hex line %0d missing or malformed", name, index + 1));
        return;
      end
    end
    for (int index = 0; index < case_events; index++) begin
      if (event_words[index][47:32] == 16'hFFFF) begin
        report_error($sformatf("case %s: events.hex line %0d missing or malformed", name, index + 1));
        return;
      end
    end

    // Take the optional event moments and the expected CHAN_CTRL values
    for (int index = 0; index < MAX_EVENTS; index++) begin
      moment_words[index] = 20'h0FFFF;
    end
    if (file_exists({folder, "moments.hex"})) begin
      for (int index = 0; index < MAX_EVENTS; index++) begin
        moment_words[index] = 20'hFFFFF;
      end
      $readmemh({folder, "moments.hex"}, moment_words);
      for (int index = 0; index <= case_events && index < MAX_EVENTS; index++) begin
        if ((moment_words[index][19:16] != 4'h0) != (index == case_events)) begin
          report_error($sformatf("case %s: moments.hex does not give one moment per event", name));
          return;
        end
      end
    end
    control_listed = file_exists({folder, "control.hex"});
    if (control_listed) begin
      for (int channel = 0; channel < 32; channel++) begin
        control_words[channel] = 20'hFFFFF;
      end
      $readmemh({folder, "control.hex"}, control_words);
      for (int channel = 0; channel < 32; channel++) begin
        if (control_words[channel][19:16] != 4'h0) begin
          report_error($sformatf("case %s: control.hex line %0d missing or malformed", name, channel + 1));
          return;
        end
      end
    end
    if (frame_words[case_frames * 32][7:3] == 5'b0 || event_words[case_events][47:32] != 16'hFFFF) begin
      report_error($sformatf("case %s: files hold more lines than the header says", name));
      return;
    end
    loaded = 1'b1;
  endtask

  // Schedule SPI work while frames run
  typedef struct {
    int frame;
    int slot;
    int kind;
    int address;
    int data;
    int result;
    int step;
    real moment;
  } entry_t;

  entry_t schedule [$];

  // A step of 0 or more places the access that many 1/64 bit periods into its timeslot
  function automatic void schedule_add(input int frame, input int slot, input int kind, input int address,
                                       input int data, input int step = -1);
    entry_t item;
    int position;
    item.frame = frame;
    item.slot = slot;
    item.kind = kind;
    item.address = address;
    item.data = data;
    item.result = -1;
    item.step = step;
    item.moment = 0.0;
    position = schedule.size();
    while (position > 0 && (schedule[position - 1].frame > frame ||
           (schedule[position - 1].frame == frame && schedule[position - 1].slot > slot))) begin
      position = position - 1;
    end
    schedule.insert(position, item);
  endfunction

  // Place one or two accesses in the middle half of their timeslot
  function automatic bit schedule_place();
    int first;
    int count;
    real base;
    first = 0;
    while (first < schedule.size()) begin
      count = 1;
      while (first + count < schedule.size() && schedule[first + count].frame == schedule[first].frame &&
             schedule[first + count].slot == schedule[first].slot) begin
        count = count + 1;
      end
      base = slot_start(schedule[first].frame, schedule[first].slot);
      if (count == 1 && schedule[first].step >= 0) begin
        schedule[first].moment = base + real'(schedule[first].step) * bclk_period / 64.0;
      end else if (count == 1) begin
        schedule[first].moment = base + 4.0 * bclk_period + random_real(-50.0, 50.0);
      end else if (count == 2 && schedule[first].kind != ENTRY_CHIP_RESET &&
                   schedule[first + 1].kind != ENTRY_CHIP_RESET && schedule[first].step < 0 &&
                   schedule[first + 1].step < 0) begin
        schedule[first].moment = base + 2.15 * bclk_period + random_real(-15.0, 15.0);
        schedule[first + 1].moment = base + 2.15 * bclk_period + 1270.0 + random_real(-15.0, 15.0);
      end else begin
        report_error($sformatf("bench: %0d accesses in frame %0d slot %0d cannot all complete in its middle half",
                               count, schedule[first].frame, schedule[first].slot));
        return 1'b0;
      end
      first = first + count;
    end
    return 1'b1;
  endfunction

  task automatic schedule_run();
    logic [15:0] value;
    for (int index = 0; index < schedule.size(); index++) begin
      if (schedule[index].kind == ENTRY_WRITE) begin
        write_at(schedule[index].moment, schedule[index].address, 16'(schedule[index].data), normal_cs_rise());
      end else if (schedule[index].kind == ENTRY_READ) begin
        read_at(schedule[index].moment, schedule[index].address, value);
        schedule[index].result = int'(value);
      end else begin
        if (schedule[index].moment < spi_ready_time) begin
          report_error("bench: chip reset event overlaps an SPI transaction");
        end
        wait_until(schedule[index].moment);
        $display("chip reset at frame %0d slot %0d", schedule[index].frame, schedule[index].slot);
        pulse_chip_reset(CHIP_RESET_NS);
      end
    end
  endtask

  // Play a case
  // Wait this long after the last arrival before reading CHAN_STATUS, which covers the queue of any case.
  localparam int STATUS_WAIT_CYCLES = 4000;
  int figure_channel_cycles = -1;
  int figure_channels = -1;

  function automatic bit slot_has_event(input int frame, input int slot);
    for (int index = 0; index < case_events; index++) begin
      if (int'(event_words[index][47:32]) == frame && int'(event_words[index][31:24]) == slot) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic play_case(input string name, input bit measure_throughput, input bit measure_idle);
    bit loaded;
    int frame;
    int slot;
    int address;
    int data;
    int last_change;
    int window_start;
    int window_end;
    int window_slot;
    int clear_entry;
    int read_entry;
    bit enabled [32];
    bit all_enabled;
    logic [15:0] value;

    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    $display("case %s: %0d frames, %0d events", name, case_frames, case_events);
    watchdog_us = watchdog_us + real'(case_frames) * 256.0 * bclk_period / 1000.0;

    // Fill stimulus and expectations
    clear_expectations();
    for (int index = 0; index < MAX_SLOTS; index++) begin
      rin_byte[index] = 8'hFF;
      sin_byte[index] = 8'hFF;
    end
    for (int index = 0; index < case_frames * 32; index++) begin
      rin_byte[index] = frame_words[index][39:32];
      sin_byte[index] = frame_words[index][31:24];
      expect_sout[index] = frame_words[index][23:16];
      expect_rout[index] = frame_words[index][15:8];
      expect_mask[index] = frame_words[index][2:0];
    end
    compare_frames = case_frames;

    // Reset the chip with frames stopped
    stop_framing();
    outputs_high_watch = 1'b0;
    irq_watch = 1'b0;
    wait_until(spi_ready_time);
    pulse_chip_reset(CHIP_RESET_NS);
    outputs_high_watch = 1'b1;
    irq_watch = 1'b1;

    // Apply the writes before the first frame
    for (int index = 0; index < 32; index++) begin
      enabled[index] = 1'b0;
    end
    last_change = -1;
    for (int index = 0; index < case_events; index++) begin
      frame = int'(event_words[index][47:32]);
      slot = int'(event_words[index][31:24]);
      address = int'(event_words[index][23:16]);
      data = int'(event_words[index][15:0]);
      if (frame == PRE_FRAME) begin
        if (address == CHIP_RESET_EVENT) begin
          pulse_chip_reset(CHIP_RESET_NS);
        end else begin
          register_write(address, 16'(data));
        end
      end
    end
    register_write(REG_IRQ_EN, 16'h0001);

    // Build the schedule of timed events
    schedule.delete();
    for (int index = 0; index < case_events; index++) begin
      frame = int'(event_words[index][47:32]);
      slot = int'(event_words[index][31:24]);
      address = int'(event_words[index][23:16]);
      data = int'(event_words[index][15:0]);
      if (address == CHIP_RESET_EVENT) begin
        for (int channel = 0; channel < 32; channel++) begin
          enabled[channel] = 1'b0;
        end
        last_change = (frame == PRE_FRAME) ? -1 : frame;
      end else if (address == REG_CTRL && (data & 3) != 0) begin
        last_change = (frame == PRE_FRAME) ? -1 : frame;
      end else if (address >= REG_CHAN_CTRL && address < REG_CHAN_CTRL + 32) begin
        if (enabled[address - REG_CHAN_CTRL] != ((data & 1) != 0)) begin
          last_change = (frame == PRE_FRAME) ? -1 : frame;
        end
        enabled[address - REG_CHAN_CTRL] = (data & 1) != 0;
      end
      if (frame != PRE_FRAME) begin
        schedule_add(frame, slot, (address == CHIP_RESET_EVENT) ? ENTRY_CHIP_RESET : ENTRY_WRITE, address, data,
                     (moment_words[index][15:0] == 16'hFFFF) ? -1 : int'(moment_words[index][15:0]));
      end
    end

    // Measure passes over the frames in which every channel runs
    clear_entry = -1;
    read_entry = -1;
    if (measure_throughput) begin
      all_enabled = 1'b1;
      for (int channel = 0; channel < 32; channel++) begin
        all_enabled = all_enabled && enabled[channel];
      end
      window_start = last_change + 2;
      window_end = case_frames - 1;
      window_slot = -1;
      for (int step = 0; step < 30 && window_slot < 0; step++) begin
        slot = (16 + step) % 30 + 2;
        if (!slot_has_event(window_start, slot) && !slot_has_event(window_end, slot)) begin
          window_slot = slot;
        end
      end
      if (!all_enabled || window_end <= window_start || window_slot < 0) begin
        report_error($sformatf("case %s has no window with all channels running (frames %0d to %0d)", name,
                               window_start, window_end));
      end else begin
        schedule_add(window_start, window_slot, ENTRY_WRITE, REG_PASS_COUNT, 0);
        schedule_add(window_end, window_slot, ENTRY_READ, REG_PASS_COUNT, 0);
        $display("throughput window: frame %0d to frame %0d at slot %0d", window_start, window_end, window_slot);
      end
    end

    // Run the frames
    start_framing();
    if (!schedule_place()) begin
      return;
    end
    for (int index = 0; index < schedule.size(); index++) begin
      if (schedule[index].kind == ENTRY_WRITE && schedule[index].address == REG_PASS_COUNT &&
          schedule[index].frame == window_start && measure_throughput) begin
        clear_entry = index;
      end
      if (schedule[index].kind == ENTRY_READ) begin
        read_entry = index;
      end
    end
    schedule_run();

    // Stop BCLK after the last arrival, so that no pass follows the last frame
    wait_until(slot_start(case_frames, 0) - 0.25 * bclk_period);
    stop_framing();
    stop_bit_clock();
    outputs_high_watch = 1'b0;
    wait_until($realtime + real'(STATUS_WAIT_CYCLES) * clk_period);

    // Check that no overrun happened at the nominal clock
    if (clk_period < 11.2) begin
      check_register(REG_STATUS, 16'h0000, "STATUS after the case");
      check_register(REG_OVERRUN_COUNT, 16'h0000, "OVERRUN_COUNT after the case");
    end

    // Compare every channel's status with the model's
    for (int channel = 0; channel < 32; channel++) begin
      register_read(REG_CHAN_STATUS + channel, value);
      if (value !== status_words[channel][15:0]) begin
        report_error($sformatf("case %s: CHAN_STATUS[%0d] read %04x after the last frame, expected %04x", name,
                               channel, value, status_words[channel][15:0]));
      end
    end
    $display("case %s: CHAN_STATUS of 32 channels compared", name);

    // Compare every channel's control register with the model's
    if (control_listed) begin
      for (int channel = 0; channel < 32; channel++) begin
        register_read(REG_CHAN_CTRL + channel, value);
        if (value !== control_words[channel][15:0]) begin
          report_error($sformatf("case %s: CHAN_CTRL[%0d] read %04x after the last frame, expected %04x", name,
                                 channel, value, control_words[channel][15:0]));
        end
      end
      $display("case %s: CHAN_CTRL of 32 channels compared", name);
    end
    if (either_processed + either_received > 0) begin
      $display("case %s: %0d free-order Sout bytes, %0d processed and %0d received", name,
               either_processed + either_received, either_processed, either_received);
      either_processed = 0;
      either_received = 0;
    end

    // Print throughput figures
    if (measure_throughput && clear_entry >= 0 && read_entry >= 0) begin
      register_read(REG_PASS_CYCLES, value);
      figure_channel_cycles = int'(value);
      figure_channels = (schedule[read_entry].result + (window_end - window_start) / 2) /
                        (window_end - window_start);
      $display("passes: %0d normal passes in %0d frames, longest pass %0d cycles", schedule[read_entry].result,
               window_end - window_start, figure_channel_cycles);
      $display("FIGURE channel_cycles %0d", figure_channel_cycles);
      $display("FIGURE channels %0d", figure_channels);
      if (figure_channels != 32 || schedule[read_entry].result != 32 * (window_end - window_start)) begin
        report_error($sformatf("%0d normal passes in %0d frames with all 32 channels running",
                               schedule[read_entry].result, window_end - window_start));
      end
      if (figure_channel_cycles == 0 || figure_channel_cycles > PASS_CYCLES_LIMIT) begin
        report_error($sformatf("PASS_CYCLES read %0d after the workload, limit %0d", figure_channel_cycles,
                               PASS_CYCLES_LIMIT));
      end
    end

    // Print the idle power window
    if (measure_idle) begin
      $display("FIGURE idle_start_ns %0d", longint'(slot_start(0, 0)));
      $display("FIGURE idle_end_ns %0d", longint'(slot_start(case_frames, 0)));
    end
    $display("case %s done: %0d bytes compared, %0d mismatches so far", name, checked_bytes, mismatch_count);
  endtask

  // Play the single, converge and geigel cases in one run, each as its own run plays it
  // Signoff takes at most twelve runs, so one run carries the three model cases. Each play_case call resets the
  // chip with frames stopped and reloads the stimulus and expectations, so nothing else is cleared between cases.
  task automatic test_model_cases();
    string names [3] = '{"single", "converge", "geigel"};
    int bytes_before;
    int mismatches_before;
    int errors_before;
    int mismatches;
    int errors;

    foreach (names[index]) begin
      bytes_before = checked_bytes;
      mismatches_before = mismatch_count;
      errors_before = error_count;
      $display("model_cases: case %0d of 3, %s, starts at %s", index + 1, names[index], now_text());
      play_case(names[index], 1'b0, 1'b0);
      mismatches = mismatch_count - mismatches_before;
      errors = error_count - errors_before;
      $display("model_cases: case %0d of 3, %s, ends at %s: %0d bytes compared, %0d mismatches, %0d errors, %s",
               index + 1, names[index], now_text(), checked_bytes - bytes_before, mismatches, errors,
               (mismatches == 0 && errors == 0) ? "PASS" : "FAIL");
    end
  endtask

  // Play the two echo paths at the ends of the 64 ms window and measure the echo left on Sout
  // The model gives every byte, and the bench also measures the echo return loss enhancement from the bytes, over the
  // last 256 passes whose results were sent, against the figures of the specification's section "Echo paths beyond
  // 64 ms": at least 20 dB inside the window, and within 2 dB of 10 log10(0.095 / 0.0225) = 6.26 dB for the path whose
  // third reflection lies at 532 samples.
  localparam int WINDOW_CHANNEL = 9;
  localparam int WINDOW_MEASURED = 256;
  localparam real WINDOW_CONVERGED_DB = 20.0;
  localparam real WINDOW_BEYOND_DB = 6.26;
  localparam real WINDOW_MARGIN_DB = 2.0;

  function automatic real window_enhancement();
    real echo;
    real residual;
    real sample;
    int index;
    echo = 0.0;
    residual = 0.0;
    for (int frame = case_frames - 1 - WINDOW_MEASURED; frame < case_frames - 1; frame++) begin
      index = frame * 32 + WINDOW_CHANNEL;
      sample = real'(expand(sin_byte[index], 1'b0));
      echo = echo + sample * sample;
      sample = real'(expand(seen_sout[index + 32], 1'b0));
      residual = residual + sample * sample;
    end
    return 10.0 * $log10((echo > 1.0 ? echo : 1.0) / (residual > 1.0 ? residual : 1.0));
  endfunction

  task automatic test_window();
    string names [2] = '{"window_end", "window_beyond"};
    real enhancement;
    int errors_before;

    foreach (names[index]) begin
      errors_before = error_count + mismatch_count;
      $display("window: case %0d of 2, %s, starts at %s", index + 1, names[index], now_text());
      play_case(names[index], 1'b0, 1'b0);
      enhancement = window_enhancement();
      $display("window: %s: echo return loss enhancement %0.1f dB on channel %0d over the last %0d sent passes",
               names[index], enhancement, WINDOW_CHANNEL, WINDOW_MEASURED);
      if (index == 0 && enhancement < WINDOW_CONVERGED_DB) begin
        report_error($sformatf("window: %s reached %0.1f dB, not the %0.1f dB of a converged path", names[index],
                               enhancement, WINDOW_CONVERGED_DB));
      end
      if (index == 1 && (enhancement < WINDOW_BEYOND_DB - WINDOW_MARGIN_DB ||
                         enhancement > WINDOW_BEYOND_DB + WINDOW_MARGIN_DB)) begin
        report_error($sformatf("window: %s left %0.1f dB, not within %0.1f dB of the %0.2f dB that its path allows",
                               names[index], enhancement, WINDOW_MARGIN_DB, WINDOW_BEYOND_DB));
      end
      $display("window: case %0d of 2, %s, ends at %s, %s", index + 1, names[index], now_text(),
               (error_count + mismatch_count == errors_before) ? "PASS" : "FAIL");
    end
  endtask

  // Start a forecast run: reset, transparent channels, frames running
  task automatic start_forecast_run(input int setting_mode);
    stop_framing();
    outputs_high_watch = 1'b0;
    irq_watch = 1'b0;
    wait_until(spi_ready_time);
    pulse_chip_reset(CHIP_RESET_NS);
    outputs_high_watch = 1'b1;
    irq_watch = 1'b1;
    forecast_reset();
    forecast_events.delete();
    clear_expectations();
    fill_stimulus();
    configure_before_frames(setting_mode);
    compare_frames = MAX_FRAMES;
    forecast_on = 1'b1;
    start_framing();
  endtask

  // Check register access
  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] unused;
    int pattern;

    // Read in the first transaction after a chip reset
    check_register(REG_ID, ID_VALUE, "first read after chip reset");

    // Check reset values at every address
    $display("spi: reset values");
    for (int address = 0; address < 128; address++) begin
      check_register(address, shadow[address], "reset value");
    end

    // Write in the first transaction after a chip reset
    pulse_chip_reset(CHIP_RESET_NS);
    register_write(REG_MU, 16'h2345);
    check_register(REG_MU, 16'h2345, "first write after chip reset");

    // Read after write
    $display("spi: read after write");
    for (int index = 0; index < 6; index++) begin
      value = (index == 0) ? 16'h0000 : (index == 1) ? 16'h7FFF : (index == 2) ? 16'hFFFF :
              (index == 3) ? 16'h5555 : (index == 4) ? 16'hAAAA : 16'h4000;
      register_write(REG_MU, value);
      check_register(REG_MU, value & 16'h7FFF, "MU");
    end
    register_write(REG_IRQ_EN, 16'hFFFF);
    check_register(REG_IRQ_EN, 16'h0001, "IRQ_EN");
    register_write(REG_IRQ_EN, 16'hFFFE);
    check_register(REG_IRQ_EN, 16'h0000, "IRQ_EN");
    register_write(REG_CTRL, 16'h0002);
    check_register(REG_CTRL, 16'h0002, "CTRL.TDM_RST");
    register_write(REG_CTRL, 16'hFFFC);
    check_register(REG_CTRL, 16'h0000, "CTRL unused bits");
    register_write(REG_CTRL, 16'h0001);
    check_register(REG_CTRL, 16'h0000, "CTRL.CORE_RST clears itself");
    register_write(REG_STATUS, 16'hFFFF);
    check_register(REG_STATUS, 16'h0000, "STATUS with nothing set");
    register_write(REG_ID, 16'h1234);
    check_register(REG_ID, ID_VALUE, "ID is read-only");
    for (int address = REG_OVERRUN_COUNT; address <= REG_PASS_COUNT; address++) begin
      if (address != REG_MU) begin
        register_write(address, 16'hFFFF);
        check_register(address, 16'h0000, "counter after a write");
      end
    end

    // Leave BYPASS (bit 4) to the bypass run, so that this run holds with and without it
    for (int channel = 0; channel < 32; channel++) begin
      pattern = (channel * 7 + 5) & 'hF;
      register_write(REG_CHAN_CTRL + channel, 16'hFFE0 | 16'(pattern));
      register_write(REG_CHAN_STATUS + channel, 16'hFFFF);
    end
    for (int channel = 0; channel < 32; channel++) begin
      check_register(REG_CHAN_CTRL + channel, shadow[REG_CHAN_CTRL + channel], "CHAN_CTRL");
      check_register(REG_CHAN_STATUS + channel, 16'h0000, "CHAN_STATUS is read-only");
    end
    for (int channel = 0; channel < 32; channel++) begin
      register_write(REG_CHAN_CTRL + channel, 16'h0000);
    end

    // Check that REVISION and unused addresses ignore writes
    $display("spi: REVISION and unused addresses");
    for (int address = 'h08; address < 'h80; address++) begin
      if (address < REG_CHAN_CTRL || address >= REG_CHAN_STATUS + 32) begin
        register_write(address, 16'hFFFF);
      end
    end
    for (int address = 0; address < 128; address++) begin
      check_register(address, shadow[address], "after writes to unused addresses");
    end

    // Cut transactions short
    $display("spi: cut transactions and extra bits");
    register_write(REG_MU, 16'h1111);
    for (int index = 0; index < 10; index++) begin
      pattern = (index == 0) ? 0 : (index == 1) ? 1 : (index == 2) ? 7 : (index == 3) ? 8 : (index == 4) ? 9 :
                (index == 5) ? 15 : (index == 6) ? 16 : (index == 7) ? 17 : (index == 8) ? 23 : 23;
      spi_transfer(write_bits(REG_MU, 16'h2222), 24, pattern, (index % 2 == 0) ? 5.0 : normal_cs_rise(), -1.0,
                   unused);
      check_register(REG_MU, 16'h1111, $sformatf("write cut after %0d bits", pattern));
    end
    spi_transfer(read_bits(REG_MU), 32, 20, normal_cs_rise(), -1.0, unused);
    check_register(REG_MU, 16'h1111, "after a cut read");

    // Send bits after the last one
    spi_transfer({8'h00, 1'b0, 7'(REG_MU), 16'h3456, 8'hA5}, 32, 32, normal_cs_rise(), -1.0, unused);
    shadow_write(REG_MU, 16'h3456);
    check_register(REG_MU, 16'h3456, "write with extra bits");
    spi_transfer({1'b1, 7'(REG_MU), 8'hFF, 16'h0000, 8'hFF}, 40, 40, normal_cs_rise(), -1.0, value);
    if (value !== 16'h3456) begin
      report_error($sformatf("read with extra bits returned %04x, expected 3456", value));
    end

    // Raise spi_cs_n right after the last bit of a write
    $display("spi: cs_n rise after the last bit");
    spi_transfer(write_bits(REG_MU, 16'h3333), 24, 24, SCLK_HALF + 2.0, -1.0, unused);
    check_register(REG_MU, 16'h3333, "cs_n rising 2 ns after the last SCLK falling edge");
    for (int delay = 1; delay <= 46; delay += 3) begin
      spi_transfer(write_bits(REG_MU, 16'h0100 + 16'(delay)), 24, 24, real'(delay), -1.0, unused);
      check_register(REG_MU, 16'h0100 + 16'(delay), $sformatf("cs_n rising %0d ns after the 24th SCLK rise",
                     delay));
    end
    register_write(REG_MU, 16'h4000);

    // Check counters with two transparent channels running
    $display("spi: counters with traffic");
    wait_until(spi_ready_time);
    stop_framing();
    forecast_reset();
    forecast_events.delete();
    clear_expectations();
    fill_stimulus();
    register_write(REG_CHAN_CTRL + 0, 16'h0005);
    forecast_push(-1, 0, REG_CHAN_CTRL + 0, 'h5);
    register_write(REG_CHAN_CTRL + 9, 16'h0007);
    forecast_push(-1, 0, REG_CHAN_CTRL + 9, 'h7);
    irq_watch = 1'b1;
    compare_frames = 11;
    forecast_on = 1'b1;
    start_framing();
    read_at(slot_start(3, 14) + 4.0 * bclk_period, REG_PASS_COUNT, value);
    if (value !== 16'd6) begin
      report_error($sformatf("PASS_COUNT read %0d after three frames of two channels, expected 6", value));
    end
    read_at(slot_start(3, 15) + 4.0 * bclk_period, REG_PASS_CYCLES, value);
    if (value == 16'd0 || value > 16'(PASS_CYCLES_LIMIT)) begin
      report_error($sformatf("PASS_CYCLES read %0d, limit %0d", value, PASS_CYCLES_LIMIT));
    end
    write_in_slot(3, 16, REG_PASS_COUNT, 16'h0000);
    read_at(slot_start(3, 17) + 4.0 * bclk_period, REG_PASS_COUNT, value);
    if (value !== 16'd0) begin
      report_error($sformatf("PASS_COUNT read %0d after a write", value));
    end
    read_at(slot_start(4, 17) + 4.0 * bclk_period, REG_PASS_COUNT, value);
    if (value !== 16'd2) begin
      report_error($sformatf("PASS_COUNT read %0d one frame after clearing, expected 2", value));
    end
    write_in_slot(4, 18, REG_PASS_CYCLES, 16'h0000);
    read_at(slot_start(4, 19) + 4.0 * bclk_period, REG_PASS_CYCLES, value);
    if (value !== 16'd0) begin
      report_error($sformatf("PASS_CYCLES read %0d after a write", value));
    end
    read_at(slot_start(5, 19) + 4.0 * bclk_period, REG_PASS_CYCLES, value);
    if (value == 16'd0) begin
      report_error("PASS_CYCLES stayed 0 after a frame of passes");
    end
    read_at(slot_start(5, 20) + 4.0 * bclk_period, REG_CHAN_STATUS + 0, value);
    if (value[0] !== 1'b1) begin
      report_error("CHAN_STATUS[0].INITIALIZED not set on a running channel");
    end
    read_at(slot_start(5, 21) + 4.0 * bclk_period, REG_CHAN_STATUS + 1, value);
    if (value !== 16'h0000) begin
      report_error($sformatf("CHAN_STATUS[1] read %04x on a disabled channel", value));
    end

    // Read, then write, in the first transaction after a core reset
    mark_free(5, 24, 26);
    write_in_slot(5, 24, REG_CTRL, 16'h0001);
    register_read(REG_CHAN_STATUS + 0, value);
    if (value[0] !== 1'b0) begin
      report_error("CHAN_STATUS[0].INITIALIZED still set in the first read after a core reset");
    end
    check_register(REG_CTRL, 16'h0000, "CTRL after a core reset");
    mark_free(7, 10, 12);
    write_in_slot(7, 10, REG_CTRL, 16'h0001);
    register_write(REG_MU, 16'h0777);
    check_register(REG_MU, 16'h0777, "first write after a core reset");

    // Access first after a TDM reset is set and after it ends
    mark_free(8, 10, 10);
    mark_high(8, 11, 31);
    write_in_slot(8, 10, REG_CTRL, 16'h0002);
    check_register(REG_CTRL, 16'h0002, "first read with the TDM reset set");
    write_in_slot(8, 12, REG_CTRL, 16'h0000);
    register_write(REG_MU, 16'h0555);
    check_register(REG_MU, 16'h0555, "first write after the TDM reset");
    wait_until(slot_start(11, 0) + bclk_period);
    test_mode_read();
  endtask

  // Read ID in test mode with scan_en low, where TCLK clocks every domain and rst_n is the only reset. The SPI
  // side then counts TCLK rising edges from the end of the reset, whatever spi_cs_n does, so one read fits in
  // each reset. MOSI changes after each TCLK falling edge and MISO is sampled just before each rising edge.
  localparam real TCLK_PERIOD = 50.0;

  // Shift a read on TCLK for a number of cycles and return the data bits seen
  task automatic tclk_read(input int address, input int cycles, output logic [15:0] value);
    logic [31:0] bits;
    real start;
    real rising;
    bits = {1'b1, 7'(address), 8'h00, 16'h0000};
    value = 16'h0000;
    start = $realtime + 20.0;
    spi_mosi = bits[31];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      rising = start + TCLK_PERIOD * real'(cycle);
      wait_until(rising - 1.0);
      if (cycle >= 16) begin
        value[31 - cycle] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        report_error($sformatf("test mode: spi_miso high before the data bits (TCLK cycle %0d)", cycle + 1));
      end
      wait_until(rising);
      tclk = 1'b1;
      wait_until(rising + TCLK_PERIOD / 2.0);
      tclk = 1'b0;
      wait_until(rising + TCLK_PERIOD / 2.0 + 10.0);
      spi_mosi = (cycle < 31) ? bits[30 - cycle] : 1'b0;
    end
    spi_mosi = 1'b0;
  endtask

  task automatic test_mode_read();
    logic [15:0] value;
    logic [15:0] unused;
    real start;

    // Stop traffic and enter test mode in reset
    $display("spi: read in test mode on TCLK");
    stop_framing();
    forecast_on = 1'b0;
    compare_frames = 0;
    outputs_high_watch = 1'b0;
    irq_watch = 1'b0;
    wait_until(spi_ready_time);
    start = $realtime;
    assert_chip_reset();
    test_mode = 1'b1;
    release_chip_reset(start + CHIP_RESET_NS);

    // Shift the read command, the turnaround byte and the data
    tclk_read(REG_ID, 32, value);
    if (value !== ID_VALUE) begin
      report_error($sformatf("test mode: ID read %04x on TCLK, expected %04x", value, ID_VALUE));
    end

    // Reset the chip in each TCLK cycle of a read's crossing, then read ID in the next reset
    // The 8th rising edge changes the request toggle, and TCLK stops after 0 to 6 more, so that the reset meets
    // every stage of the crossing and of the response once. rst_n acts at once in test mode, with no synchronizer
    // edge to flush a stage, so a stage that the reset missed answers a request that was never made.
    $display("spi: chip reset in each TCLK cycle of a read's crossing");
    for (int edges = 0; edges < 7; edges++) begin
      start = $realtime;
      assert_chip_reset();
      release_chip_reset(start + CHIP_RESET_NS);
      tclk_read(REG_MU, 8 + edges, unused);
      start = $realtime;
      assert_chip_reset();
      release_chip_reset(start + CHIP_RESET_NS);
      tclk_read(REG_ID, 32, value);
      if (value !== ID_VALUE) begin
        report_error($sformatf("test mode: ID read %04x on TCLK after a chip reset %0d edges into a read, %s %04x",
                               value, 8 + edges, "expected", ID_VALUE));
      end
    end

    // Leave test mode in a chip reset and read once more on SCLK
    start = $realtime;
    assert_chip_reset();
    test_mode = 1'b0;
    release_chip_reset(start + CHIP_RESET_NS);
    check_register(REG_ID, ID_VALUE, "first read after test mode");
  endtask

  // Provoke overruns with a slow core clock
  task automatic test_overrun();
    logic [15:0] value;
    logic [15:0] count;
    logic [15:0] unused;
    real saved_period;

    check_register(REG_STATUS, 16'h0000, "STATUS after reset");
    check_register(REG_OVERRUN_COUNT, 16'h0000, "OVERRUN_COUNT after reset");

    // Enable every channel and the interrupt
    register_write(REG_IRQ_EN, 16'h0001);
    fill_stimulus();
    for (int channel = 0; channel < 32; channel++) begin
      register_write(REG_CHAN_CTRL + channel, (channel % 2 == 0) ? 16'h0001 : 16'h0003);
    end
    compare_frames = 0;
    rout_history_on = 1'b1;
    start_framing();

    // Check STATUS, the counter and irq_n
    wait_until(slot_start(4, 0));
    check_register(REG_STATUS, 16'h0001, "STATUS.OVERRUN with a slow core clock");
    register_read(REG_OVERRUN_COUNT, count);
    $display("overrun: OVERRUN_COUNT %0d after four frames", count);
    if (count == 16'd0) begin
      report_error("OVERRUN_COUNT is 0 after four frames with a slow core clock");
    end
    if (irq_n !== 1'b0) begin
      report_error("irq_n high with STATUS.OVERRUN and IRQ_EN set");
    end
    register_write(REG_IRQ_EN, 16'h0000);
    wait_until($realtime + 20.0 * clk_period);
    if (irq_n !== 1'b1) begin
      report_error("irq_n low with IRQ_EN clear");
    end
    register_write(REG_IRQ_EN, 16'h0001);
    wait_until($realtime + 20.0 * clk_period);
    if (irq_n !== 1'b0) begin
      report_error("irq_n high after IRQ_EN was set again");
    end

    // Write 0 to the sticky bit
    register_write(REG_STATUS, 16'hFFFE);
    check_register(REG_STATUS, 16'h0001, "STATUS after writing 0 to OVERRUN");

    // Stop the overruns, then clear
    for (int channel = 0; channel < 32; channel++) begin
      register_write(REG_CHAN_CTRL + channel, 16'h0000);
    end
    wait_until($realtime + 200.0 * clk_period);
    register_read(REG_OVERRUN_COUNT, count);
    wait_until(slot_start(7, 0));
    check_register(REG_OVERRUN_COUNT, count, "OVERRUN_COUNT with every channel disabled");
    register_write(REG_STATUS, 16'h0001);
    check_register(REG_STATUS, 16'h0000, "STATUS after writing 1 to OVERRUN");
    wait_until($realtime + 20.0 * clk_period);
    if (irq_n !== 1'b1) begin
      report_error("irq_n low after STATUS.OVERRUN was cleared");
    end
    register_write(REG_OVERRUN_COUNT, 16'h1234);
    check_register(REG_OVERRUN_COUNT, 16'h0000, "OVERRUN_COUNT after a write");
    irq_watch = 1'b1;

    // Read CTRL within the 16 cycles of a core reset
    $display("overrun: SPI access during a core reset");
    spi_transfer(write_bits(REG_CTRL, 16'h0001), 24, 24, SCLK_HALF + 2.0, -1.0, unused);
    check_register(REG_CTRL, 16'h0001, "CTRL read during a core reset");
    wait_until($realtime + 40.0 * clk_period);
    check_register(REG_CTRL, 16'h0000, "CTRL after the core reset");

    // Sweep a write over the cycles around the end of a core reset
    // Slow the core clock so that 16 cycles outlast a whole write, and speed it up again for the reads, which
    // need the request to cross and return within eight SCLK periods
    saved_period = clk_period;
    clk_period = 90.0;
    wait_until($realtime + 4.0 * clk_period);
    for (int step = 0; step < 12; step++) begin
      spi_transfer(write_bits(REG_CTRL, 16'h0001), 24, 24, SCLK_HALF + 2.0, -1.0, unused);
      wait_until($realtime + 40.0 * real'(step));
      register_write(REG_MU, 16'h0600 + 16'(step));
      clk_period = saved_period;
      wait_until($realtime + 400.0);
      check_register(REG_MU, 16'h0600 + 16'(step), $sformatf("MU written near the end of a core reset (step %0d)",
                     step));
      check_register(REG_CTRL, 16'h0000, "CTRL after the core reset");
      clk_period = 90.0;
      wait_until($realtime + 400.0);
    end
    clk_period = saved_period;
    wait_until($realtime + 1000.0);
    rout_history_on = 1'b0;
    $display("overrun: %0d Rout bytes checked against the Rin history", rout_history_bytes);

    // Raise the interrupt again with every channel enabled
    $display("overrun: chip reset with the core clock stopped");
    irq_watch = 1'b0;
    for (int channel = 0; channel < 32; channel++) begin
      register_write(REG_CHAN_CTRL + channel, 16'h0001);
    end
    for (int step = 0; step < 400 && irq_n !== 1'b0; step++) begin
      wait_until($realtime + 1000.0);
    end
    if (irq_n !== 1'b0) begin
      report_error("irq_n stayed high with channels overrunning and IRQ_EN set");
    end

    // Reset the chip with CLK stopped: irq_n must rise at once, and a write sent before CLK returns must be
    // completed when it does. Each round leaves an odd number of requests since the last chip reset, so that
    // the SCLK side's request toggle is 1 when the reset clears it. The second round then also finds a toggle
    // that a reset failed to clear at 1, whatever it held before the first.
    for (int round = 0; round < 2; round++) begin
      if (requests_since_reset % 2 == 0) begin
        check_register(REG_ID, ID_VALUE, "ID before the chip reset");
      end
      stop_core_clock();
      pulse_chip_reset(CHIP_RESET_NS);
      register_write(REG_MU, 16'h2A5C + 16'(round));
      wait_until($realtime + 500.0);
      resume_core_clock();
      wait_until($realtime + 20.0 * clk_period);
      check_register(REG_MU, 16'h2A5C + 16'(round), $sformatf("MU written with CLK stopped, round %0d", round));
      check_register(REG_CHAN_CTRL + 0, 16'h0000, "CHAN_CTRL[0] after a chip reset with CLK stopped");
    end
  endtask

  // Score every arrival while CLK is too slow for the passes
  // The channels run with BYPASS and FREEZE, so a pass sends the Rin and Sin bytes of the arrival that it served.
  // Rin carries the frame number modulo 128 and Sin a check byte, so each byte pair on Rout and Sout names one
  // arrival. OVERRUN_COUNT is read in every timeslot, which gives the count of each arrival on its own.
  localparam real CLK_NOMINAL = 11.0973;
  localparam real COUNT_READ_OFFSET = 450.0;
  localparam real SLOW_SCLK_PERIOD = 100.0;
  localparam int ARRIVAL_IGNORED = 0;
  localparam int ARRIVAL_INIT = 1;
  localparam int ARRIVAL_SCORED = 2;
  localparam int ARRIVAL_CLEARED = 3;
  localparam int ARRIVAL_HIDDEN = 4;
  localparam int ARRIVAL_TAIL = 5;

  bit overload_on = 1'b0;
  string score_label = "";
  int arrival_kind [MAX_SLOTS];
  bit arrival_seen [MAX_SLOTS];
  bit arrival_hidden [MAX_SLOTS];
  bit arrival_skipped [MAX_SLOTS];
  bit output_excused [MAX_SLOTS];
  int arrival_shown [MAX_SLOTS];
  int count_read [MAX_SLOTS];
  int count_epoch [MAX_SLOTS];
  bit read_claimed [MAX_SLOTS];
  int reset_epoch = 0;
  int scored_before = MAX_SLOTS;
  int taken_from = 0;
  bit score_enable [32];
  bit score_alaw [32];
  bit score_ready [32];
  int score_first [32];
  int score_last [32];
  int score_old_until [32];
  int longest_wait = 0;
  int held_store_overruns = 0;
  int finish_overruns = 0;
  int finish_held = 0;

  function automatic logic [15:0] score_setting(input int channel);
    return (channel % 3 == 1) ? 16'h0017 : 16'h0015;
  endfunction

  function automatic void score_clear();
    for (int index = 0; index < MAX_SLOTS; index++) begin
      arrival_kind[index] = ARRIVAL_IGNORED;
      arrival_seen[index] = 1'b0;
      arrival_hidden[index] = 1'b0;
      arrival_skipped[index] = 1'b0;
      output_excused[index] = 1'b0;
      arrival_shown[index] = -1;
      count_read[index] = -1;
      count_epoch[index] = 0;
      read_claimed[index] = 1'b0;
    end
    for (int channel = 0; channel < 32; channel++) begin
      score_enable[channel] = 1'b0;
      score_alaw[channel] = 1'b0;
      score_ready[channel] = 1'b0;
      score_first[channel] = MAX_SLOTS;
      score_last[channel] = -1;
      score_old_until[channel] = -1;
    end
    reset_epoch = 0;
    scored_before = MAX_SLOTS;
    taken_from = 0;
    longest_wait = 0;
  endfunction

  function automatic void score_stimulus();
    int unsigned value;
    for (int index = 0; index < MAX_SLOTS; index++) begin
      value = mix(seed * 32'h85EB_CA6B + index);
      rin_byte[index] = 8'((index / 32) % 128);
      sin_byte[index] = value[7:0];
    end
  endfunction

  // Judge the bytes sent in a timeslot
  function automatic void score_bytes(input int frame, input int slot);
    int index;
    int source;
    int arrival;
    string place;
    index = frame * 32 + slot;
    place = $sformatf("%s: frame %0d slot %0d", score_label, frame, slot);

    // Accept an idle code until the channel has sent processed bytes
    if (sout_shift === rout_shift && (rout_shift === 8'hFF || rout_shift === idle_code(score_alaw[slot]))) begin
      if (score_enable[slot] && score_last[slot] >= score_first[slot]) begin
        report_error($sformatf("%s: idle code %02x after processed bytes", place, rout_shift));
      end
    end else if (rout_shift[7] !== 1'b0 || $isunknown(sout_shift)) begin
      report_error($sformatf("%s: Sout %02x Rout %02x is neither an idle code nor a Rin byte of this run", place,
                             sout_shift, rout_shift));
    end else begin

      // Find the arrival that the bytes came from
      source = frame - 1 - (((frame - 1 - int'(rout_shift)) % 128 + 128) % 128);
      arrival = source * 32 + slot;
      if (source < 0 || sout_shift !== sin_byte[arrival]) begin
        report_error($sformatf("%s: Sout %02x Rout %02x are not the Sin and Rin bytes of one arrival", place,
                               sout_shift, rout_shift));
      end else if (arrival < score_first[slot] && index > score_old_until[slot]) begin
        report_error($sformatf("%s: sent the bytes of frame %0d, from before the channel's last %s", place, source,
                               "reset, disable or initialization"));
      end else if (arrival < score_last[slot]) begin
        report_error($sformatf("%s: sent the bytes of frame %0d after those of frame %0d", place, source,
                               score_last[slot] / 32));
      end else begin
        if (!arrival_seen[arrival] && frame - source > longest_wait) begin
          longest_wait = frame - source;
        end
        arrival_seen[arrival] = 1'b1;
        arrival_shown[index] = arrival;
        score_last[slot] = arrival;
      end
    end
  endfunction

  // Judge the bytes of a timeslot, then classify the arrival sampled on the same edge
  function automatic void score_slot(input int frame, input int slot);
    int index;
    index = frame * 32 + slot;

    // Skip the bytes of a timeslot that a TDM reset cut
    if (!output_excused[index]) begin
      score_bytes(frame, slot);
    end

    // Classify the arrival
    if (index < taken_from || !score_enable[slot] || arrival_skipped[index]) begin
      arrival_kind[index] = ARRIVAL_IGNORED;
    end else if (!score_ready[slot]) begin
      arrival_kind[index] = ARRIVAL_INIT;
      score_ready[slot] = 1'b1;
      score_first[slot] = index + 1;
    end else if (index >= scored_before) begin
      arrival_kind[index] = ARRIVAL_TAIL;
    end else begin
      arrival_kind[index] = arrival_hidden[index] ? ARRIVAL_HIDDEN : ARRIVAL_SCORED;
    end
  endfunction

  // Note a reset or disable in timeslot index: arrivals still queued or held may be dropped without a count
  function automatic void score_cut(input int first_channel, input int last_channel, input int index,
                                    input bit disabled);
    for (int channel = first_channel; channel <= last_channel; channel++) begin
      score_ready[channel] = 1'b0;
      score_first[channel] = MAX_SLOTS;
      score_old_until[channel] = index + 2;
      if (disabled) begin
        score_enable[channel] = 1'b0;
      end
      for (int arrival = channel; arrival <= index; arrival += 32) begin
        if (arrival_kind[arrival] == ARRIVAL_SCORED && !arrival_seen[arrival] && arrival_count(arrival) != 1) begin
          arrival_kind[arrival] = ARRIVAL_CLEARED;
        end
      end
    end
  endfunction

  // Give an arrival's count from the reads just before and after it, or -1 where a read is missing
  function automatic int arrival_count(input int index);
    if (index < 0 || index + 1 >= MAX_SLOTS || count_read[index] < 0 || count_read[index + 1] < 0 ||
        count_epoch[index] != count_epoch[index + 1]) begin
      return -1;
    end
    return count_read[index + 1] - count_read[index];
  endfunction

  // Show from the ports that a channel was not queued at an arrival
  // The timeslot before the arrival sent the bytes of an earlier arrival, so that arrival's pass had ended, and
  // every arrival of the channel since then was counted, so none queued it again.
  function automatic bit arrival_free(input int index);
    int shown;
    shown = arrival_shown[index];
    if (shown < 0) begin
      return 1'b0;
    end
    for (int arrival = shown + 32; arrival < index; arrival += 32) begin
      if (arrival_count(arrival) != 1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Read OVERRUN_COUNT early in every timeslot that the main sequence has not claimed
  bit reader_on = 1'b0;
  bit reader_busy = 1'b0;

  task automatic count_reader();
    int index;
    real moment;
    logic [15:0] value;
    forever begin
      wait (reader_on);
      reader_busy = 1'b1;
      index = current_slot() + 1;
      while (reader_on) begin
        moment = slot_start(index / 32, index % 32) + COUNT_READ_OFFSET;
        wait_until(moment - 2.0);
        if (reader_on && !read_claimed[index]) begin
          spi_transfer(read_bits(REG_OVERRUN_COUNT), 32, 32, normal_cs_rise(), moment, value);
          count_read[index] = int'(value);
          count_epoch[index] = reset_epoch;

          // Check irq_n against the count, since STATUS.OVERRUN is set with the first overrun
          if (irq_n !== ((value != 16'h0000 && shadow[REG_IRQ_EN][0]) ? 1'b0 : 1'b1)) begin
            report_error($sformatf("%s: irq_n %b with OVERRUN_COUNT %0d in frame %0d slot %0d", score_label, irq_n,
                                   value, index / 32, index % 32));
          end
          if (index % 256 == 0) begin
            $display("%s: frame %0d, OVERRUN_COUNT %0d, CLK %0.4f ns", score_label, index / 32, value,
                     clk_period);
          end
        end
        index = index + 1;
      end
      reader_busy = 1'b0;
    end
  endtask

  // Compare the count over each run of arrivals between two reads with the arrivals that were never sent
  function automatic void score_judge(output int judged, output int counted);
    int previous;
    int delta;
    int unseen;
    int cleared;
    int tail;
    int scored;
    string names;
    string span;
    judged = 0;
    counted = 0;
    previous = -1;
    for (int index = 0; index < MAX_SLOTS; index++) begin
      if (count_read[index] >= 0) begin
        if (previous >= 0 && count_epoch[previous] == count_epoch[index]) begin
          unseen = 0;
          cleared = 0;
          tail = 0;
          scored = 0;
          names = "";
          for (int arrival = previous; arrival < index; arrival++) begin
            if (arrival_kind[arrival] == ARRIVAL_SCORED && !arrival_seen[arrival]) begin
              unseen = unseen + 1;
              names = {names, $sformatf(" frame %0d slot %0d", arrival / 32, arrival % 32)};
            end
            if (arrival_kind[arrival] == ARRIVAL_CLEARED && !arrival_seen[arrival]) begin
              cleared = cleared + 1;
            end
            if (arrival_kind[arrival] == ARRIVAL_SCORED || arrival_kind[arrival] == ARRIVAL_HIDDEN) begin
              scored = scored + 1;
            end
            if (arrival_kind[arrival] == ARRIVAL_TAIL) begin
              tail = tail + 1;
            end
          end
          delta = count_read[index] - count_read[previous];
          span = $sformatf("from frame %0d slot %0d to frame %0d slot %0d", previous / 32, previous % 32, index / 32,
                           index % 32);
          if (tail == 0) begin
            judged = judged + scored;
            counted = counted + delta;
            if (delta < unseen) begin
              report_error($sformatf("%s: the arrival at%s was neither sent with its own bytes nor counted %s",
                                     score_label, names, $sformatf("(OVERRUN_COUNT rose by %0d %s)", delta, span)));
            end else if (delta > unseen + cleared) begin
              report_error($sformatf("%s: OVERRUN_COUNT rose by %0d %s, but only %0d of those arrivals went unsent",
                                     score_label, delta, span, unseen + cleared));
            end
          end
        end
        previous = index;
      end
    end
  endfunction

  // Reset the chip and enable channels with BYPASS and FREEZE before the first frame sync
  task automatic score_start(input string label, input int first_channel, input int last_channel);
    score_label = label;
    stop_framing();
    forecast_on = 1'b0;
    compare_frames = 0;
    rout_history_on = 1'b0;
    overload_on = 1'b0;
    outputs_high_watch = 1'b0;
    irq_watch = 1'b0;
    clk_period = CLK_NOMINAL;
    sclk_period = SCLK_PERIOD;
    wait_until(spi_ready_time);
    pulse_chip_reset(CHIP_RESET_NS);
    outputs_high_watch = 1'b1;
    score_clear();
    score_stimulus();
    for (int channel = first_channel; channel <= last_channel; channel++) begin
      register_write(REG_CHAN_CTRL + channel, score_setting(channel));
      score_enable[channel] = 1'b1;
      score_alaw[channel] = (score_setting(channel) & 16'h0002) != 16'h0000;
    end
    register_write(REG_IRQ_EN, 16'h0001);
    check_register(REG_STATUS, 16'h0000, {label, ": STATUS before the first frame"});
    overload_on = 1'b1;
    start_framing();
    reader_on = 1'b1;
  endtask

  // Stop BCLK after the last frame, let the queue drain and judge every arrival
  task automatic score_finish(input int end_frame, input bit conserve);
    logic [15:0] count;
    logic [15:0] status;
    logic [15:0] passes;
    int served;
    int judged;
    int counted;
    int scored;
    int seen;
    int free;

    wait_until(slot_start(end_frame - 1, 31) + 2500.0);
    reader_on = 1'b0;
    wait_until(slot_start(end_frame, 0) - 0.25 * bclk_period);
    stop_framing();
    stop_bit_clock();
    outputs_high_watch = 1'b0;
    overload_on = 1'b0;
    clk_period = CLK_NOMINAL;
    sclk_period = SCLK_PERIOD;
    wait_until($realtime + 150000.0);
    wait (!reader_busy);

    // Check STATUS.OVERRUN against the count
    register_read(REG_OVERRUN_COUNT, count);
    register_read(REG_STATUS, status);
    if (status !== ((count != 16'h0000) ? 16'h0001 : 16'h0000)) begin
      report_error($sformatf("%s: STATUS %04x with OVERRUN_COUNT %0d", score_label, status, count));
    end

    // Check that every arrival of an initialized channel ran a pass or was counted
    served = 0;
    scored = 0;
    seen = 0;
    for (int index = 0; index < MAX_SLOTS; index++) begin
      if (arrival_kind[index] == ARRIVAL_SCORED || arrival_kind[index] == ARRIVAL_HIDDEN ||
          arrival_kind[index] == ARRIVAL_TAIL) begin
        served = served + 1;
      end
      if (arrival_kind[index] == ARRIVAL_SCORED || arrival_kind[index] == ARRIVAL_HIDDEN) begin
        scored = scored + 1;
        seen = seen + arrival_seen[index];
      end
    end
    if (conserve) begin
      register_read(REG_PASS_COUNT, passes);
      $display("%s: %0d arrivals of initialized channels, %0d normal passes, OVERRUN_COUNT %0d", score_label, served,
               passes, count);
      if (int'(passes) + int'(count) != served) begin
        report_error($sformatf("%s: %0d normal passes and %0d overruns for %0d arrivals", score_label, passes, count,
                               served));
      end
    end

    // Judge each arrival against the count read around it
    score_judge(judged, counted);
    free = 0;
    for (int index = 0; index < MAX_SLOTS; index++) begin
      if (arrival_kind[index] == ARRIVAL_SCORED && arrival_count(index) == 1 && arrival_free(index)) begin
        free = free + 1;
      end
    end
    $display("%s: %0d arrivals scored, %0d sent with their own bytes, %0d counted, longest wait %0d frames",
             score_label, scored, seen, counted, longest_wait);
    $display("%s: %0d counted arrivals met a held store, their channel being shown not queued", score_label, free);
    held_store_overruns = held_store_overruns + free;
    finish_overruns = int'(count);
    finish_held = free;
    if (judged != scored) begin
      report_error($sformatf("bench: %s judged %0d of %0d scored arrivals", score_label, judged, scored));
    end
  endtask

  // Run every channel with CLK slowed from frame 2, so that the queue backs up
  task automatic overload_phase(input real period, input int scored_frames, input int tail_frames);
    score_start($sformatf("overload %0.0f ns", period), 0, 31);

    // Initialize at the nominal clock, then slow CLK after the read of frame 2 slot 0
    wait_until(slot_start(2, 0) + 2600.0);
    clk_period = period;

    // Lengthen SCLK below 20 MHz CLK, so that a read still crosses and returns within the turnaround byte
    sclk_period = (period > 45.0) ? SLOW_SCLK_PERIOD : SCLK_PERIOD;
    scored_before = (2 + scored_frames) * 32;
    $display("%s: CLK slowed in frame 2, arrivals scored up to frame %0d", score_label, 1 + scored_frames);
    score_finish(2 + scored_frames + tail_frames, 1'b1);

    // Fail a phase that overloaded nothing, since its scoreboard then passes with nothing tested
    if (finish_overruns == 0 && finish_held == 0) begin
      report_error($sformatf("%s: no overrun and no held store, so the passes kept up (they stop fitting from %s)",
                             score_label, $sformatf("%0.2f ns", SLOT_NS / real'(OVERLOAD_PASS_CYCLES + 4))));
    end
  endtask

  // Hold one channel's store behind its own pass and send the next channel's arrival into the hold
  // From an empty queue, the channels of slots 2 to 23 and then channel 24 run back to back, so channel 24's pass is
  // still running when its next arrival comes and that store is held. Channel 25 queued behind it arrives one
  // timeslot later. The CLK period sets where that arrival falls against the start of channel 25's own pass, about
  // 90 cycles per nanosecond, and CLK starts on a fixed point of the frame so that each period gives the same cycles.
  // The chain is 23 passes long, so that at 512 taps the hold comes near 48 ns, where a read over SPI still returns
  // at the nominal SCLK (a read needs CLK at 20 MHz or faster). Release 1.4's chain of 11 passes would need 78 ns.
  localparam int HOLD_FIRST = 2;
  localparam int HOLD_HELD = 24;
  localparam int HOLD_NEXT = 25;
  localparam real HOLD_ALIGN_NS = 2600.0;
  localparam int HOLD_PLAIN = 0;
  localparam int HOLD_DISABLE = 1;
  localparam int HOLD_CORE_RESET = 2;
  localparam int HOLD_CHIP_RESET = 3;
  localparam int HOLD_FIRST_ARRIVAL = 4;
  localparam int HOLD_ISSUE = 5;
  localparam int HOLD_PARTNER_OFF = 6;
  localparam int HOLD_PARTNER = HOLD_NEXT - 16;
  localparam real HOLD_PAUSE_NS = 1600.0;
  localparam real HOLD_SPAN_NS = (256.0 + 8.0 * real'(HOLD_NEXT - HOLD_FIRST)) * BCLK_NOMINAL;
  localparam int HOLD_WITNESS_CYCLES = 40;
  int hold_frame = 2;
  real hold_shown [$];

  // Give the period at which channel 25 arrives a number of CLK cycles later in the chain's passes
  function automatic real hold_shift(input real period, input real cycles);
    return HOLD_SPAN_NS / (HOLD_SPAN_NS / period - cycles);
  endfunction

  // Check that a case which counts nothing ran where a counted point of the same chain showed the hold
  // The hold lasts about a timeslot, 80 cycles near 48 ns, and such a case acts in its first half.
  function automatic void hold_witness(input real period, input string label);
    real distance;
    real nearest;
    nearest = 1.0e9;
    foreach (hold_shown[index]) begin
      distance = HOLD_SPAN_NS / hold_shown[index] - HOLD_SPAN_NS / period;
      distance = (distance < 0.0) ? -distance : distance;
      nearest = (distance < nearest) ? distance : nearest;
    end
    if (nearest > real'(HOLD_WITNESS_CYCLES)) begin
      report_error($sformatf("%s: no held store and no overrun was seen within %0d cycles of this point", label,
                             HOLD_WITNESS_CYCLES));
    end
  endfunction

  task automatic hold_point(input real period, input int mode, input int pause, output int counted);
    int frame;
    int held;
    int next;
    int earlier;
    bit unqueued;
    real held_at;
    string label;

    unqueued = mode == HOLD_ISSUE || mode == HOLD_PARTNER_OFF;
    frame = hold_frame;
    held = (frame + 1) * 32 + HOLD_HELD;
    next = held + 1;
    label = $sformatf("hold: CLK %0.4f ns, frame %0d", period, frame + 1);
    if (mode == HOLD_ISSUE) begin
      label = $sformatf("%s, pause %0d cycles", label, pause);
    end

    // Excuse the first results of channels 22 to 25 from being sent
    // Their passes end after their next reads, and the drain below ends their following passes before the reads
    // after that, so those results are overwritten unsent. They must still not be counted.
    for (int channel = HOLD_HELD - 2; channel <= HOLD_NEXT; channel++) begin
      arrival_hidden[frame * 32 + channel] = 1'b1;
    end
    if (mode != HOLD_PLAIN && mode != HOLD_FIRST_ARRIVAL && mode != HOLD_ISSUE) begin
      read_claimed[next] = 1'b1;
    end

    // Slow CLK with its first edge at a fixed point of slot 1
    wait_until(slot_start(frame, 1) + HOLD_ALIGN_NS - 200.0);
    stop_core_clock();
    clk_period = period;
    wait_until(slot_start(frame, 1) + HOLD_ALIGN_NS - period / 2.0);
    resume_core_clock();

    // Keep channel 25 out of the queue by holding the TDM side in reset from slot 25 to the end of the frame
    // The frame before the hold then has no arrival after slot 24, so channel 25's last arrival before the hold had
    // its pass long before, and its arrival in the hold is of an initialized channel that is not queued.
    if (unqueued) begin
      read_claimed[frame * 32 + HOLD_NEXT] = 1'b1;
      read_claimed[frame * 32 + HOLD_NEXT + 4] = 1'b1;
      for (int slot = HOLD_NEXT; slot < 32; slot++) begin
        arrival_skipped[frame * 32 + slot] = 1'b1;
        output_excused[frame * 32 + slot] = 1'b1;
      end
      wait_until(slot_start(frame, HOLD_NEXT - 1) + 3400.0);
      write_at(slot_start(frame, HOLD_NEXT) + 1000.0, REG_CTRL, 16'h0002, normal_cs_rise());
      wait_until(slot_start(frame, HOLD_NEXT + 3) + 3400.0);
      write_at(slot_start(frame, HOLD_NEXT + 4) + 1000.0, REG_CTRL, 16'h0000, normal_cs_rise());
    end

    // Disable and enable channel 25 after its arrival, so that its next arrival, in the hold, is its first
    // The sequencer must queue that arrival for an initializing pass and not count it. Channel 9, whose slot differs
    // in bit 4 only, is initialized in the chain, so a conflict term that looked up the wrong slot would count it.
    if (mode == HOLD_FIRST_ARRIVAL) begin
      read_claimed[frame * 32 + HOLD_NEXT + 2] = 1'b1;
      read_claimed[frame * 32 + HOLD_NEXT + 5] = 1'b1;
      wait_until(slot_start(frame, HOLD_NEXT + 1) + 3400.0);
      write_at(slot_start(frame, HOLD_NEXT + 2) + 1000.0, REG_CHAN_CTRL + HOLD_NEXT, 16'h0000, normal_cs_rise());
      score_cut(HOLD_NEXT, HOLD_NEXT, frame * 32 + HOLD_NEXT + 2, 1'b1);
      wait_until(slot_start(frame, HOLD_NEXT + 4) + 3400.0);
      write_at(slot_start(frame, HOLD_NEXT + 5) + 1000.0, REG_CHAN_CTRL + HOLD_NEXT, score_setting(HOLD_NEXT),
               normal_cs_rise());
      score_enable[HOLD_NEXT] = 1'b1;
    end

    // Stop CLK inside the hold for a whole number of cycles, after the count read of slot 25 and before channel 25's
    // arrival. Its edges keep their phase, so the arrival comes that many cycles earlier in channel 24's pass.
    if (mode == HOLD_ISSUE && pause > 0) begin
      wait_until(slot_start(frame + 1, HOLD_NEXT) + HOLD_PAUSE_NS);
      stop_core_clock();
      held_at = $realtime;
      wait_until(held_at + real'(pause) * period - period / 2.0);
      resume_core_clock();
    end

    // Disable channel 25's partner in the hold, just before channel 25 arrives
    // A conflict term that looked up the partner's initialized flag would then miss channel 25's overrun. The
    // partner's own arrival in this frame is still queued, and leaves the queue with the disable.
    if (mode == HOLD_PARTNER_OFF) begin
      wait_until(slot_start(frame + 1, HOLD_HELD) + 3400.0);
      write_at(slot_start(frame + 1, HOLD_NEXT) + 1000.0, REG_CHAN_CTRL + HOLD_PARTNER, 16'h0000, normal_cs_rise());
      score_cut(HOLD_PARTNER, HOLD_PARTNER, next, 1'b1);
    end

    // Act about 1 us into the hold, which lasts at least 50 cycles
    if (mode == HOLD_DISABLE) begin
      wait_until(slot_start(frame + 1, HOLD_HELD) + 3400.0);
      write_at(slot_start(frame + 1, HOLD_NEXT) + 1000.0, REG_CHAN_CTRL + HOLD_HELD, 16'h0000, normal_cs_rise());
      score_cut(HOLD_HELD, HOLD_HELD, next, 1'b1);
    end else if (mode == HOLD_CORE_RESET) begin
      wait_until(slot_start(frame + 1, HOLD_HELD) + 3400.0);
      write_at(slot_start(frame + 1, HOLD_NEXT) + 1200.0, REG_CTRL, 16'h0001, normal_cs_rise());
      score_cut(0, 31, next, 1'b0);
      taken_from = (frame + 2) * 32;
    end else if (mode == HOLD_CHIP_RESET) begin

      // Skip slot 25's bytes, which the chip reset cuts after their first two bits
      output_excused[next] = 1'b1;
      wait_until(slot_start(frame + 1, HOLD_HELD) + 2300.0);
      reader_on = 1'b0;
      wait_until(slot_start(frame + 1, HOLD_NEXT) + 1000.0);
      score_cut(0, 31, next, 1'b1);
      reset_epoch = reset_epoch + 1;
      taken_from = (frame + 2) * 32;
      pulse_chip_reset(CHIP_RESET_NS);
      clk_period = CLK_NOMINAL;
    end

    // Take the count of channel 25's arrival from the reads around it
    wait_until(slot_start(frame + 1, HOLD_NEXT + 1) + 2300.0);
    counted = 0;
    if (mode != HOLD_CHIP_RESET) begin
      earlier = (mode == HOLD_PLAIN || mode == HOLD_FIRST_ARRIVAL || mode == HOLD_ISSUE) ? next : held;
      if (count_read[earlier] < 0 || count_read[next + 1] < 0) begin
        report_error($sformatf("bench: %s: no OVERRUN_COUNT read around the arrival of channel %0d", label,
                               HOLD_NEXT));
      end
      counted = count_read[next + 1] - count_read[earlier];
    end

    // Stop BCLK before slot 26, whose channel is disabled, and let every queued pass end
    // A pause at an enabled channel would leave its pass's result unsent, since that channel's next read comes
    // after its next arrival.
    if (mode == HOLD_PLAIN || mode == HOLD_DISABLE || mode == HOLD_FIRST_ARRIVAL || unqueued) begin
      reader_on = 1'b0;
      wait_until(slot_start(frame + 1, HOLD_NEXT + 1) + HOLD_ALIGN_NS);
      stop_bit_clock();
      clk_period = CLK_NOMINAL;
      wait_until($realtime + 80000.0);
      wait (!reader_busy);

      // Enable the channel that the point disabled, so that the chain is whole again
      if (mode == HOLD_DISABLE) begin
        register_write(REG_CHAN_CTRL + HOLD_HELD, score_setting(HOLD_HELD));
        score_enable[HOLD_HELD] = 1'b1;
      end
      if (mode == HOLD_PARTNER_OFF) begin
        register_write(REG_CHAN_CTRL + HOLD_PARTNER, score_setting(HOLD_PARTNER));
        score_enable[HOLD_PARTNER] = 1'b1;
      end
      resume_bit_clock();
      reader_on = 1'b1;
    end else if (mode == HOLD_CORE_RESET) begin
      clk_period = CLK_NOMINAL;
    end
    $display("%s: channel %0d's arrival counted %0d", label, HOLD_NEXT, counted);

    // Check that the held store reached its own pass
    hold_frame = frame + 3;
    if (mode == HOLD_PLAIN || mode == HOLD_FIRST_ARRIVAL || unqueued) begin
      wait_until(slot_start(frame + 3, 0));
      if (!arrival_seen[held]) begin
        report_error($sformatf("%s: channel %0d arrived during its own pass and its bytes were never sent %s", label,
                               HOLD_HELD, $sformatf("(channel %0d's arrival counted %0d)", HOLD_NEXT, counted)));
      end
    end

    // Note the period at which a queued arrival met the hold, with the held arrival sent
    if (mode == HOLD_PLAIN && counted == 1 && arrival_seen[held]) begin
      hold_shown.push_back(period);
    end

    // Check that channel 25's bytes were either counted or sent, not both
    if (unqueued && counted == 0 && !arrival_seen[next]) begin
      report_error($sformatf("%s: channel %0d's arrival was neither counted nor sent", label, HOLD_NEXT));
    end
    if (unqueued && counted != 0 && arrival_seen[next]) begin
      report_error($sformatf("%s: channel %0d's arrival was counted %0d and its bytes were sent", label, HOLD_NEXT,
                             counted));
    end

    // Count an unqueued arrival that was counted and not sent as one that met the held store
    if (unqueued && counted == 1 && !arrival_seen[next]) begin
      held_store_overruns = held_store_overruns + 1;
    end
  endtask

  // Sweep an unqueued arrival of channel 25 cycle by cycle over the cycle in which channel 24's held store issues
  // The interface counts an arrival that meets held bytes up to and including the cycle in which they are issued,
  // so the points must be sent with their own bytes up to some pause and counted from there on. The ports do not
  // show that cycle, but a sweep in steps of one cycle whose first point is sent and whose last is counted has the
  // cycle in it, and by the rule it is the first counted point.
  // Run the sweep to eight points past its first counted one, and to 48 at most, because the distance from the held
  // store's issue to a served arrival depends on the chain and on the tail length.
  localparam int ISSUE_STEPS = 48;
  localparam int ISSUE_AFTER = 8;

`ifdef KUPA_LEC_ISSUE_PROBE
  // Probe the sequencer for the cycle of the held store's issue, used only to check that the sweep hit it
  // The sign-off's bench may not reach inside the design, so this part is built only for the issue probe.
  longint probe_cycle = 0;
  longint probe_issue = -1000;
  longint probe_arrival = -1000;
  longint probe_offset = 0;
  bit probe_seen = 1'b0;

  always @(negedge clk) begin
    probe_cycle = probe_cycle + 1;
    if (dut.u_core.u_seq.access_issue && dut.u_core.u_seq.store_next &&
        dut.u_core.u_seq.store_channel == 5'(HOLD_HELD)) begin
      probe_issue = probe_cycle;
    end
    if (dut.u_core.u_seq.arrival_valid && dut.u_core.u_seq.arrival_slot == 5'(HOLD_NEXT)) begin
      probe_arrival = probe_cycle;
    end
    if (probe_arrival - probe_issue <= 40 && probe_issue - probe_arrival <= 40) begin
      probe_offset = probe_arrival - probe_issue;
      probe_seen = 1'b1;
    end
  end
`endif

  task automatic issue_sweep(input real period);
    int outcome [ISSUE_STEPS];
    int changes;
    int counted;
    int steps;
    int first_counted;
`ifdef KUPA_LEC_ISSUE_PROBE
    longint offset [ISSUE_STEPS];
    int hit;
    int errors_before;
`endif

    steps = 0;
    first_counted = -1;
    while (steps < ISSUE_STEPS && (first_counted < 0 || steps < first_counted + ISSUE_AFTER)) begin
`ifdef KUPA_LEC_ISSUE_PROBE
      probe_seen = 1'b0;
`endif
      hold_point(period, HOLD_ISSUE, steps, counted);
      outcome[steps] = counted;
      if (counted != 0 && first_counted < 0) begin
        first_counted = steps;
      end
`ifdef KUPA_LEC_ISSUE_PROBE
      offset[steps] = probe_seen ? probe_offset : 1000;
      $display("issue probe: pause %0d cycles, channel %0d's arrival %0d cycles from the held store's issue", steps,
               HOLD_NEXT, offset[steps]);
`endif
      steps = steps + 1;
    end

    // Check that the outcome changes once, from sent to counted
    changes = 0;
    for (int pause = 1; pause < steps; pause++) begin
      if (outcome[pause] != outcome[pause - 1]) begin
        changes = changes + 1;
      end
    end
    if (outcome[0] != 0 || outcome[steps - 1] != 1 || changes != 1) begin
      report_error($sformatf("hold: the issue sweep at CLK %0.4f ns went from %0d to %0d in %0d steps with %0d %s %s",
                             period, outcome[0], outcome[steps - 1], steps, changes, "changes, not once from sent",
                             "to counted, so it missed the cycle in which the held store issues"));
    end else begin
      $display("hold: the issue sweep at CLK %0.4f ns counted the arrival from a pause of %0d cycles on", period,
               first_counted);
    end

`ifdef KUPA_LEC_ISSUE_PROBE
    // Check each point against the issue cycle that the probe saw, and that one point arrived in it
    // An arrival just before the issue defers it by a cycle, since the pending read that the arrival posts is
    // served first, so no point arrives one cycle before it.
    hit = -1;
    errors_before = error_count;
    for (int pause = 0; pause < steps; pause++) begin
      if (offset[pause] == 0) begin
        hit = pause;
      end
      if (offset[pause] > 40) begin
        report_error($sformatf("issue probe: pause %0d saw no arrival near the issue of the held store", pause));
      end else if ((offset[pause] <= 0) != (outcome[pause] == 1)) begin
        report_error($sformatf("issue probe: the arrival at %0d cycles from the issue (pause %0d) was counted %0d",
                               offset[pause], pause, outcome[pause]));
      end
    end
    if (hit < 0) begin
      report_error("issue probe: no point of the sweep arrived in the cycle in which the held store issued");
    end else if (error_count == errors_before) begin
      $display("issue probe: PASS, the arrival after a pause of %0d cycles came in the issue cycle", hit);
    end
`endif
  endtask

  task automatic overload_directed();
    real threshold;
    real held_limit;
    real counted_period;
    real served_period;
    real middle;
    int counted;
    bit bracket;

    score_start("hold", HOLD_FIRST, HOLD_NEXT);
    hold_frame = 2;
    hold_shown.delete();

    // Estimate where channel 25's pass starts at its arrival, and where channel 24's starts at its own
    // With the queue backed up, channel k's pass begins (k - 2) passes after channel 2's, against an arrival
    // (k - 2) timeslots later in the next frame. Channel 24 must still start before its arrival, or it is queued
    // and no store is held, which leaves a window of about 1.3 ns above the threshold at 512 taps.
    threshold = HOLD_SPAN_NS / (real'(HOLD_NEXT - HOLD_FIRST) * real'(OVERLOAD_PASS_CYCLES + 4));
    held_limit = (256.0 * BCLK_NOMINAL / real'(HOLD_HELD - HOLD_FIRST) + SLOT_NS) / real'(OVERLOAD_PASS_CYCLES + 4);
    counted_period = threshold + 0.35 * (held_limit - threshold);
    served_period = threshold - 0.35 * (held_limit - threshold);

    // Find periods at which channel 25 arrives still queued and after its own pass has started
    $display("hold: channels %0d to %0d, channel %0d held, channel %0d queued behind it, threshold about %0.2f ns",
             HOLD_FIRST, HOLD_NEXT, HOLD_HELD, HOLD_NEXT, threshold);
    hold_point(counted_period, HOLD_PLAIN, 0, counted);
    bracket = counted == 1;
    if (bracket) begin
      hold_point(served_period, HOLD_PLAIN, 0, counted);
      bracket = counted == 0;
    end
    if (!bracket) begin
      report_error($sformatf("hold: channel %0d was not counted at %0.4f ns and served at %0.4f ns", HOLD_NEXT,
                             counted_period, served_period));
    end

    // Narrow the interval to about ten cycles
    while (bracket && HOLD_SPAN_NS / served_period - HOLD_SPAN_NS / counted_period > 10.0) begin
      middle = (counted_period + served_period) / 2.0;
      hold_point(middle, HOLD_PLAIN, 0, counted);
      if (counted == 1) begin
        counted_period = middle;
      end else if (counted == 0) begin
        served_period = middle;
      end else begin
        report_error($sformatf("hold: channel %0d's arrival counted %0d times", HOLD_NEXT, counted));
        bracket = 1'b0;
      end
    end
    $display("hold: channel %0d starts its pass between its arrivals at CLK %0.4f ns and %0.4f ns", HOLD_NEXT,
             counted_period, served_period);

    // Send a queued channel's arrival about 20 cycles before the hold ends
    $display("hold: queued channel arriving during a hold");
    hold_point(hold_shift(counted_period, 22.0), HOLD_PLAIN, 0, counted);
    if (counted != 1) begin
      report_error($sformatf("hold: queued channel %0d arriving during a hold was counted %0d times, not once",
                             HOLD_NEXT, counted));
    end

    // Bring channel 25's first arrival after an enable into the hold, with channel 9 initialized
    $display("hold: first arrival of channel %0d during a hold, channel %0d initialized", HOLD_NEXT, HOLD_PARTNER);
    hold_point(hold_shift(counted_period, 36.0), HOLD_FIRST_ARRIVAL, 0, counted);
    hold_witness(hold_shift(counted_period, 36.0), "hold: first arrival during a hold");
    if (counted != 0) begin
      report_error($sformatf("hold: channel %0d's first arrival after an enable, during a hold, was counted %0d %s",
                             HOLD_NEXT, counted, "times, not queued for its initializing pass"));
    end

    // Disable the held channel during its hold and enable it again
    $display("hold: disable and enable of the held channel");
    hold_point(hold_shift(served_period, -18.0), HOLD_DISABLE, 0, counted);
    hold_witness(hold_shift(served_period, -18.0), "hold: disable during a hold");
    if (counted != 0) begin
      report_error($sformatf("hold: disable during a hold counted %0d arrivals", counted));
    end

    // Sweep an unqueued arrival over the issue of the held store
    $display("hold: unqueued channel %0d swept over the issue of the held store", HOLD_NEXT);
    issue_sweep(served_period);

    // Disable channel 25's partner in the hold, then bring channel 25's unqueued arrival about 20 cycles before
    // the hold ends
    $display("hold: unqueued channel %0d arriving during a hold, channel %0d disabled in the hold", HOLD_NEXT,
             HOLD_PARTNER);
    hold_point(hold_shift(counted_period, 22.0), HOLD_PARTNER_OFF, 0, counted);
    if (counted != 1) begin
      report_error($sformatf("hold: unqueued channel %0d, its partner disabled in the hold, was counted %0d times",
                             HOLD_NEXT, counted));
    end

    // Reset the core during a hold
    $display("hold: core reset during a hold");
    hold_point(hold_shift(counted_period, 22.0), HOLD_CORE_RESET, 0, counted);
    hold_witness(hold_shift(counted_period, 22.0), "hold: core reset during a hold");
    if (counted != 0) begin
      report_error($sformatf("hold: core reset during a hold counted %0d arrivals", counted));
    end

    // Reset the chip during a hold, then enable the channels again, each just after its own arrival
    $display("hold: chip reset during a hold");
    hold_point(hold_shift(counted_period, 22.0), HOLD_CHIP_RESET, 0, counted);
    hold_witness(hold_shift(counted_period, 22.0), "hold: chip reset during a hold");
    check_register(REG_OVERRUN_COUNT, 16'h0000, "hold: OVERRUN_COUNT after a chip reset during a hold");
    check_register(REG_STATUS, 16'h0000, "hold: STATUS after a chip reset during a hold");
    if (irq_n !== 1'b1) begin
      report_error("hold: irq_n low after a chip reset during a hold");
    end
    for (int channel = HOLD_FIRST; channel <= HOLD_NEXT; channel++) begin
      write_at(slot_start(hold_frame - 1, channel + 1) + 4.0 * bclk_period, REG_CHAN_CTRL + channel,
               score_setting(channel), normal_cs_rise());
      score_enable[channel] = 1'b1;
    end
    write_at(slot_start(hold_frame - 1, HOLD_NEXT + 2) + 4.0 * bclk_period, REG_IRQ_EN, 16'h0001, normal_cs_rise());
    scored_before = (hold_frame + 2) * 32;
    reader_on = 1'b1;
    score_finish(hold_frame + 3, 1'b0);
  endtask

  task automatic test_overload();
    fork
      count_reader();
    join_none

    // Leave each phase more tail frames than its longest wait, so that every scored arrival is sent by its end
    overload_phase(overload_period, 40, 4);
    overload_phase(30.0, 12, 8);
    overload_phase(60.0, 10, 8);
    overload_directed();
    $display("overload: %0d counted arrivals were shown to meet a held store", held_store_overruns);
    if (held_store_overruns == 0) begin
      report_error("overload: no counted arrival was shown to meet a held store");
    end
  endtask

  // Apply resets alone, together and swept over crossings, with transparent channels
  task automatic test_resets_directed();
    logic [15:0] value;
    logic [15:0] unused;
    int frame;
    int slot;
    int position;
    real offset;
    real completion;

    $display("resets: transparent channels, frames running");
    start_forecast_run(0);

    // Reset the core alone in the middle of slot 9 of frame 3
    $display("resets: core reset alone");
    mark_free(3, 9, 11);
    write_in_slot(3, 9, REG_CTRL, 16'h0001);
    register_read(REG_CHAN_STATUS + 0, value);
    if (value[0] !== 1'b0) begin
      report_error("CHAN_STATUS[0].INITIALIZED set just after a core reset");
    end
    check_register(REG_CTRL, 16'h0000, "CTRL after the core reset");

    // Sweep the SPI reset (cs_n rise) over the request crossing
    $display("resets: SPI reset swept over the request crossing");
    for (int delay = 1; delay <= 46; delay += 3) begin
      spi_transfer(write_bits(REG_MU, 16'h0200 + 16'(delay)), 24, 24, real'(delay), -1.0, unused);
      shadow_write(REG_MU, 16'h0200 + 16'(delay));
      check_register(REG_MU, 16'h0200 + 16'(delay), $sformatf("MU after cs_n rose %0d ns after the last bit",
                     delay));
    end
    read_at(slot_start(5, 10) + 4.0 * bclk_period, REG_CHAN_STATUS + 0, value);
    if (value[0] !== 1'b1) begin
      report_error("CHAN_STATUS[0].INITIALIZED not set again after the core reset");
    end

    // Reset the TDM side alone at its minimum length
    // Complete the write just after a BCLK rising edge that launched a 0, so that the outputs show whether the
    // reset acts before the next edge.
    $display("resets: TDM reset alone");
    find_zero_slot(6, 12, 3, 5, slot, position);
    mark_free(6, slot, slot);
    mark_high(6, slot + 1, 31);
    completion = slot_start(6, slot) + real'(position) * bclk_period + 30.0;
    forecast_push(6, slot, REG_CTRL, 2);
    expect_outputs_high(completion + TDM_RESET_OUTPUT_NS, "CTRL.TDM_RST write");
    write_at(completion, REG_CTRL, 16'h0002, normal_cs_rise());
    forecast_push(6, slot + 1, REG_CTRL, 0);
    write_at(completion + 4.0 * bclk_period + 2.0, REG_CTRL, 16'h0000, normal_cs_rise());
    register_write(REG_MU, 16'h4000);

    // End a TDM reset just before the frame sync
    mark_free(8, 30, 30);
    mark_high(8, 31, 31);
    write_in_slot(8, 30, REG_CTRL, 16'h0002);
    write_in_slot(8, 31, REG_CTRL, 16'h0000);

    // Reset the chip alone while an output drives 0, then write in the first slot that allows it
    $display("resets: chip reset alone");
    find_zero_slot(10, 20, 1, 4, slot, position);
    mark_free(10, slot, slot);
    mark_high(10, slot + 1, 31);
    forecast_push(10, slot, CHIP_RESET_EVENT, 0);
    wait_until(slot_start(10, slot) + real'(position) * bclk_period + 40.0);
    if (tdm_sout !== 1'b0 && tdm_rout !== 1'b0) begin
      report_error("bench: neither output drives 0 when the chip reset starts");
    end
    pulse_chip_reset(CHIP_RESET_NS);
    slot = int'($ceil(($realtime + WRITE_SPAN + 80.0 - slot_start(0, 0) - 4.0 * bclk_period) /
                      (8.0 * bclk_period)));
    write_in_slot(slot / 32, slot % 32, REG_CHAN_CTRL + 0, transparent_setting(0));
    slot = current_slot() + 1;
    for (int channel = 1; channel < 32; channel++) begin
      write_in_slot(slot / 32, slot % 32, REG_CHAN_CTRL + channel, transparent_setting(channel));
      slot = slot + 1;
    end

    // Apply every reset together
    $display("resets: chip, core, TDM and SPI resets together");
    frame = slot / 32 + 2;
    mark_free(frame, 5, 7);
    mark_high(frame, 6, 31);
    forecast_push(frame, 5, REG_CTRL, 3);
    forecast_push(frame, 5, CHIP_RESET_EVENT, 0);
    write_at(slot_start(frame, 5) + 4.0 * bclk_period, REG_CTRL, 16'h0003, SCLK_HALF + 2.0);
    wait_until($realtime + 2.0);
    pulse_chip_reset(CHIP_RESET_NS);
    check_register(REG_CTRL, 16'h0000, "first read after every reset together");
    check_register(REG_MU, 16'h4000, "MU after every reset together");
    slot = current_slot() + 1;
    for (int channel = 0; channel < 32; channel++) begin
      write_in_slot(slot / 32, slot % 32, REG_CHAN_CTRL + channel, transparent_setting(channel));
      slot = slot + 1;
    end

    // Reset core and TDM side together
    $display("resets: core and TDM resets together");
    frame = slot / 32 + 2;
    mark_free(frame, 8, 10);
    mark_high(frame, 9, 31);
    completion = slot_start(frame, 8) + 4.0 * bclk_period + random_real(-60.0, 60.0);
    forecast_push(frame, 8, REG_CTRL, 3);
    expect_outputs_high(completion + TDM_RESET_OUTPUT_NS, "CTRL write of CORE_RST and TDM_RST");
    write_at(completion, REG_CTRL, 16'h0003, normal_cs_rise());
    forecast_push(frame, 9, REG_CTRL, 0);
    write_at(completion + 4.0 * bclk_period + 2.0, REG_CTRL, 16'h0000, normal_cs_rise());

    // Sweep the core reset over the arrival of a timeslot
    frame = frame + 3;
    $display("resets: core reset swept over arrivals from frame %0d", frame);
    for (int point = 0; point < sweep_points; point++) begin
      slot = 6 + (point * 5) % 20;
      offset = -230.0 + 300.0 * real'(point) / real'(sweep_points);
      mark_free(frame, slot, slot + 2);
      forecast_push(frame, slot, REG_CTRL, 1);
      write_at(arrival_edge(frame, slot) + offset, REG_CTRL, 16'h0001, normal_cs_rise());
      frame = frame + 1;
    end

    // Sweep the TDM reset over the arrival and the pending-byte load
    frame = frame + 3;
    $display("resets: TDM reset swept over arrivals from frame %0d", frame);
    for (int point = 0; point < sweep_points; point++) begin
      slot = 4 + (point * 7) % 24;
      offset = -150.0 + 300.0 * real'(point) / real'(sweep_points);
      completion = arrival_edge(frame, slot) + offset;
      mark_free(frame, slot, slot + 1);
      mark_high(frame, slot + 2, 31);
      forecast_push(frame, slot, REG_CTRL, 2);
      expect_outputs_high(completion + TDM_RESET_OUTPUT_NS, "CTRL.TDM_RST write");
      write_at(completion, REG_CTRL, 16'h0002, normal_cs_rise());
      forecast_push(frame, slot + 1, REG_CTRL, 0);
      write_at(completion + 4.0 * bclk_period + 2.0, REG_CTRL, 16'h0000, normal_cs_rise());
      frame = frame + 1;
    end

    // Let every channel pass bytes again
    compare_frames = frame + 3;
    wait_until(slot_start(frame + 3, 0) + bclk_period);
    check_register(REG_STATUS, 16'h0000, "STATUS after the reset tests");
  endtask

  // Release the chip reset 30 ns before a BCLK rising edge and send the first frame sync in the bit period of that
  // edge, where the BCLK side is still in reset and must ignore it, or in the next one, where it must take it
  task automatic test_reset_release(input bit taken);
    real start;
    real release_edge;

    if (taken) begin
      $display("resets: first frame sync in the second bit period after the chip reset, taken");
    end else begin
      $display("resets: first frame sync in the first bit period after the chip reset, ignored");
    end
    stop_framing();
    forecast_on = 1'b0;
    outputs_high_watch = 1'b0;
    irq_watch = 1'b0;
    wait_until(spi_ready_time);

    // Expect A-law idle codes in slots 2 and 3 of the first frame that the chip takes
    clear_expectations();
    for (int frame = taken ? 0 : 1; frame < 2; frame++) begin
      for (int slot = 2; slot < 4; slot++) begin
        expect_sout[frame * 32 + slot] = idle_code(1'b1);
        expect_rout[frame * 32 + slot] = idle_code(1'b1);
      end
    end
    compare_frames = 2;

    // Time the release against the rising edge
    start = $realtime;
    assert_chip_reset();
    release_edge = bclk_phase + $ceil((start + CHIP_RESET_NS + 30.0 - bclk_phase) / bclk_period) * bclk_period;
    release_chip_reset(release_edge - 30.0);
    outputs_high_watch = 1'b1;
    irq_watch = 1'b1;
    if (taken) begin
      wait_until(release_edge + 0.25 * bclk_period);
    end
    framing_request = 1'b1;

    // Set ALAW on two disabled channels before the arrival of slot 0
    register_write(REG_CHAN_CTRL + 2, 16'h0002);
    register_write(REG_CHAN_CTRL + 3, 16'h0002);
    wait (framing);
    wait_until(slot_start(2, 0) + bclk_period);
    stop_framing();
    outputs_high_watch = 1'b0;
  endtask

  // Play the reset cases, then the directed reset tests
  task automatic test_resets();
    play_case("core_reset", 1'b0, 1'b0);
    play_case("tdm_reset", 1'b0, 1'b0);
    play_case("chip_reset", 1'b0, 1'b0);
    test_resets_directed();
    test_reset_release(1'b0);
    test_reset_release(1'b1);
  endtask

  // Release the chip reset inside a read or a write, which must then have no effect
  // The SCLK side leaves reset only at a falling edge of spi_cs_n, so a transaction whose spi_cs_n fell before or
  // inside the chip reset is ignored whole, whichever SCLK edge rst_n rises after. Every channel is disabled with
  // frames running, so both TDM outputs send 0xFF in every timeslot throughout.
  localparam real SELECT_WATCHDOG_US = 30000.0;
  localparam int SELECT_CHANNEL = 18;
  bit select_miso_watch = 1'b0;
  int select_points = 0;

  always @(posedge spi_miso) begin
    if (select_miso_watch) begin
      report_error("spi_miso rose in a transaction that the chip reset cut");
    end
  end

  // Release the reset at one point of a transaction, then check the next transaction and every address
  task automatic select_point(input bit is_read, input int address, input bit ones, input bit early,
                              input int rising_edge, input real offset, output bit passed);
    logic [39:0] bits;
    logic [15:0] unused;
    string kind_text;
    string fill_text;
    string label;
    int errors_before;
    int mismatches_before;
    real reset_start;
    real release_time;
    real first_edge;

    // Fill every bit after the command with ones or zeros
    if (is_read) begin
      bits = {8'h00, 1'b1, 7'(address), ones ? 24'hFF_FFFF : 24'h00_0000};
    end else begin
      bits = write_bits(address, ones ? 16'hFFFF : 16'h0000);
    end
    kind_text = is_read ? "read" : "write";
    fill_text = ones ? "ones" : "zeros";
    label = $sformatf("%s 0x%02x, MOSI %s, spi_cs_n fell %s the reset, rst_n rose ", kind_text, {is_read, 7'(address)},
                      fill_text, early ? "before" : "inside");
    if (rising_edge == 0) begin
      label = {label, "8 ns before the first SCLK rising edge"};
    end else begin
      label = {label, $sformatf("%0.0f ns after SCLK rising edge %0d", offset, rising_edge)};
    end
    errors_before = error_count;
    mismatches_before = mismatch_count;

    // Drop spi_cs_n ahead of the reset, or leave it to the transaction inside the reset
    wait_until(spi_ready_time);
    if (early) begin
      spi_cs_n = 1'b0;
      wait_until($realtime + random_real(20.0, 200.0));
    end
    reset_start = $realtime;
    rst_n = 1'b0;
    select_miso_watch = 1'b1;

    // Place the SCLK edges around the release and complete the transaction
    release_time = reset_start + CHIP_RESET_NS + random_real(0.0, 100.0);
    if (rising_edge == 0) begin
      first_edge = release_time + 8.0;
    end else begin
      first_edge = release_time - offset - sclk_period * real'(rising_edge - 1);
    end
    fork
      spi_transfer(bits, is_read ? 32 : 24, is_read ? 32 : 24, SCLK_HALF + 12.0, first_edge - sclk_period / 2.0,
                   unused);
      release_chip_reset(release_time);
    join
    select_miso_watch = 1'b0;

    // Serve the next transaction, a read of ID or a write read back
    // The write sets FREEZE alone on a disabled channel, which keeps sending its idle code.
    if (select_points % 2 == 0) begin
      check_register(REG_ID, shadow[REG_ID], {"first read after a ", label});
    end else begin
      register_write(REG_CHAN_CTRL + SELECT_CHANNEL, 16'h0004);
      check_register(REG_CHAN_CTRL + SELECT_CHANNEL, 16'h0004, {"first write after a ", label});
    end
    check_all_registers({"every address after a ", label});
    select_points = select_points + 1;
    passed = error_count == errors_before && mismatch_count == mismatches_before;
    $display("select_reset: %s, %s", label, passed ? "PASS" : "FAIL");
  endtask

  task automatic test_select_reset();
    int rising_edges [11] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 16, 24};
    real offsets [3] = '{3.0, SCLK_HALF - 2.0, SCLK_HALF + 3.0};
    int read_addresses [2] = '{REG_CHAN_STATUS + 9, REG_ID};
    int write_addresses [2] = '{REG_CHAN_CTRL + 7, REG_MU};
    int address;
    int failed;
    int bytes_before;
    bit passed;

    $display("select_reset: chip reset released inside reads and writes, every channel disabled, frames running");
    stop_framing();
    forecast_on = 1'b0;
    outputs_high_watch = 1'b0;
    irq_watch = 1'b0;
    wait_until(spi_ready_time);
    pulse_chip_reset(CHIP_RESET_NS);
    outputs_high_watch = 1'b1;
    irq_watch = 1'b1;
    fill_stimulus();
    clear_expectations();
    compare_frames = MAX_FRAMES;
    start_framing();
    bytes_before = checked_bytes;

    // Sweep the release over the first rising edges of reads and writes
    // Each edge takes both commands of its kind with both fills. spi_cs_n falls before the reset for one command
    // and inside it for the other, swapping at the next edge, and the release rotates over 3 ns after the rising
    // edge and 2 ns before and 3 ns after the falling edge.
    failed = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int index = 0; index < 11; index++) begin
        for (int variant = 0; variant < 4; variant++) begin
          address = (kind == 0) ? read_addresses[variant / 2] : write_addresses[variant / 2];
          select_point(kind == 0, address, variant % 2 == 0, (index + variant / 2) % 2 == 1, rising_edges[index],
                       offsets[(index + variant + 1) % 3], passed);
          failed = failed + (passed ? 0 : 1);
        end
      end
    end
    stop_framing();
    outputs_high_watch = 1'b0;
    $display("select_reset: %0d points, %0d failed, %0d bytes compared, %s", select_points, failed,
             checked_bytes - bytes_before, (failed == 0) ? "PASS" : "FAIL");
  endtask

  // Pick a CHAN_CTRL value whose BYPASS differs from that of every channel one bit away
  function automatic logic [15:0] bypass_setting(input int channel, input int round);
    logic [15:0] setting;
    setting = 16'((channel * 5 + 3 + round * 6) & 'hF);
    if (($countones(channel) % 2 == 1) != (round == 1)) begin
      setting = setting | 16'h0010;
    end
    if (channel % 4 == round) begin
      setting = setting | 16'hFFE0;
    end
    return setting;
  endfunction

  task automatic check_all_registers(input string label);
    for (int address = 0; address < 128; address++) begin
      check_register(address, shadow[address], label);
    end
  endtask

  task automatic check_chan_ctrl(input string label);
    for (int channel = 0; channel < 32; channel++) begin
      check_register(REG_CHAN_CTRL + channel, shadow[REG_CHAN_CTRL + channel], label);
    end
  endtask

  // Check BYPASS in CHAN_CTRL with frames stopped: read-back, every other address, a cut write and each reset
  task automatic test_bypass_registers();
    logic [15:0] unused;

    $display("bypass: CHAN_CTRL.BYPASS read-back");
    stop_framing();
    outputs_high_watch = 1'b0;
    irq_watch = 1'b0;
    wait_until(spi_ready_time);
    pulse_chip_reset(CHIP_RESET_NS);
    check_chan_ctrl("CHAN_CTRL after a chip reset");

    // Set BYPASS on the channels with an odd count of ones, then on the others
    for (int round = 0; round < 2; round++) begin
      for (int channel = 0; channel < 32; channel++) begin
        register_write(REG_CHAN_CTRL + channel, bypass_setting(channel, round));
      end
      check_all_registers($sformatf("every address with BYPASS pattern %0d", round));
    end

    // Cut a write of BYPASS before its last bit
    $display("bypass: cut write, core, TDM and chip resets");
    spi_transfer(write_bits(REG_CHAN_CTRL + 6, shadow[REG_CHAN_CTRL + 6] ^ 16'h0010), 24, 23, normal_cs_rise(), -1.0,
                 unused);
    check_register(REG_CHAN_CTRL + 6, shadow[REG_CHAN_CTRL + 6], "CHAN_CTRL after a write cut at bit 23");

    // Keep BYPASS through a core reset and a TDM reset
    register_write(REG_CTRL, 16'h0001);
    wait_until($realtime + 40.0 * clk_period);
    check_chan_ctrl("CHAN_CTRL after a core reset");
    register_write(REG_CTRL, 16'h0002);
    wait_until($realtime + 4.0 * bclk_period);
    register_write(REG_CTRL, 16'h0000);
    check_chan_ctrl("CHAN_CTRL after a TDM reset");

    // Clear it with a chip reset, from BYPASS set on every channel
    for (int channel = 0; channel < 32; channel++) begin
      register_write(REG_CHAN_CTRL + channel, bypass_setting(channel, 0) | 16'h0010);
    end
    check_chan_ctrl("CHAN_CTRL with BYPASS on every channel");
    pulse_chip_reset(CHIP_RESET_NS);
    check_all_registers("every address after a chip reset");
  endtask

  // Sample the Sout byte of a disabled channel with BYPASS set, once per frame
  int probe_bytes = 0;

  task automatic watch_probe_sout(input int channel, input bit alaw, input int first_frame, input int last_frame);
    string text;
    for (int frame = first_frame; frame <= last_frame; frame++) begin
      wait_until(arrival_edge(frame, channel) + 0.25 * bclk_period);
      probe_bytes = probe_bytes + 1;
      if (sout_shift !== idle_code(alaw)) begin
        text = $sformatf("probe: channel %0d is disabled with BYPASS set, but sent Sout %02x in frame %0d", channel,
                         sout_shift, frame);
        report_error($sformatf("%s, not the idle code %02x (its Sin byte one frame earlier was %02x)", text,
                               idle_code(alaw), sin_byte[(frame - 1) * 32 + channel]));
      end
    end
  endtask

  // Check REVISION after each reset, the addresses beside it, and the BYPASS probe on disabled channels
  localparam real SLOW_READ_CLK_NS = 50.0;
  localparam int PROBE_CHANNEL_ALAW = 7;
  localparam int PROBE_CHANNEL_MU = 21;

  task automatic test_revision();
    logic [15:0] value;
    logic [15:0] unused;
    logic [15:0] pattern;
    real saved_period;
    int frame;
    int slot;
    int index;

    // Read REVISION first after the chip reset
    $display("revision: first read after the chip reset");
    check_register(REG_REVISION, REVISION_VALUE, "REVISION in the first read after the chip reset");
    check_register(REG_ID, ID_VALUE, "ID after REVISION");

    // Read 0x07 to 0x09, then write each
    $display("revision: addresses 0x07 to 0x09 with frames stopped");
    check_register(REG_PASS_COUNT, 16'h0000, "PASS_COUNT (0x07) after the chip reset");
    check_register(REG_REVISION, REVISION_VALUE, "REVISION (0x08)");
    check_register(REG_REVISION + 1, 16'h0000, "unlisted address 0x09");
    for (int round = 0; round < 4; round++) begin
      pattern = (round == 0) ? 16'hFFFF : (round == 1) ? 16'h0000 : (round == 2) ? 16'hFEFD : 16'h0103;
      register_write(REG_REVISION, pattern);
      check_register(REG_REVISION, REVISION_VALUE, $sformatf("REVISION after a write of %04x", pattern));
    end
    register_write(REG_PASS_COUNT, 16'hFFFF);
    register_write(REG_REVISION + 1, 16'hFFFF);
    check_all_registers("every address after writes to 0x07, 0x08 and 0x09");

    // Read first after an SPI reset that cuts a read short
    $display("revision: first read after a cut read and after a TDM reset");
    spi_transfer(read_bits(REG_REVISION), 32, 20, normal_cs_rise(), -1.0, unused);
    check_register(REG_REVISION, REVISION_VALUE, "REVISION in the first read after a cut read");

    // Read first with the TDM reset set, then after it ends
    register_write(REG_CTRL, 16'h0002);
    check_register(REG_REVISION, REVISION_VALUE, "REVISION in the first read with CTRL.TDM_RST set");
    wait_until($realtime + 4.0 * bclk_period);
    register_write(REG_CTRL, 16'h0000);
    check_register(REG_REVISION, REVISION_VALUE, "REVISION in the first read after the TDM reset");

    // Read first after a core reset at the nominal CLK
    $display("revision: first read after a core reset");
    register_write(REG_CTRL, 16'h0001);
    check_register(REG_REVISION, REVISION_VALUE, "REVISION in the first read after a core reset");
    check_register(REG_CTRL, 16'h0000, "CTRL after the core reset");

    // Slow CLK to the slowest that serves a read, so that the 16 cycles of a core reset outlast the turnaround byte
    // of the read that follows the CORE_RST write. CTRL.CORE_RST read at the same point shows that the read meets
    // the reset.
    $display("revision: reads during and at the end of a core reset, CLK at %0.1f ns", SLOW_READ_CLK_NS);
    saved_period = clk_period;
    clk_period = SLOW_READ_CLK_NS;
    wait_until($realtime + 4.0 * clk_period);
    spi_transfer(write_bits(REG_CTRL, 16'h0001), 24, 24, SCLK_HALF + 2.0, -1.0, unused);
    check_register(REG_CTRL, 16'h0001, "CTRL.CORE_RST read at the bench's point inside a core reset");
    wait_until($realtime + 40.0 * clk_period);
    spi_transfer(write_bits(REG_CTRL, 16'h0001), 24, 24, SCLK_HALF + 2.0, -1.0, unused);
    check_register(REG_REVISION, REVISION_VALUE, "REVISION read during a core reset");
    check_register(REG_CTRL, 16'h0000, "CTRL after the core reset");

    // Sweep the first read over the end of the core reset in steps of one CLK period
    for (int step = 0; step < 16; step++) begin
      wait_until($realtime + 40.0 * clk_period);
      spi_transfer(write_bits(REG_CTRL, 16'h0001), 24, 24, SCLK_HALF + 2.0, -1.0, unused);
      wait_until($realtime + SLOW_READ_CLK_NS * real'(step));
      check_register(REG_REVISION, REVISION_VALUE, $sformatf("REVISION read first after a core reset, %0.0f ns later",
                     SLOW_READ_CLK_NS * real'(step)));
    end
    check_register(REG_CTRL, 16'h0000, "CTRL after the sweep");
    clk_period = saved_period;
    wait_until($realtime + 4.0 * SLOW_READ_CLK_NS);

    // Run transparent channels, with the two probe channels disabled
    $display("revision: BYPASS probe on disabled channels %0d and %0d, frames running", PROBE_CHANNEL_ALAW,
             PROBE_CHANNEL_MU);
    start_forecast_run(0);

    // Keep the probe channels' Sin bytes off their idle codes, so that a bypassed byte shows
    for (int frame_index = 0; frame_index < 12; frame_index++) begin
      index = frame_index * 32 + PROBE_CHANNEL_ALAW;
      sin_byte[index] = (sin_byte[index] == idle_code(1'b1)) ? 8'h55 : sin_byte[index];
      index = frame_index * 32 + PROBE_CHANNEL_MU;
      sin_byte[index] = (sin_byte[index] == idle_code(1'b0)) ? 8'h7F : sin_byte[index];
    end

    // Return one probe channel to mu-law, still disabled
    write_in_slot(1, 3, REG_CHAN_CTRL + PROBE_CHANNEL_MU, 16'h0000);

    // Set BYPASS as a host probe does, with ENABLE clear and ALAW as it stands, and read it back
    write_in_slot(2, 2, REG_CHAN_CTRL + PROBE_CHANNEL_ALAW, 16'h0012);
    write_in_slot(2, 3, REG_CHAN_CTRL + PROBE_CHANNEL_MU, 16'h0010);
    fork
      watch_probe_sout(PROBE_CHANNEL_ALAW, 1'b1, 2, 5);
      watch_probe_sout(PROBE_CHANNEL_MU, 1'b0, 2, 5);
    join_none
    check_register(REG_CHAN_CTRL + PROBE_CHANNEL_ALAW, 16'h0012, "BYPASS read back on a disabled A-law channel");
    check_register(REG_CHAN_CTRL + PROBE_CHANNEL_MU, 16'h0010, "BYPASS read back on a disabled mu-law channel");

    // Read 0x07 to 0x09 with passes running, and write REVISION between a clear and a read of PASS_COUNT
    $display("revision: addresses 0x07 to 0x09 with 30 channels running");
    write_in_slot(3, 10, REG_PASS_COUNT, 16'h0000);
    read_at(slot_start(3, 14) + 4.0 * bclk_period, REG_REVISION, value);
    if (value !== REVISION_VALUE) begin
      report_error($sformatf("REVISION read %04x with frames running, expected %04x", value, REVISION_VALUE));
    end
    write_in_slot(3, 16, REG_REVISION, 16'h0000);
    read_at(slot_start(3, 20) + 4.0 * bclk_period, REG_REVISION, value);
    if (value !== REVISION_VALUE) begin
      report_error($sformatf("REVISION read %04x after a write of 0000 with frames running, expected %04x", value,
                             REVISION_VALUE));
    end
    read_at(slot_start(3, 24) + 4.0 * bclk_period, REG_REVISION + 1, value);
    if (value !== 16'h0000) begin
      report_error($sformatf("unlisted address 0x09 read %04x with frames running", value));
    end
    read_at(slot_start(4, 10) + 4.0 * bclk_period, REG_PASS_COUNT, value);
    if (value !== 16'd30) begin
      report_error($sformatf("PASS_COUNT (0x07) read %0d one frame after a clear and a REVISION write, expected 30",
                             value));
    end

    // Write back the old settings after four frames with BYPASS set
    write_in_slot(5, 31, REG_CHAN_CTRL + PROBE_CHANNEL_ALAW, 16'h0002);
    write_in_slot(6, 0, REG_CHAN_CTRL + PROBE_CHANNEL_MU, 16'h0000);
    check_register(REG_CHAN_CTRL + PROBE_CHANNEL_ALAW, 16'h0002, "CHAN_CTRL written back after the probe");
    check_register(REG_CHAN_CTRL + PROBE_CHANNEL_MU, 16'h0000, "CHAN_CTRL written back after the probe");
    $display("revision: %0d Sout bytes of the probe channels sampled with BYPASS set", probe_bytes);
    if (probe_bytes != 8) begin
      report_error($sformatf("bench: %0d probe bytes sampled, expected 8", probe_bytes));
    end

    // Read REVISION first after a core reset in mid-traffic
    $display("revision: first read after a core reset with frames running");
    mark_free(6, 9, 11);
    write_in_slot(6, 9, REG_CTRL, 16'h0001);
    check_register(REG_REVISION, REVISION_VALUE, "REVISION in the first read after a core reset in mid-traffic");

    // Read REVISION first after a chip reset in mid-traffic
    $display("revision: first read after a chip reset with frames running");
    frame = 8;
    slot = 12;
    mark_free(frame, slot, slot);
    mark_high(frame, slot + 1, 31);
    forecast_push(frame, slot, CHIP_RESET_EVENT, 0);
    wait_until(slot_start(frame, slot) + 4.0 * bclk_period);
    pulse_chip_reset(CHIP_RESET_NS);
    check_register(REG_REVISION, REVISION_VALUE, "REVISION in the first read after a chip reset in mid-traffic");
    check_register(REG_CHAN_CTRL + PROBE_CHANNEL_ALAW, 16'h0000, "CHAN_CTRL after the chip reset");

    // Compare one more frame of idle codes
    compare_frames = frame + 2;
    wait_until(slot_start(frame + 2, 0) + bclk_period);
    stop_framing();
  endtask

  // Cut frames short with early frame syncs and compare every byte of the frames around them
  // The syncs come in the last bit of even and odd timeslots, one every three frames. In releases 1.0 to 1.3
  // timeslot 2 of a new frame may send all ones as well, as in the restart sweep.
  task automatic test_frame_restart();
    int restart_frames [5] = '{3, 6, 9, 12, 15};
    int restart_slots [5] = '{30, 29, 14, 0, 15};
    int frame;
    int slot;
    int mismatches_before;
    int ones_before;
    string ones_text;

    $display("frame_restart: release %0d outcome, transparent channels, frames running", release_number);
    start_forecast_run(0);
    foreach (restart_frames[point]) begin
      restart_bit[restart_frames[point]] = restart_slots[point] * 8 + 7;
      if (release_number == 13) begin
        mark_ones(restart_frames[point] + 1, 2, 2);
      end
    end
    ones_text = (release_number == 13) ? "0 to 2" : "0 and 1";

    foreach (restart_frames[point]) begin
      frame = restart_frames[point];
      slot = restart_slots[point];
      mismatches_before = mismatch_count;
      ones_before = ones_after_restart;

      // Send the sync, then wait for the end of the frame after it
      wait_until(slot_start(frame, slot));
      $display("frame_restart: frame sync in the last bit of timeslot %0d of frame %0d", slot, frame);
      wait (restart_frame == frame && !restart_due);
      wait_until(slot_start(frame + 2, 0) + bclk_period);
      $display("frame_restart: frames %0d to %0d compared, %0d mismatches, %0d of timeslots %s all ones",
               frame - 1, frame + 1, mismatch_count - mismatches_before, ones_after_restart - ones_before,
               ones_text);
    end

    // Compare two frames more and check that no overrun was counted
    frame = restart_frames[4] + 2;
    compare_frames = frame + 2;
    wait_until(slot_start(frame + 2, 0) + bclk_period);
    check_register(REG_OVERRUN_COUNT, 16'h0000, "OVERRUN_COUNT after the early frame syncs");
    stop_framing();
  endtask

  // Name the timeslots of a point that failed, counted from the frame of the point
  function automatic string failed_slots(input int first_index, input int frame);
    string text;
    int listed [int];
    int index;
    text = "";
    for (int entry = first_index; entry < mismatch_slots.size(); entry++) begin
      index = mismatch_slots[entry];
      if (!listed.exists(index)) begin
        listed[index] = 1;
        text = {text, $sformatf(" frame %0d timeslot %0d", index / 32 - frame, index % 32)};
      end
    end
    return text;
  endfunction

  // Choose the bit periods of the restart sweep
  int sweep_bits [$];

  task automatic choose_restart_points();
    int value;
    sweep_bits.delete();
    if (points_name == "all") begin
      for (int position = 0; position < 256; position++) begin
        sweep_bits.push_back(position);
      end
    end else if (points_name == "ci") begin
      for (int slot = 0; slot < 32; slot++) begin
        sweep_bits.push_back((slot % 2 == 0) ? slot * 8 + 7 : slot * 8);
      end
    end else if ($sscanf(points_name, "%d", value) == 1 && value >= 0 && value < 256) begin
      sweep_bits.push_back(value);
    end else begin
      report_error({"unknown points ", points_name});
    end
  endtask

  // Tell what timeslot 0 of a new frame sent after a sync in bit period position of the frame before
  // A sync inside a timeslot cuts its bytes short, and the rest of them leaves in timeslot 0, filled with ones.
  function automatic string restart_head(input int frame, input int position, output bit cut_bytes);
    int index;
    int old_index;
    int kept;
    logic [7:0] rest_sout;
    logic [7:0] rest_rout;
    index = (frame + 1) * 32;
    old_index = frame * 32 + position / 8;
    kept = position % 8 + 1;
    rest_sout = (expect_sout[old_index] << kept) | 8'((1 << kept) - 1);
    rest_rout = (expect_rout[old_index] << kept) | 8'((1 << kept) - 1);
    cut_bytes = 1'b0;
    if (seen_sout[index] === 8'hFF && seen_rout[index] === 8'hFF) begin
      return "all ones";
    end
    if (seen_sout[index] === expect_sout[index] && seen_rout[index] === expect_rout[index]) begin
      return "its bytes";
    end
    if (kept < 8 && seen_sout[index] === rest_sout && seen_rout[index] === rest_rout) begin
      cut_bytes = 1'b1;
      return $sformatf("the last %0d bits of timeslot %0d", 8 - kept, position / 8);
    end
    return $sformatf("%02x %02x", seen_sout[index], seen_rout[index]);
  endfunction

  // Restart the frame count in chosen bit periods and compare every byte from timeslot 2 of each new frame
  // A sync in bit period b of frame f makes the next period the first of frame f+1. Frames f+1 and f+2 run whole,
  // so each new frame and the one after it are compared before the next sync, which comes in frame f+3. Timeslots 0
  // and 1 of a new frame are not compared, because they may send all ones, and timeslot 2 may too in releases 1.0 to
  // 1.3. What timeslot 0 sent is printed, since a sync inside a timeslot leaves the rest of the cut bytes there.
  task automatic test_restart_sweep();
    int frame;
    int mismatches_before;
    int errors_before;
    int first_entry;
    int cut_count;
    int failed_bits [$];
    bit cut_bytes;
    string head;
    string failed_text;

    choose_restart_points();
    $display("restart_sweep: %0d bit periods (%s), release %0d outcome, transparent channels", sweep_bits.size(),
             points_name, release_number);
    start_forecast_run(0);
    foreach (sweep_bits[point]) begin
      restart_bit[3 + 3 * point] = sweep_bits[point];
      mark_free(4 + 3 * point, 0, 1);
      if (release_number == 13) begin
        mark_ones(4 + 3 * point, 2, 2);
      end
    end

    cut_count = 0;

    foreach (sweep_bits[point]) begin
      frame = 3 + 3 * point;
      mismatches_before = mismatch_count;
      errors_before = error_count;
      first_entry = mismatch_slots.size();

      // Wait for the sync, then for the end of the frame after the new one
      wait_until(slot_start(frame, 0));
      wait (restart_frame == frame && !restart_due);
      wait_until(slot_start(frame + 3, 0));
      head = restart_head(frame, sweep_bits[point], cut_bytes);
      cut_count = cut_count + (cut_bytes ? 1 : 0);
      if (mismatch_count == mismatches_before && error_count == errors_before) begin
        $display("restart_sweep: bit %0d (timeslot %0d, period %0d) PASS, timeslot 0 sent %s", sweep_bits[point],
                 sweep_bits[point] / 8, sweep_bits[point] % 8, head);
      end else begin
        failed_bits.push_back(sweep_bits[point]);
        $display("restart_sweep: bit %0d (timeslot %0d, period %0d) FAIL:%s", sweep_bits[point], sweep_bits[point] / 8,
                 sweep_bits[point] % 8, failed_slots(first_entry, frame));
      end
    end
    $display("restart_sweep: timeslot 0 of %0d new frames sent the rest of the bytes that the sync cut short",
             cut_count);

    // Check that no overrun was counted
    check_register(REG_OVERRUN_COUNT, 16'h0000, "OVERRUN_COUNT after the restart sweep");
    stop_framing();
    failed_text = "";
    foreach (failed_bits[entry]) begin
      failed_text = {failed_text, $sformatf(" %0d", failed_bits[entry])};
    end
    if (failed_bits.size() > 0) begin
      failed_text = {":", failed_text};
    end
    $display("restart_sweep: %0d of %0d bit periods failed%s", failed_bits.size(), sweep_bits.size(), failed_text);
  endtask

  // Late send loads
  // The load of timeslot s follows the arrival toggle of timeslot s-2 by a fixed count of CLK cycles. Stopping CLK
  // one cycle short of that count and restarting it puts the load's toggle at the first CLK rising edge after the
  // restart, anywhere in the frame. The count is measured from the ports first. Where the restart comes after the
  // arrival of timeslot s, CLK also runs three cycles just after the arrival of s-1, the receive crossing's depth,
  // so that no stop spans two arrival toggles.
  localparam int LATE_BURST = 3;
  localparam int LATE_MOST = 64;
  localparam int LATE_STEPS = 10;
  int late_frame = 3;
  int late_overruns = 0;

  // Stop CLK some cycles after the arrival toggle of timeslot slot-2 and restart it at a time from the start of
  // timeslot slot, then wait until timeslot slot+3 has been compared
  task automatic late_run(input int frame, input int slot, input int cycles, input real resume, input bit burst);
    wait_until(arrival_edge(frame, slot - 2) - 0.25 * bclk_period);
    @(negedge tdm_bclk);
    repeat (cycles) @(posedge clk);
    stop_core_clock();

    if (burst) begin
      wait_until(arrival_edge(frame, slot - 1) + 20.0);
      resume_core_clock();
      repeat (LATE_BURST) @(posedge clk);
      stop_core_clock();
    end
    wait_until(slot_start(frame, slot) + resume);
    resume_core_clock();
    wait_until(slot_start(frame, slot + 4));
  endtask

  // Tell what a timeslot sent: 1 for its forecast bytes, 0 for all ones on both pins, -1 for anything else
  function automatic int late_outcome(input int frame, input int slot);
    int index;
    index = frame * 32 + slot;
    if (seen_sout[index] === expect_sout[index] && seen_rout[index] === expect_rout[index]) begin
      return 1;
    end
    if (seen_sout[index] === 8'hFF && seen_rout[index] === 8'hFF) begin
      return 0;
    end
    report_error($sformatf("late_load: frame %0d timeslot %0d sent %02x %02x, neither its bytes %02x %02x nor all ones",
                           frame, slot, seen_sout[index], seen_rout[index], expect_sout[index], expect_rout[index]));
    return -1;
  endfunction

  // Run one measuring point in a frame of its own and return what the target timeslot sent
  task automatic late_probe(input int slot, input int cycles, input real resume, input int target, output int outcome);
    int frame;
    frame = late_frame;
    late_frame = late_frame + 1;
    mark_free(frame, slot, slot + 3);
    late_run(frame, slot, cycles, resume, 1'b0);
    outcome = late_outcome(frame, target);
  endtask

  // Find the last restart time, from the start of timeslot slot, at which the target timeslot still gets its bytes
  task automatic late_threshold(input int slot, input int cycles, input int target, input real early, input real late,
                                output real threshold);
    int outcome;
    real low;
    real high;
    real middle;
    low = early;
    high = late;
    late_probe(slot, cycles, low, target, outcome);
    if (outcome != 1) begin
      report_error($sformatf("late_load: timeslot %0d not sent with CLK restarted %0.1f ns from the start of %0d",
                             target, low, slot));
    end
    late_probe(slot, cycles, high, target, outcome);
    if (outcome != 0) begin
      report_error($sformatf("late_load: timeslot %0d sent with CLK restarted %0.1f ns from the start of %0d",
                             target, high, slot));
    end
    for (int step = 0; step < LATE_STEPS; step++) begin
      middle = (low + high) / 2.0;
      late_probe(slot, cycles, middle, target, outcome);
      if (outcome == 1) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    threshold = low;
  endtask

  // Measure the CLK cycles from an arrival toggle to its load's toggle, and the restart times at which the load and
  // the next one of the other parity are still on time
  task automatic late_calibrate(input int slot, output int cycles, output real next_resume);
    int outcome;
    int low;
    int high;
    int middle;
    real late_resume;
    real threshold;
    real limit;

    // Restart CLK in the last bit period before timeslot slot, where a load that still has to toggle is late
    late_resume = -0.8 * bclk_period;
    low = 0;
    high = LATE_MOST;
    late_probe(slot, high, late_resume, slot, outcome);
    if (outcome != 1) begin
      report_error($sformatf("late_load: timeslot %0d not sent with CLK stopped %0d cycles after the arrival", slot,
                             high));
    end
    late_probe(slot, low, late_resume, slot, outcome);
    if (outcome != 0) begin
      report_error($sformatf("late_load: timeslot %0d sent with CLK stopped at the arrival", slot));
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      late_probe(slot, middle, late_resume, slot, outcome);
      if (outcome == 1) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    cycles = high;
    $display("late_load: timeslot %0d: the load toggles %0d CLK cycles after the arrival toggle of timeslot %0d",
             slot, cycles, slot - 2);
    if (cycles < 2 * LATE_BURST + 1) begin
      report_error($sformatf("late_load: %0d cycles leave no stop before the burst", cycles));
    end

    // Check that the load is on time only if it toggles before the rising edge that starts bit period 6 of the
    // timeslot before, two synchronizer edges and the reference's own edge ahead of the start of the timeslot
    late_threshold(slot, cycles - 1, slot, -4.0 * bclk_period, -0.6 * bclk_period, threshold);
    threshold = threshold + clk_period / 2.0;
    limit = -2.0 * bclk_period;
    $display("late_load: timeslot %0d: on time when the load toggles up to %0.1f ns from its start (%0.1f ns expected)",
             slot, threshold, limit);
    if (threshold > limit + 2.0 || threshold < limit - 5.0) begin
      report_error($sformatf("late_load: timeslot %0d: a load is on time up to %0.1f ns, not %0.1f ns", slot,
                             threshold, limit));
    end

    // Find where the load of timeslot slot+1, which follows when CLK restarts after the arrival of slot-1, is late
    late_threshold(slot, cycles - 1, slot + 1, 3.0 * bclk_period, 7.2 * bclk_period, next_resume);
    $display("late_load: timeslot %0d: sent when CLK restarts up to %0.1f ns from the start of timeslot %0d",
             slot + 1, next_resume, slot);
  endtask

  // Check the arrival of timeslot slot after a burst: it comes while the store of slot-1 may still be pending, and is
  // then dropped and counted. The next frame then sends the channel's previous bytes.
  task automatic late_check_arrival(input int frame, input int slot, output string text);
    logic [15:0] value;
    int dropped;
    int index;
    int previous;
    register_read(REG_OVERRUN_COUNT, value);
    dropped = int'(value) - late_overruns;
    late_overruns = int'(value);
    index = (frame + 1) * 32 + slot;
    previous = frame * 32 + slot;
    if (dropped == 0) begin
      text = $sformatf(", arrival of timeslot %0d kept", slot);
      if (seen_sout[index] !== expect_sout[index] || seen_rout[index] !== expect_rout[index]) begin
        report_mismatch(frame + 1, slot, "Sout and Rout", seen_sout[index], expect_sout[index]);
      end
    end else if (dropped == 1) begin
      text = $sformatf(", arrival of timeslot %0d dropped and counted", slot);
      if (seen_sout[index] !== expect_sout[previous] || seen_rout[index] !== expect_rout[previous]) begin
        report_mismatch(frame + 1, slot, "Sout and Rout", seen_sout[index], expect_sout[previous]);
      end
    end else begin
      text = "";
      report_error($sformatf("late_load: OVERRUN_COUNT rose by %0d in one point", dropped));
    end
  endtask

  // Expect the outcome of the table for each toggle position of the load of timeslot slot
  // The reference can take a toggle at the third rising edge after it changes. A load is sent when that is the edge
  // that starts its timeslot or earlier (row 1). It is late up to the second edge of the next timeslot (row 2) and
  // later than that beyond it (row 3).
  task automatic late_points(input int slot, input int cycles, input real next_resume, inout int failed,
                             inout int total);
    int frame;
    int reach;
    int row;
    int mismatches_before;
    int errors_before;
    int first_entry;
    int periods;
    real position;
    real resume;
    bit burst;
    bit next_sent;
    string label;
    string arrival;

    for (int offset = -1; offset <= 1; offset++) begin
      for (int period = 0; period < 8; period++) begin
        for (int half = 0; half < 2; half++) begin
          periods = offset * 8 + period;
          if (periods < -4 || periods > 10) begin
            continue;
          end
          position = real'(periods) + 0.25 + 0.5 * real'(half);
          resume = position * bclk_period - clk_period / 2.0;
          burst = resume + 4.0 * clk_period > 7.5 * bclk_period;
          reach = periods + 3;
          row = (reach <= 0) ? 1 : ((reach <= 9) ? 2 : 3);
          frame = late_frame;

          // Set the expected bytes of timeslots slot to slot+3
          if (row > 1) begin
            mark_high(frame, slot, slot);
          end
          if (row == 3 || (row == 2 && release_number == 13)) begin
            mark_high(frame, slot + 2, slot + 2);
          end

          // Expect timeslot slot+1 by its own measured limit, since its load follows the arrival of slot-1, which the
          // stop also delays. After a burst that load is late or lost. In releases 1.0 to 1.3 a late load of slot+1
          // also costs slot+3.
          next_sent = !burst && resume < next_resume - 2.0 * clk_period;
          if (burst || resume > next_resume + 2.0 * clk_period) begin
            mark_high(frame, slot + 1, slot + 1);
          end else if (!next_sent) begin
            mark_ones(frame, slot + 1, slot + 1);
          end
          if (release_number == 13 && !next_sent) begin
            mark_ones(frame, slot + 3, slot + 3);
          end
          if (burst) begin
            mark_free(frame + 1, slot, slot);
          end

          // Run the point and judge it on the bytes of its frame and of the next, where the delayed passes send
          mismatches_before = mismatch_count;
          errors_before = error_count;
          first_entry = mismatch_slots.size();
          late_run(frame, slot, burst ? cycles - 1 - LATE_BURST : cycles - 1, resume, burst);
          wait_until(slot_start(frame + 1, slot + 4));
          arrival = "";
          if (burst) begin
            late_check_arrival(frame, slot, arrival);
          end
          label = $sformatf("timeslot %0d, toggle %0.2f into bit period %0d of timeslot %0d, row %0d%s", slot,
                            0.25 + 0.5 * real'(half), period, slot + offset, row, arrival);
          total = total + 1;
          if (mismatch_count == mismatches_before && error_count == errors_before) begin
            $display("late_load: %s PASS", label);
          end else begin
            failed = failed + 1;
            $display("late_load: %s FAIL:%s", label, failed_slots(first_entry, frame));
          end
          late_frame = frame + 2;
        end
      end
    end
  endtask

  // Stop CLK between an arrival and its load so that the load toggles from bit period 4 of the timeslot before its
  // own to bit period 2 of the timeslot after, for a timeslot of each parity
  task automatic test_late_load();
    int slots [2] = '{10, 25};
    int cycles;
    int failed;
    int total;
    real next_resume;

    $display("late_load: release %0d outcome, transparent channels", release_number);
    start_forecast_run(0);
    failed = 0;
    total = 0;
    foreach (slots[entry]) begin
      late_calibrate(slots[entry], cycles, next_resume);
      late_points(slots[entry], cycles, next_resume, failed, total);
    end

    // Compare one more frame and check that the only overruns were the arrivals dropped after bursts
    compare_frames = late_frame + 1;
    wait_until(slot_start(late_frame + 1, 0) + bclk_period);
    check_register(REG_OVERRUN_COUNT, 16'(late_overruns), "OVERRUN_COUNT after the late loads");
    stop_framing();
    $display("late_load: %0d of %0d points failed", failed, total);
  endtask

  // Clear what a send-side test leaves behind, so that the next one starts as in a run of its own
  // Frames are stopped first and the output watch is off until the chip reset, because the chip keeps counting
  // frames and sending bytes without frame syncs.
  task automatic send_side_reset();
    stop_framing();
    outputs_high_watch = 1'b0;
    irq_watch = 1'b0;
    forecast_on = 1'b0;
    resume_core_clock();

    // Reset the chip as the main sequence does
    wait_until(spi_ready_time);
    pulse_chip_reset(CHIP_RESET_NS);
    outputs_high_watch = 1'b1;

    // Clear frame numbering and early frame syncs
    frame0_index = 0;
    restart_bit.delete();
    restart_frame = -1;
    restart_due = 1'b0;

    // Clear forecast, expectations and compare window
    forecast_reset();
    forecast_events.delete();
    clear_expectations();
    compare_frames = 0;
    mismatch_slots.delete();
    ones_after_restart = 0;

    // Clear sweep and late-load state
    sweep_bits.delete();
    late_frame = 3;
    late_overruns = 0;
  endtask

  // Run the frame restart, the restart sweep and the late loads in one run, each from a chip reset
  // Signoff takes at most twelve runs, so one run carries the three send-side tests.
  task automatic test_send_restart();
    string parts [3] = '{"frame_restart", "restart_sweep", "late_load"};
    int bytes_before;
    int mismatches_before;
    int errors_before;
    int mismatches;
    int errors;

    foreach (parts[part]) begin
      if (part > 0) begin
        send_side_reset();
      end
      bytes_before = checked_bytes;
      mismatches_before = mismatch_count;
      errors_before = error_count;
      $display("send_restart: part %0d of 3, %s, starts at %s", part + 1, parts[part], now_text());
      if (parts[part] == "frame_restart") begin
        test_frame_restart();
      end else if (parts[part] == "restart_sweep") begin
        test_restart_sweep();
      end else begin
        test_late_load();
      end
      mismatches = mismatch_count - mismatches_before;
      errors = error_count - errors_before;
      $display("send_restart: part %0d of 3, %s, ends at %s: %0d bytes compared, %0d mismatches, %0d errors, %s",
               part + 1, parts[part], now_text(), checked_bytes - bytes_before, mismatches, errors,
               (mismatches == 0 && errors == 0) ? "PASS" : "FAIL");
    end
  endtask

  // Stop a run that hangs
  bit started = 1'b0;

  // Poll, so that a long case can extend the limit
  initial begin : watchdog
    wait (started);
    while ($realtime < watchdog_us * 1000.0) begin
      #(10000.0);
    end
    report_error($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Main sequence
  initial begin : main
    string case_name;
    real period;
    if (!$value$plusargs("test=%s", case_name)) begin
      case_name = "workload";
    end
    if ($value$plusargs("clk_ns=%f", period)) begin
      clk_period = period;
    end else if ($value$plusargs("period_ns=%f", period)) begin
      clk_period = period;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bclk_ns=%f", bclk_period));
    void'($value$plusargs("sweep=%d", sweep_points));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("points=%s", points_name));
    void'($value$plusargs("release=%d", release_number));
    void'($value$plusargs("overload_ns=%f", overload_period));
    random_state = mix(seed + 32'h51ED_270B) | 32'h1;
    bclk_phase = random_real(5.0, bclk_period - 8.0);
    shadow_reset();
    forecast_reset();
    clear_expectations();
    for (int index = 0; index < MAX_SLOTS; index++) begin
      rin_byte[index] = 8'hFF;
      sin_byte[index] = 8'hFF;
    end
    if (case_name == "resets") begin
      watchdog_us = 40000.0;
    end
    if (case_name == "overrun") begin
      watchdog_us = 80000.0;
    end
    if (case_name == "select_reset") begin
      watchdog_us = 40000.0 + SELECT_WATCHDOG_US;
    end
    if (case_name == "frame_restart") begin
      watchdog_us = RESTART_WATCHDOG_US;
    end
    if (case_name == "restart_sweep") begin
      watchdog_us = SWEEP_WATCHDOG_US;
    end
    if (case_name == "late_load") begin
      watchdog_us = LATE_WATCHDOG_US;
    end
    if (case_name == "send_restart") begin
      watchdog_us = RESTART_WATCHDOG_US + SWEEP_WATCHDOG_US + LATE_WATCHDOG_US;
    end
    test_name = case_name;
    started = 1'b1;
    $display("test %s, seed %0d, clk %0.4f ns, BCLK %0.4f ns, SCLK %0.1f ns", test_name, seed, clk_period,
             bclk_period, SCLK_PERIOD);

    // Start the clocks, then reset the chip at its minimum length
    fork
      run_core_clock();
      run_bit_clock();
    join_none
    wait_until(10.0);
    rst_n = 1'b0;
    #(3.0 * clk_period);
    rst_n = 1'b1;
    #(4.0 * clk_period);
    rst_n = 1'b0;
    #(3.0 * clk_period);
    rst_n = 1'b1;
    #(clk_period);
    spi_cs_n = 1'b0;
    wait_until($realtime + 3.0 * bclk_period + random_real(100.0, 600.0));
    pulse_chip_reset(CHIP_RESET_NS);
    outputs_high_watch = 1'b1;

    if (test_name == "workload") begin
      play_case("workload", 1'b1, 1'b0);
    end else if (test_name == "idle") begin
      play_case("idle", 1'b0, 1'b1);
    end else if (test_name == "single" || test_name == "converge") begin
      play_case(test_name, 1'b0, 1'b0);
    end else if (test_name == "model_cases") begin
      test_model_cases();
    end else if (test_name == "window") begin
      test_window();
    end else if (test_name == "laws") begin
      play_case(file_exists({cases_root, "/laws/header.hex"}) ? "laws" : "laws_switch", 1'b0, 1'b0);
    end else if (test_name == "resets") begin
      test_resets();
    end else if (test_name == "select_reset") begin
      test_select_reset();

      // Run the resets run's tests after it
      // Signoff takes at most twelve runs, so the select_reset run carries the resets run's second seed.
      test_resets();
    end else if (test_name == "bypass") begin
      play_case("bypass_codes", 1'b0, 1'b0);
      play_case("bypass_quiet", 1'b0, 1'b0);
      play_case("bypass_timing", 1'b0, 1'b0);
      play_case("bypass_freeze", 1'b0, 1'b0);
      play_case("bypass_enable", 1'b0, 1'b0);
      play_case("bypass_resets", 1'b0, 1'b0);
      test_bypass_registers();
    end else if (test_name == "revision") begin
      test_revision();

      // Reset the chip again and run the register checks of the spi test
      // Signoff takes at most twelve runs, so the revision run carries the spi run's checks.
      pulse_chip_reset(CHIP_RESET_NS);
      test_spi();
    end else if (test_name == "spi") begin
      test_spi();
    end else if (test_name == "frame_restart") begin
      test_frame_restart();
    end else if (test_name == "restart_sweep") begin
      test_restart_sweep();
    end else if (test_name == "late_load") begin
      test_late_load();
    end else if (test_name == "send_restart") begin
      test_send_restart();
    end else if (test_name == "overrun") begin
      test_overrun();
      test_overload();
    end else if (file_exists({cases_root, "/", test_name, "/header.hex"})) begin
      play_case(test_name, 1'b0, 1'b0);
    end else begin
      report_error({"unknown test ", test_name});
    end

    // Print the verdict
    $display("summary: %0d bytes compared, %0d mismatches, %0d errors", checked_bytes, mismatch_count,
             error_count);
    if (error_count == 0 && mismatch_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches, %0d errors", mismatch_count, error_count);
    end
    $finish;
  end

endmodule
