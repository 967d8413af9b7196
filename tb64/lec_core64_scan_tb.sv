// Scan shift bench of the lec_core64 netlist
`timescale 1ns/1ps

module lec_core64_scan_tb;

  localparam int MAX_CYCLES = 65536;
  localparam int CHAINS = 6;
  localparam int REPORT_LIMIT = 20;

  logic tclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire tdm_sout;
  wire tdm_rout;
  wire spi_miso;
  wire irq_n;

  // Hold shift mode, with the resets and chip select inactive
  lec_core64 dut (
    .clk       (1'b0),
    .tdm_bclk  (1'b0),
    .tdm_fsync (1'b0),
    .tdm_rin   (1'b0),
    .tdm_sin   (1'b0),
    .tdm_sout  (tdm_sout),
    .tdm_rout  (tdm_rout),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .rst_n     (1'b1),
    .irq_n     (irq_n),
    .tclk      (tclk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Watch the SRAM enables, which test mode must hold low
  wire [31:0] sram_enable;
  `include "probes.svh"

  // Each word: scan_in bits at 21:16, expected scan_out at 13:8, compared chains at 5:0
  logic [23:0] vectors [MAX_CYCLES];
  int cycles;
  string vector_file;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int sram_errors = 0;
  int total_mismatches = 0;

  initial begin : main
    logic [CHAINS-1:0] expected;
    logic [CHAINS-1:0] care;
    logic [23:0] last_word;
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: +vectors and +cycles are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles out of range", cycles);
      $finish;
    end
    for (int index = 0; index < MAX_CYCLES; index++) begin
      vectors[index] = 'x;
    end
    $readmemh(vector_file, vectors, 0, cycles - 1);
    last_word = vectors[cycles - 1];
    if (^last_word === 1'bx) begin
      $display("SCAN FAIL: %s holds fewer than %0d cycles", vector_file, cycles);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Rise, drive scan_in, fall, then sample before the next rising edge
    #10;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      tclk = 1'b1;
      #5;
      scan_in = vectors[cycle][16 +: CHAINS];
      #20;
      tclk = 1'b0;
      #20;
      expected = vectors[cycle][8 +: CHAINS];
      care = vectors[cycle][0 +: CHAINS];
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (care[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== expected[chain]) begin
            mismatches[chain]++;
            total_mismatches++;
            if (total_mismatches <= REPORT_LIMIT) begin
              $display("MISMATCH cycle %0d chain %0d: scan_out %b, expected %b", cycle, chain, scan_out[chain],
                       expected[chain]);
            end
          end
        end
      end
      if (sram_enable[SRAM_COUNT-1:0] !== '0) begin
        sram_errors++;
        if (sram_errors <= REPORT_LIMIT) begin
          $display("ERROR cycle %0d: SRAM enables %b in shift mode", cycle, sram_enable[SRAM_COUNT-1:0]);
        end
      end
      if (cycle % 500 == 499) begin
        $display("cycle %0d of %0d, %0d mismatches", cycle + 1, cycles, total_mismatches);
      end
      #5;
    end

    // Print the verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d bits compared, %0d mismatches", chain, compared[chain], mismatches[chain]);
    end
    if (total_mismatches == 0 && sram_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d mismatches, %0d cycles with an SRAM enabled", total_mismatches, sram_errors);
    end
    $finish;
  end

endmodule
