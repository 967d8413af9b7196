// TDM serial ports and byte crossings

module lec_tdm (
  input  logic       bclk,
  input  logic       bclk_rst_n,
  input  logic       fsync,
  input  logic       rin,
  input  logic       sin,
  output logic       sout,
  output logic       rout,

  input  logic       clk,
  input  logic       clk_rst_n,
  input  logic       scan_en,

  output logic       arrival_next,
  output logic       arrival_valid,
  output logic [4:0] arrival_slot,
  output logic [7:0] arrival_rin,
  output logic [7:0] arrival_sin,

  input  logic       out_load_next,
  input  logic       out_load,
  input  logic [4:0] out_slot,
  input  logic [7:0] out_sout,
  input  logic [7:0] out_rout
);

  logic       framed;
  logic [7:0] bit_position;
  logic [6:0] rin_shift;
  logic [6:0] sin_shift;
  logic       byte_done;

  logic       arrival_toggle;
  logic       arrival_fresh;
  logic [4:0] arrival_hold_slot;
  logic [7:0] arrival_hold_rin;
  logic [7:0] arrival_hold_sin;

  logic [1:0] load_toggle_sync;
  logic [1:0] load_seen;
  logic       slot_start;
  logic       slot_head;
  logic       parity;
  logic       load_hit;
  logic [7:0] sout_shift;
  logic [7:0] rout_shift;

  logic [1:0] load_toggle;
  logic [4:0] buffer_slot [2];
  logic [7:0] buffer_sout [2];
  logic [7:0] buffer_rout [2];
  logic       buffer_clock_enable_q;
  logic       clk_buffer;

  logic       arrival_toggle_sync;
  logic       arrival_seen;
  logic       arrival_event;
  logic       arrival_waiting;
  logic       arrival_accept;

  // Receive on BCLK falling

  // Count bit periods from the last frame sync; bit_position is the period being sampled
  always_ff @(negedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      framed <= 1'b0;
      bit_position <= '0;
    end else if (fsync) begin
      framed <= 1'b1;
      bit_position <= '0;
    end else begin
      bit_position <= bit_position + 8'd1;
    end
  end

  // Shift the serial inputs, MSB first
  always_ff @(negedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      rin_shift <= '0;
      sin_shift <= '0;
    end else begin
      rin_shift <= {rin_shift[5:0], rin};
      sin_shift <= {sin_shift[5:0], sin};
    end
  end

  assign byte_done = framed && bit_position[2:0] == 3'd7;

  // Hold each received byte pair for a whole timeslot while its toggle crosses
  always_ff @(negedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      arrival_toggle <= 1'b0;
      arrival_fresh <= 1'b0;
    end else if (byte_done) begin
      arrival_toggle <= ~arrival_toggle;
      arrival_fresh <= 1'b1;
    end
  end

  always_ff @(negedge bclk) begin
    if (byte_done) begin
      arrival_hold_slot <= bit_position[7:3];
      arrival_hold_rin <= {rin_shift, rin};
      arrival_hold_sin <= {sin_shift, sin};
    end
  end

  // Send on BCLK rising

  // Synchronize the load toggles outside the TDM reset, so that the references below can follow
  // them while this side is in reset
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_load_sync
    lec_sync u_sync (
      .clk   (bclk),
      .rst_n (1'b1),
      .d     (load_toggle[buffer]),
      .q     (load_toggle_sync[buffer])
    );
  end

  // Start a timeslot when the period about to be sent is its bit 7
  assign slot_start = framed && bit_position[2:0] == 3'd0;
  assign parity = bit_position[3];
  assign load_hit = load_toggle_sync[parity] != load_seen[parity] && buffer_slot[parity] == bit_position[7:3];

  // Mark the first two bit periods of a timeslot
  assign slot_head = bit_position[2:1] == 2'd0;

  // Consume a buffer through each timeslot of its parity and the first two bit periods of every
  // timeslot, so that a late load is dropped; the next load of a parity cannot show before the third.
  // Before the first frame sync, and in reset, follow the toggles so that no stale load is sent.
  always_ff @(posedge bclk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (!framed || parity == buffer[0] || slot_head) begin
        load_seen[buffer] <= load_toggle_sync[buffer];
      end
    end
  end

  // Shift out, all ones when nothing was loaded for the timeslot
  always_ff @(posedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      sout_shift <= '1;
      rout_shift <= '1;
    end else if (slot_start && load_hit) begin
      sout_shift <= buffer_sout[parity];
      rout_shift <= buffer_rout[parity];
    end else begin
      sout_shift <= {sout_shift[6:0], 1'b1};
      rout_shift <= {rout_shift[6:0], 1'b1};
    end
  end

  assign sout = sout_shift[7];
  assign rout = rout_shift[7];

  // CLK side

  // Gate the buffers, open in every out_load cycle
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      buffer_clock_enable_q <= 1'b0;
    end else begin
      buffer_clock_enable_q <= out_load_next;
    end
  end

  lec_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (buffer_clock_enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_buffer)
  );

  // Fill the buffer of the slot's parity; the data needs no reset because the slot number is
  // checked before it is sent
  always_ff @(posedge clk_buffer) begin
    if (out_load) begin
      buffer_slot[out_slot[0]] <= out_slot;
      buffer_sout[out_slot[0]] <= out_sout;
      buffer_rout[out_slot[0]] <= out_rout;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      load_toggle <= '0;
    end else if (out_load) begin
      load_toggle[out_slot[0]] <= ~load_toggle[out_slot[0]];
    end
  end

  // Synchronize the arrival toggle outside the core reset, so that the reference follows it
  // while either side is in reset and no reset creates a false arrival
  lec_sync u_arrival_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (arrival_toggle),
    .q     (arrival_toggle_sync)
  );

  always_ff @(posedge clk) begin
    arrival_seen <= arrival_toggle_sync;
  end

  // Drop a toggle change that a TDM reset made, and everything before slot 0 after a core reset
  assign arrival_event = arrival_toggle_sync != arrival_seen;

  // Flag a possible arrival one cycle ahead of arrival_valid
  assign arrival_next = arrival_event;
  assign arrival_accept = arrival_event && arrival_fresh && (!arrival_waiting || arrival_hold_slot == 5'd0);

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      arrival_waiting <= 1'b1;
    end else if (arrival_accept) begin
      arrival_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      arrival_valid <= 1'b0;
      arrival_slot <= '0;
      arrival_rin <= '0;
      arrival_sin <= '0;
    end else begin
      arrival_valid <= arrival_accept;
      if (arrival_accept) begin
        arrival_slot <= arrival_hold_slot;
        arrival_rin <= arrival_hold_rin;
        arrival_sin <= arrival_hold_sin;
      end
    end
  end

endmodule
