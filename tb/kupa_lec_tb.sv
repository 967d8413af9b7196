// Kupa-LEC chip testbench
`timescale 1ns/1ps

module kupa_lec_tb;

  // Sizes and fixed timing
  localparam int MAX_FRAMES = 1200;
  localparam int MAX_SLOTS = MAX_FRAMES * 32;
  localparam int MAX_EVENTS = 4096;
  localparam int PRE_FRAME = 'hFFFE;
  localparam real BCLK_NOMINAL = 488.2813;
  localparam real SCLK_PERIOD = 50.0;
  localparam real SCLK_HALF = 25.0;
  localparam real CHIP_RESET_NS = 2000.0;
  localparam real SPI_GAP_NS = 50.0;
  localparam real WRITE_SPAN = 25.0 + 23.0 * 50.0;
  localparam real READ_SPAN = 25.0 + 11.0 * 50.0;

  // Register map
  localparam int REG_ID = 'h00;
  localparam int REG_CTRL = 'h01;
  localparam int REG_STATUS = 'h02;
  localparam int REG_IRQ_EN = 'h03;
  localparam int REG_OVERRUN_COUNT = 'h04;
  localparam int REG_MU = 'h05;
  localparam int REG_PASS_CYCLES = 'h06;
  localparam int REG_PASS_COUNT = 'h07;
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
  // Hold spi_cs_n low from power-up into the first chip reset. Its rise is then an edge on the SCLK domain's
  // reset, which a random start state otherwise never sees while spi_cs_n stays high from time zero.
  logic spi_cs_n = 1'b0;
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

  kupa_lec dut (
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
  real clk_period = 11.0973;
  real bclk_period = BCLK_NOMINAL;
  real watchdog_us = 20000.0;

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
      bit_number = bclk_index - frame0_index;
      if (bit_number < 0) begin
        next_fsync = 1'b1;
      end else begin
        frame = int'(bit_number / 256);
        position = int'(bit_number % 256);
        next_fsync = (position == 255);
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
  logic [1:0] expect_mask [MAX_SLOTS];
  bit slot_free [MAX_SLOTS];
  bit slot_high [MAX_SLOTS];
  int compare_frames = 0;
  bit outputs_high_watch = 1'b0;
  bit irq_watch = 1'b0;
  logic [7:0] sout_shift = 8'h00;
  logic [7:0] rout_shift = 8'h00;

  function automatic void clear_expectations();
    for (int index = 0; index < MAX_SLOTS; index++) begin
      expect_sout[index] = 8'hFF;
      expect_rout[index] = 8'hFF;
      expect_mask[index] = 2'b11;
      slot_free[index] = 1'b0;
      slot_high[index] = 1'b0;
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

  function automatic void report_mismatch(input int frame, input int slot, input string stream,
                                          input logic [7:0] got, input logic [7:0] wanted);
    mismatch_count = mismatch_count + 1;
    if (mismatch_count <= 30) begin
      $display("MISMATCH frame %0d slot %0d %s got %02x expected %02x (%s)", frame, slot, stream, got, wanted,
               now_text());
    end
  endfunction

  function automatic void compare_slot(input int frame, input int slot);
    int index;
    logic [7:0] wanted_sout;
    logic [7:0] wanted_rout;
    logic [1:0] mask;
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
      mask = 2'b11;
    end
    if (mask[0]) begin
      checked_bytes = checked_bytes + 1;
      if (sout_shift !== wanted_sout) begin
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

  function automatic void forecast_arrival(input int frame, input int slot);
    int target;
    int channel;
    int index;
    while (forecast_events.size() > 0 && (forecast_events[0].frame < frame ||
           (forecast_events[0].frame == frame && forecast_events[0].slot <= slot))) begin
      forecast_apply(forecast_events.pop_front());
    end
    if (tdm_held || frame < arrivals_from_frame) begin
      return;
    end

    // Load the pending bytes for timeslot c+2
    target = frame * 32 + slot + 2;
    channel = (slot + 2) % 32;
    if (target < MAX_SLOTS) begin
      if (channel_enable[channel] && channel_ready[channel]) begin
        expect_sout[target] = channel_sout[channel];
        expect_rout[target] = channel_rout[channel];
        expect_mask[target] = channel_known[channel] ? 2'b11 : 2'b00;
      end else begin
        expect_sout[target] = idle_code(channel_alaw[channel]);
        expect_rout[target] = idle_code(channel_alaw[channel]);
        expect_mask[target] = 2'b11;
      end
    end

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
        compare_slot(frame, position / 8);
        if (rout_history_on && frame < MAX_FRAMES) begin
          check_rout_history(frame, position / 8);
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
    shadow[REG_ID] = 16'h4C45;
    shadow[REG_MU] = 16'h4000;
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
      shadow[address] = data & 16'h000F;
    end
  endfunction

  // Shift one SPI transaction, mode 0
  real spi_ready_time = 0.0;
  int requests_since_reset = 0;

  task automatic spi_shift(input logic [39:0] bits, input int total, input int run, input real cs_rise,
                           input real start_time, output logic [15:0] read_data);
    real virtual_edge;
    real launch;
    real rising;
    bit is_read;
    is_read = bits[total - 1];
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
      rising = virtual_edge + SCLK_HALF + SCLK_PERIOD * real'(cycle);
      wait_until(rising);
      if (is_read && cycle >= 16 && cycle < 32) begin
        read_data[31 - cycle] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        report_error($sformatf("spi_miso high outside the data bits (SCLK cycle %0d)", cycle + 1));
      end
      spi_sclk = 1'b1;
      if (cycle == run - 1 && cs_rise < SCLK_HALF) begin
        wait_until(rising + cs_rise);
        spi_cs_n = 1'b1;
      end
      wait_until(rising + SCLK_HALF);
      spi_sclk = 1'b0;
      if (cycle < run - 1) begin
        wait_until(rising + SCLK_HALF + launch);
        spi_mosi = (total - 2 - cycle >= 0) ? bits[total - 2 - cycle] : 1'b0;
      end
    end
    if (run == 0) begin
      wait_until(virtual_edge + launch + 30.0);
      spi_cs_n = 1'b1;
    end else if (cs_rise >= SCLK_HALF) begin
      wait_until(virtual_edge + SCLK_HALF + SCLK_PERIOD * real'(run - 1) + cs_rise);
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
    return SCLK_HALF + random_real(2.0, 12.0);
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
    spi_transfer(write_bits(address, data), 24, 24, cs_rise, completion - WRITE_SPAN, unused);
    shadow_write(address, data);
  endtask

  // Read whose 12th SCLK rising edge falls at a given time
  task automatic read_at(input real middle, input int address, output logic [15:0] data);
    spi_transfer(read_bits(address), 32, 32, normal_cs_rise(), middle - READ_SPAN, data);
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
    if (expect_mask[index] != 2'b11 || slot_free[index] || slot_high[index]) begin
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
    folder = {"tests/cases/", name, "/"};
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
      if (frame_words[index][7:2] != 6'b0) begin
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
    if (frame_words[case_frames * 32][7:2] == 6'b0 || event_words[case_events][47:32] != 16'hFFFF) begin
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
    real moment;
  } entry_t;

  entry_t schedule [$];

  function automatic void schedule_add(input int frame, input int slot, input int kind, input int address,
                                       input int data);
    entry_t item;
    int position;
    item.frame = frame;
    item.slot = slot;
    item.kind = kind;
    item.address = address;
    item.data = data;
    item.result = -1;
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
      if (count == 1) begin
        schedule[first].moment = base + 4.0 * bclk_period + random_real(-50.0, 50.0);
      end else if (count == 2 && schedule[first].kind != ENTRY_CHIP_RESET &&
                   schedule[first + 1].kind != ENTRY_CHIP_RESET) begin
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
      expect_mask[index] = frame_words[index][1:0];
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
        schedule_add(frame, slot, (address == CHIP_RESET_EVENT) ? ENTRY_CHIP_RESET : ENTRY_WRITE, address, data);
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
      if (figure_channel_cycles == 0) begin
        report_error("PASS_CYCLES read 0 after the workload");
      end
    end

    // Print the idle power window
    if (measure_idle) begin
      $display("FIGURE idle_start_ns %0d", longint'(slot_start(0, 0)));
      $display("FIGURE idle_end_ns %0d", longint'(slot_start(case_frames, 0)));
    end
    $display("case %s done: %0d bytes compared, %0d mismatches so far", name, checked_bytes, mismatch_count);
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
    check_register(REG_ID, 16'h4C45, "first read after chip reset");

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
    check_register(REG_ID, 16'h4C45, "ID is read-only");
    for (int address = REG_OVERRUN_COUNT; address <= REG_PASS_COUNT; address++) begin
      if (address != REG_MU) begin
        register_write(address, 16'hFFFF);
        check_register(address, 16'h0000, "counter after a write");
      end
    end
    for (int channel = 0; channel < 32; channel++) begin
      pattern = (channel * 7 + 5) & 'hF;
      register_write(REG_CHAN_CTRL + channel, 16'hFFF0 | 16'(pattern));
      register_write(REG_CHAN_STATUS + channel, 16'hFFFF);
    end
    for (int channel = 0; channel < 32; channel++) begin
      check_register(REG_CHAN_CTRL + channel, shadow[REG_CHAN_CTRL + channel], "CHAN_CTRL");
      check_register(REG_CHAN_STATUS + channel, 16'h0000, "CHAN_STATUS is read-only");
    end
    for (int channel = 0; channel < 32; channel++) begin
      register_write(REG_CHAN_CTRL + channel, 16'h0000);
    end

    // Check that unused addresses ignore writes and read 0
    $display("spi: unused addresses");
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
    if (value == 16'd0 || value > 16'd400) begin
      report_error($sformatf("PASS_CYCLES read %0d", value));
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

  task automatic test_mode_read();
    logic [31:0] bits;
    logic [15:0] value;
    real start;
    real rising;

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
    bits = {1'b1, 7'(REG_ID), 8'h00, 16'h0000};
    value = 16'h0000;
    start = $realtime + 20.0;
    spi_mosi = bits[31];
    for (int cycle = 0; cycle < 32; cycle++) begin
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
    if (value !== 16'h4C45) begin
      report_error($sformatf("test mode: ID read %04x on TCLK, expected 4c45", value));
    end

    // Leave test mode in a chip reset and read once more on SCLK
    start = $realtime;
    assert_chip_reset();
    test_mode = 1'b0;
    release_chip_reset(start + CHIP_RESET_NS);
    check_register(REG_ID, 16'h4C45, "first read after test mode");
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
        check_register(REG_ID, 16'h4C45, "ID before the chip reset");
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
    test_name = case_name;
    started = 1'b1;
    $display("test %s, seed %0d, clk %0.4f ns, BCLK %0.4f ns, SCLK %0.1f ns", test_name, seed, clk_period,
             bclk_period, SCLK_PERIOD);

    // Start the clocks, then reset the chip at its minimum length
    fork
      run_core_clock();
      run_bit_clock();
    join_none
    wait_until(random_real(100.0, 600.0));
    pulse_chip_reset(CHIP_RESET_NS);
    outputs_high_watch = 1'b1;

    if (test_name == "workload") begin
      play_case("workload", 1'b1, 1'b0);
    end else if (test_name == "idle") begin
      play_case("idle", 1'b0, 1'b1);
    end else if (test_name == "single" || test_name == "converge") begin
      play_case(test_name, 1'b0, 1'b0);
    end else if (test_name == "laws") begin
      play_case(file_exists("tests/cases/laws/header.hex") ? "laws" : "laws_switch", 1'b0, 1'b0);
    end else if (test_name == "resets") begin
      play_case("core_reset", 1'b0, 1'b0);
      play_case("tdm_reset", 1'b0, 1'b0);
      play_case("chip_reset", 1'b0, 1'b0);
      test_resets_directed();
      test_reset_release(1'b0);
      test_reset_release(1'b1);
    end else if (test_name == "spi") begin
      test_spi();
    end else if (test_name == "overrun") begin
      test_overrun();
    end else if (file_exists({"tests/cases/", test_name, "/header.hex"})) begin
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
