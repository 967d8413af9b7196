// Four-state check of the Kupa-LEC-64 control outputs after reset
`timescale 1ns/1ps

module kupa_lec64_xcheck_tb;

  localparam real CLK_PERIOD = 11.0973;
  localparam real BCLK_PERIOD = 488.2813;
  localparam real RESET_NS = 2000.0;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic tdm_bclk = 1'b0;
  logic rst_n = 1'b1;
  wire tdm_sout;
  wire tdm_rout;
  wire spi_miso;
  wire irq_n;
  wire [5:0] scan_out;

  // Keep every input idle in functional mode
  kupa_lec64 dut (
    .clk       (clk),
    .tdm_bclk  (tdm_bclk),
    .tdm_fsync (1'b0),
    .tdm_rin   (1'b1),
    .tdm_sin   (1'b1),
    .tdm_sout  (tdm_sout),
    .tdm_rout  (tdm_rout),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .irq_n     (irq_n),
    .tclk      (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (6'b0),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // Start BCLK off the CLK grid
  initial begin
    #(137.0);
    forever #(BCLK_PERIOD / 2.0) tdm_bclk = ~tdm_bclk;
  end

  // Pins, then the core's own outputs into the output pads
  wire [7:0] watched = {tdm_sout, tdm_rout, spi_miso, irq_n,
                        dut.u_core.tdm_sout, dut.u_core.tdm_rout, dut.u_core.spi_miso, dut.u_core.irq_n};
  string names [8] = '{"u_core.irq_n", "u_core.spi_miso", "u_core.tdm_rout", "u_core.tdm_sout",
                       "irq_n", "spi_miso", "tdm_rout", "tdm_sout"};

  real after_us = 6.0;
  bit released = 1'b0;
  int errors = 0;
  int checks = 0;
  real known_at [8];

  task automatic check(input string moment);
    checks++;
    for (int index = 0; index < 8; index++) begin
      if (watched[index] !== 1'b0 && watched[index] !== 1'b1) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("ERROR at %0.1f ns (%s): %s is %b", $realtime, moment, names[index], watched[index]);
        end
      end
    end
  endtask

  // Note when each output first becomes known during reset
  initial begin
    for (int index = 0; index < 8; index++) begin
      known_at[index] = -1.0;
    end
  end

  always @(watched) begin
    for (int index = 0; index < 8; index++) begin
      if (known_at[index] < 0.0 && (watched[index] === 1'b0 || watched[index] === 1'b1)) begin
        known_at[index] = $realtime;
      end
    end
    if (released) begin
      check("output change");
    end
  end

  always @(posedge clk) begin
    if (released) begin
      check("clk edge");
    end
  end

  initial begin : main
    void'($value$plusargs("after_us=%f", after_us));
    $display("xcheck: reset for %0.0f ns, then %0.1f us with clocks running and inputs idle", RESET_NS, after_us);
    #(20.0);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    released = 1'b1;
    $display("xcheck: reset released at %0.1f ns", $realtime);
    check("release");
    for (int step = 1; step <= $rtoi(after_us); step++) begin
      #(1000.0);
      $display("xcheck: %0d us after release, %0d checks, %0d errors", step, checks, errors);
    end
    #((after_us - real'($rtoi(after_us))) * 1000.0);

    // Print the verdict
    for (int index = 0; index < 8; index++) begin
      if (known_at[index] < 0.0) begin
        $display("xcheck: %s %b, never known", names[index], watched[index]);
      end else begin
        $display("xcheck: %s %b, known from %0.1f ns", names[index], watched[index], known_at[index]);
      end
    end
    $display("xcheck: scan_out %b (not a control output)", scan_out);
    if (errors == 0 && checks > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown values in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
