`timescale 1ns/1ps

// Scan shift of the fft_engine netlist: test mode, scan enable high, reset
// held inactive, every other input low.
module scan_shift_fft_engine_tb;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shifter u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  fft_engine u_dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fft_clear     (1'b0),
    .fft_start     (1'b0),
    .fft_inverse   (1'b0),
    .fft_stream    (1'b0),
    .fft_scale     (11'd0),
    .fft_busy      (),
    .fft_done      (),
    .fft_ovf       (),
    .fft_ovf_clear (1'b0),
    .ld_en         (2'd0),
    .ld_addr0      (11'd0),
    .ld_addr1      (11'd0),
    .ld_data0      ('0),
    .ld_data1      ('0),
    .rd_en         (2'd0),
    .rd_addr0      (11'd0),
    .rd_addr1      (11'd0),
    .rd_valid      (),
    .rd_data0      (),
    .rd_data1      (),
    .fo_valid      (),
    .fo_index      (),
    .fo_data0      (),
    .fo_data1      (),
    .tw_write      (1'b0),
    .tw_read       (1'b0),
    .tw_addr       (8'd0),
    .tw_wdata      (32'd0),
    .tw_rvalid     (),
    .tw_rdata      ()
  );

endmodule
