// A partition's scan segment of two flops on clk, the second behind a clock
// gate, which the scan enable opens in shift.
module scan_lockup_segment (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 output scan_out;

 wire clk_leaf;
 wire gated_clk;
 wire data_low;
 wire s0_q;

 // clock tree
 sg13g2_buf_2 u_clk_buf (.A(clk),
    .X(clk_leaf));
 sg13g2_slgcp_1 u_clock_gate (.GCLK(gated_clk),
    .GATE(data_low),
    .CLK(clk),
    .SCE(scan_en));

 sg13g2_tielo u_tie_data (.L_LO(data_low));

 sg13g2_sdfrbpq_1 s0 (.Q(s0_q),
    .CLK(clk_leaf),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 s1 (.Q(scan_out),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .SCD(s0_q),
    .D(data_low),
    .SCE(scan_en));
endmodule
