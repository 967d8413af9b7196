// SPI slave, mode 0

module lec_spi (
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        miso,

  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        scan_en,

  output logic        req_next,
  output logic        req_valid,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [15:0] req_wdata,
  input  logic [15:0] req_rdata
);

  localparam logic [5:0] BIT_COMMAND    = 6'd8;
  localparam logic [5:0] BIT_TURNAROUND = 6'd16;
  localparam logic [5:0] BIT_DATA       = 6'd24;
  localparam logic [5:0] BIT_LAST    = 6'd32;

  logic        select_clk;
  logic        selected;
  logic        transfer_rst_n;
  logic [5:0]  bit_count;
  logic [22:0] shift_in;
  logic [5:0]  bit_count_next;
  logic [23:0] frame;
  logic        command_done;
  logic        turnaround_done;
  logic        data_done;

  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_addr;
  logic [15:0] request_wdata;

  logic        response_toggle_sync;
  logic        read_ready;
  logic [15:0] miso_shift;

  logic        request_toggle_sync;
  logic        request_seen;
  logic        request_event;
  logic        response_toggle;
  logic [15:0] response_data;
  logic        response_clock_enable_q;
  logic        clk_response;

  // SCLK side

  // Set the select flag at the first spi_cs_n falling edge after the chip reset, so that a transaction already in
  // flight when rst_n rises is ignored whole; in test mode sclk clocks it like the rest of the unit
  lec_clock_mux u_select_mux (
    .clk_func  (~cs_n),
    .clk_test  (sclk),
    .test_mode (test_mode),
    .clk_out   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
    end else begin
      selected <= 1'b1;
    end
  end

  // Reset the bit counter and shift register while deselected and until that first falling edge; test mode leaves
  // rst_n alone
  assign transfer_rst_n = rst_n & (test_mode | (~cs_n & selected));

  // Count and shift on SCLK rising
  assign bit_count_next = bit_count + 6'd1;

  always_ff @(posedge sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
    end else if (bit_count != BIT_LAST) begin
      bit_count <= bit_count_next;
      shift_in <= {shift_in[21:0], mosi};
    end
  end

  // Decode the edge that completes the command byte or the data
  assign frame = {shift_in, mosi};
  assign command_done = bit_count_next == BIT_COMMAND;
  assign turnaround_done = bit_count_next == BIT_TURNAROUND;
  assign data_done = bit_count_next == BIT_DATA;

  // Hold each request in registers that only the chip reset clears, so that spi_cs_n rising
  // right after the last bit never loses a completed write
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else if (command_done && frame[7]) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b0;
      request_addr <= frame[6:0];
    end else if (data_done && !frame[23]) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b1;
      request_addr <= frame[22:16];
      request_wdata <= frame[15:0];
    end
  end

  // Synchronize the response toggle
  lec_sync u_response_sync (
    .clk   (sclk),
    .rst_n (rst_n),
    .d     (response_toggle),
    .q     (response_toggle_sync)
  );

  // Mark read data ready once every request has its response
  always_ff @(posedge sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      read_ready <= 1'b0;
    end else if (turnaround_done) begin
      read_ready <= frame[15] && response_toggle_sync == request_toggle;
    end
  end

  // Shift read data out on SCLK falling, zeros elsewhere
  always_ff @(negedge sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      miso_shift <= '0;
    end else if (bit_count == BIT_TURNAROUND && read_ready) begin
      miso_shift <= response_data;
    end else begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end
  end

  assign miso = miso_shift[15];

  // CLK side

  lec_sync u_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request_toggle),
    .q     (request_toggle_sync)
  );

  assign request_event = request_toggle_sync != request_seen;

  // Take the held request once its toggle has crossed
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      request_seen <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else begin
      request_seen <= request_toggle_sync;
      req_valid <= request_event;
      if (request_event) begin
        req_write <= request_write;
        req_addr <= request_addr;
        req_wdata <= request_wdata;
      end
    end
  end

  // Flag the request one cycle ahead of req_valid
  assign req_next = request_event;

  // Answer every request, with the read data held until the next one
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      response_toggle <= 1'b0;
    end else if (req_valid) begin
      response_toggle <= ~response_toggle;
    end
  end

  // Clock the read data in the req_valid cycle
  // The gate stays open one cycle longer than req_valid, so that synthesis keeps its enable apart from req_valid.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      response_clock_enable_q <= 1'b0;
    end else begin
      response_clock_enable_q <= request_event | req_valid;
    end
  end

  lec_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (response_clock_enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_response)
  );

  always_ff @(posedge clk_response or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      response_data <= '0;
    end else if (req_valid) begin
      response_data <= req_rdata;
    end
  end

endmodule
