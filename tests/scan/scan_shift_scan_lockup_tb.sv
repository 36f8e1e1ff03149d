`timescale 1ns/1ps

// Scan shift of the lockup latch case: test mode and scan enable high, reset
// held inactive, fe_clk stopped.
module scan_shift_scan_lockup_tb;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shifter u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  scan_lockup u_dut (
    .clk       (clk),
    .fe_clk    (1'b0),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
