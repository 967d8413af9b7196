// Kupa-LEC-64 chip top with pad ring

module kupa_lec64 (
  input  wire       clk,
  input  wire       tdm_bclk,
  input  wire       tdm_fsync,
  input  wire       tdm_rin,
  input  wire       tdm_sin,
  output wire       tdm_sout,
  output wire       tdm_rout,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  input  wire       rst_n,
  output wire       irq_n,
  input  wire       tclk,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [5:0] scan_in,
  output wire [5:0] scan_out
);

  logic       clk_core;
  logic       tdm_bclk_core;
  logic       tdm_fsync_core;
  logic       tdm_rin_core;
  logic       tdm_sin_core;
  logic       tdm_sout_core;
  logic       tdm_rout_core;
  logic       spi_sclk_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       rst_n_core;
  logic       irq_n_core;
  logic       tclk_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic [5:0] scan_in_core;
  logic [5:0] scan_out_core;

  // West side, numbered north to south

  (* keep *) lec_pad_supply #(.KIND("IOVDD")) u_pad_w01_iovdd ();

  lec_pad_out u_pad_w02_tdm_sout (
    .core (tdm_sout_core),
    .pad  (tdm_sout)
  );

  lec_pad_out u_pad_w03_tdm_rout (
    .core (tdm_rout_core),
    .pad  (tdm_rout)
  );

  (* keep *) lec_pad_supply #(.KIND("IOVSS")) u_pad_w04_iovss ();

  (* keep *) lec_pad_supply #(.KIND("VDD")) u_pad_w05_vdd ();

  (* keep *) lec_pad_supply #(.KIND("VSS")) u_pad_w06_vss ();

  lec_pad_in u_pad_w07_clk (
    .pad  (clk),
    .core (clk_core)
  );

  (* keep *) lec_pad_supply #(.KIND("VDD")) u_pad_w08_vdd ();

  lec_pad_in u_pad_w09_tdm_bclk (
    .pad  (tdm_bclk),
    .core (tdm_bclk_core)
  );

  lec_pad_in u_pad_w10_tdm_fsync (
    .pad  (tdm_fsync),
    .core (tdm_fsync_core)
  );

  lec_pad_in u_pad_w11_tdm_rin (
    .pad  (tdm_rin),
    .core (tdm_rin_core)
  );

  lec_pad_in u_pad_w12_tdm_sin (
    .pad  (tdm_sin),
    .core (tdm_sin_core)
  );

  (* keep *) lec_pad_supply #(.KIND("VSS")) u_pad_w13_vss ();

  (* keep *) lec_pad_supply #(.KIND("VDD")) u_pad_w14_vdd ();

  // South side, numbered west to east

  lec_pad_in u_pad_s01_tclk (
    .pad  (tclk),
    .core (tclk_core)
  );

  lec_pad_in u_pad_s02_test_mode (
    .pad  (test_mode),
    .core (test_mode_core)
  );

  lec_pad_in u_pad_s03_scan_en (
    .pad  (scan_en),
    .core (scan_en_core)
  );

  (* keep *) lec_pad_supply #(.KIND("VDD")) u_pad_s04_vdd ();

  (* keep *) lec_pad_supply #(.KIND("VSS")) u_pad_s05_vss ();

  lec_pad_in u_pad_s06_scan_in1 (
    .pad  (scan_in[1]),
    .core (scan_in_core[1])
  );

  lec_pad_in u_pad_s07_scan_in2 (
    .pad  (scan_in[2]),
    .core (scan_in_core[2])
  );

  (* keep *) lec_pad_supply #(.KIND("IOVDD")) u_pad_s08_iovdd ();

  (* keep *) lec_pad_supply #(.KIND("IOVSS")) u_pad_s09_iovss ();

  lec_pad_in u_pad_s10_scan_in3 (
    .pad  (scan_in[3]),
    .core (scan_in_core[3])
  );

  lec_pad_in u_pad_s11_scan_in4 (
    .pad  (scan_in[4]),
    .core (scan_in_core[4])
  );

  lec_pad_in u_pad_s12_scan_in5 (
    .pad  (scan_in[5]),
    .core (scan_in_core[5])
  );

  (* keep *) lec_pad_supply #(.KIND("VDD")) u_pad_s13_vdd ();

  (* keep *) lec_pad_supply #(.KIND("VSS")) u_pad_s14_vss ();

  // East side, numbered south to north

  (* keep *) lec_pad_supply #(.KIND("VDD")) u_pad_e01_vdd ();

  (* keep *) lec_pad_supply #(.KIND("VSS")) u_pad_e02_vss ();

  lec_pad_out u_pad_e03_scan_out5 (
    .core (scan_out_core[5]),
    .pad  (scan_out[5])
  );

  lec_pad_out u_pad_e04_scan_out4 (
    .core (scan_out_core[4]),
    .pad  (scan_out[4])
  );

  lec_pad_out u_pad_e05_scan_out3 (
    .core (scan_out_core[3]),
    .pad  (scan_out[3])
  );

  (* keep *) lec_pad_supply #(.KIND("IOVSS")) u_pad_e06_iovss ();

  (* keep *) lec_pad_supply #(.KIND("VSS")) u_pad_e07_vss ();

  (* keep *) lec_pad_supply #(.KIND("IOVDD")) u_pad_e08_iovdd ();

  lec_pad_in u_pad_e09_scan_in0 (
    .pad  (scan_in[0]),
    .core (scan_in_core[0])
  );

  lec_pad_out u_pad_e10_scan_out2 (
    .core (scan_out_core[2]),
    .pad  (scan_out[2])
  );

  lec_pad_out u_pad_e11_scan_out1 (
    .core (scan_out_core[1]),
    .pad  (scan_out[1])
  );

  lec_pad_out u_pad_e12_scan_out0 (
    .core (scan_out_core[0]),
    .pad  (scan_out[0])
  );

  (* keep *) lec_pad_supply #(.KIND("VDD")) u_pad_e13_vdd ();

  (* keep *) lec_pad_supply #(.KIND("VSS")) u_pad_e14_vss ();

  // North side, numbered east to west

  (* keep *) lec_pad_supply #(.KIND("VDD")) u_pad_n01_vdd ();

  (* keep *) lec_pad_supply #(.KIND("VSS")) u_pad_n02_vss ();

  (* keep *) lec_pad_supply #(.KIND("VDD")) u_pad_n03_vdd ();

  (* keep *) lec_pad_supply #(.KIND("VSS")) u_pad_n04_vss ();

  (* keep *) lec_pad_supply #(.KIND("VDD")) u_pad_n05_vdd ();

  (* keep *) lec_pad_supply #(.KIND("VSS")) u_pad_n06_vss ();

  (* keep *) lec_pad_supply #(.KIND("IOVDD")) u_pad_n07_iovdd ();

  lec_pad_out u_pad_n08_spi_miso (
    .core (spi_miso_core),
    .pad  (spi_miso)
  );

  lec_pad_in u_pad_n09_spi_sclk (
    .pad  (spi_sclk),
    .core (spi_sclk_core)
  );

  lec_pad_in u_pad_n10_spi_cs_n (
    .pad  (spi_cs_n),
    .core (spi_cs_n_core)
  );

  lec_pad_in u_pad_n11_spi_mosi (
    .pad  (spi_mosi),
    .core (spi_mosi_core)
  );

  lec_pad_in u_pad_n12_rst_n (
    .pad  (rst_n),
    .core (rst_n_core)
  );

  lec_pad_out u_pad_n13_irq_n (
    .core (irq_n_core),
    .pad  (irq_n)
  );

  (* keep *) lec_pad_supply #(.KIND("IOVSS")) u_pad_n14_iovss ();

  // Core partition
  lec_core64 u_core (
    .clk        (clk_core),
    .tdm_bclk   (tdm_bclk_core),
    .tdm_fsync  (tdm_fsync_core),
    .tdm_rin    (tdm_rin_core),
    .tdm_sin    (tdm_sin_core),
    .tdm_sout   (tdm_sout_core),
    .tdm_rout   (tdm_rout_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .rst_n      (rst_n_core),
    .irq_n      (irq_n_core),
    .tclk       (tclk_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (scan_in_core),
    .scan_out   (scan_out_core)
  );

endmodule
