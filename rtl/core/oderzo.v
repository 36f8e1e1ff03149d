// Chip top: the 48-pad ring and the core. Corner cells and I/O fillers are
// placed by the floorplan, and the pads' supply pins are joined there too.
module oderzo (
  input  [1:0] FE_I,
  input  [1:0] FE_Q,
  input        FE_CLK,
  output       FE_EN,
  input        RST_N,
  input        CAPTURE,
  input        SCLK,
  input        CS_N,
  input        MOSI,
  output       MISO,
  output       IRQ_N,
  input        CORE_CLK,
  input        TEST_MODE,
  input        SCAN_EN,
  input  [3:0] SCAN_IN,
  output [3:0] SCAN_OUT
);

  wire [1:0] fe_i_core;
  wire [1:0] fe_q_core;
  wire       fe_clk_core;
  wire       fe_en_core;
  wire       rst_n_core;
  wire       capture_core;
  wire       sclk_core;
  wire       cs_n_core;
  wire       mosi_core;
  wire       miso_core;
  wire       irq_n_core;
  wire       core_clk_core;
  wire       test_mode_core;
  wire       scan_en_core;
  wire [3:0] scan_in_core;
  wire [3:0] scan_out_core;

  // Input pads see their pins through these nets: a pad pin is inout, and the
  // simulator refuses an input port joined straight to it.
  wire [1:0] fe_i_pad;
  wire [1:0] fe_q_pad;
  wire       fe_clk_pad;
  wire       rst_n_pad;
  wire       capture_pad;
  wire       sclk_pad;
  wire       cs_n_pad;
  wire       mosi_pad;
  wire       core_clk_pad;
  wire       test_mode_pad;
  wire       scan_en_pad;
  wire [3:0] scan_in_pad;

  assign fe_i_pad = FE_I;
  assign fe_q_pad = FE_Q;
  assign fe_clk_pad = FE_CLK;
  assign rst_n_pad = RST_N;
  assign capture_pad = CAPTURE;
  assign sclk_pad = SCLK;
  assign cs_n_pad = CS_N;
  assign mosi_pad = MOSI;
  assign core_clk_pad = CORE_CLK;
  assign test_mode_pad = TEST_MODE;
  assign scan_en_pad = SCAN_EN;
  assign scan_in_pad = SCAN_IN;

  // west edge, south to north
  (* keep *) sg13g2_IOPadIOVss u_pad_IOVSS_W0 ();
  (* keep *) sg13g2_IOPadVss u_pad_VSS_W0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_VDD_W0 ();
  sg13g2_IOPadIn u_pad_FE_I0 (.pad(fe_i_pad[0]), .p2c(fe_i_core[0]));
  sg13g2_IOPadIn u_pad_FE_I1 (.pad(fe_i_pad[1]), .p2c(fe_i_core[1]));
  sg13g2_IOPadIn u_pad_FE_CLK (.pad(fe_clk_pad), .p2c(fe_clk_core));
  sg13g2_IOPadIn u_pad_FE_Q0 (.pad(fe_q_pad[0]), .p2c(fe_q_core[0]));
  sg13g2_IOPadIn u_pad_FE_Q1 (.pad(fe_q_pad[1]), .p2c(fe_q_core[1]));
  sg13g2_IOPadOut16mA u_pad_FE_EN (.pad(FE_EN), .c2p(fe_en_core));
  (* keep *) sg13g2_IOPadVss u_pad_VSS_W1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_VDD_W1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_IOVDD_W0 ();

  // east edge, south to north
  (* keep *) sg13g2_IOPadIOVdd u_pad_IOVDD_E0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_VDD_E0 ();
  (* keep *) sg13g2_IOPadVss u_pad_VSS_E0 ();
  sg13g2_IOPadIn u_pad_RST_N (.pad(rst_n_pad), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_CAPTURE (.pad(capture_pad), .p2c(capture_core));
  sg13g2_IOPadIn u_pad_SCLK (.pad(sclk_pad), .p2c(sclk_core));
  sg13g2_IOPadIn u_pad_CS_N (.pad(cs_n_pad), .p2c(cs_n_core));
  sg13g2_IOPadIn u_pad_MOSI (.pad(mosi_pad), .p2c(mosi_core));
  sg13g2_IOPadOut16mA u_pad_MISO (.pad(MISO), .c2p(miso_core));
  sg13g2_IOPadOut16mA u_pad_IRQ_N (.pad(IRQ_N), .c2p(irq_n_core));
  (* keep *) sg13g2_IOPadIOVss u_pad_IOVSS_E0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_VDD_E1 ();

  // south edge, west to east
  (* keep *) sg13g2_IOPadVss u_pad_VSS_S0 ();
  sg13g2_IOPadIn u_pad_SCAN_IN0 (.pad(scan_in_pad[0]), .p2c(scan_in_core[0]));
  sg13g2_IOPadIn u_pad_SCAN_IN1 (.pad(scan_in_pad[1]), .p2c(scan_in_core[1]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_IOVDD_S0 ();
  sg13g2_IOPadIn u_pad_TEST_MODE (.pad(test_mode_pad), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_CORE_CLK (.pad(core_clk_pad), .p2c(core_clk_core));
  (* keep *) sg13g2_IOPadVdd u_pad_VDD_S0 ();
  sg13g2_IOPadIn u_pad_SCAN_EN (.pad(scan_en_pad), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadIOVss u_pad_IOVSS_S0 ();
  sg13g2_IOPadIn u_pad_SCAN_IN2 (.pad(scan_in_pad[2]), .p2c(scan_in_core[2]));
  sg13g2_IOPadIn u_pad_SCAN_IN3 (.pad(scan_in_pad[3]), .p2c(scan_in_core[3]));
  (* keep *) sg13g2_IOPadVss u_pad_VSS_S1 ();

  // north edge, west to east
  (* keep *) sg13g2_IOPadVdd u_pad_VDD_N0 ();
  sg13g2_IOPadOut16mA u_pad_SCAN_OUT0 (.pad(SCAN_OUT[0]), .c2p(scan_out_core[0]));
  (* keep *) sg13g2_IOPadVss u_pad_VSS_N0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_IOVDD_N0 ();
  sg13g2_IOPadOut16mA u_pad_SCAN_OUT1 (.pad(SCAN_OUT[1]), .c2p(scan_out_core[1]));
  (* keep *) sg13g2_IOPadIOVss u_pad_IOVSS_N0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_VDD_N1 ();
  sg13g2_IOPadOut16mA u_pad_SCAN_OUT2 (.pad(SCAN_OUT[2]), .c2p(scan_out_core[2]));
  (* keep *) sg13g2_IOPadVss u_pad_VSS_N1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_IOVDD_N1 ();
  sg13g2_IOPadOut16mA u_pad_SCAN_OUT3 (.pad(SCAN_OUT[3]), .c2p(scan_out_core[3]));
  (* keep *) sg13g2_IOPadIOVss u_pad_IOVSS_N1 ();

  oderzo_core u_core (
    .core_clk  (core_clk_core),
    .fe_clk    (fe_clk_core),
    .sclk      (sclk_core),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .scan_in   (scan_in_core),
    .scan_out  (scan_out_core),
    .fe_i      (fe_i_core),
    .fe_q      (fe_q_core),
    .fe_en     (fe_en_core),
    .capture   (capture_core),
    .cs_n      (cs_n_core),
    .mosi      (mosi_core),
    .miso      (miso_core),
    .irq_n     (irq_n_core)
  );

endmodule
