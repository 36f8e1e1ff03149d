`timescale 1ns/1ps

// Scan shift of the chip netlist at its pads: TEST_MODE and SCAN_EN high,
// RST_N held high, CS_N idle high, the front-end and SPI clocks stopped.
module scan_shift_oderzo_tb;

  logic       clk;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  scan_shifter u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  oderzo u_dut (
    .CORE_CLK  (clk),
    .RST_N     (1'b1),
    .TEST_MODE (1'b1),
    .SCAN_EN   (1'b1),
    .SCAN_IN   (scan_in),
    .SCAN_OUT  (scan_out),
    .FE_CLK    (1'b0),
    .FE_I      (2'd0),
    .FE_Q      (2'd0),
    .FE_EN     (),
    .CAPTURE   (1'b0),
    .SCLK      (1'b0),
    .CS_N      (1'b1),
    .MOSI      (1'b0),
    .MISO      (),
    .IRQ_N     ()
  );

endmodule
