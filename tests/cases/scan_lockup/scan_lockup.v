// Registers of clk and of fe_clk, which test mode clocks from clk through a
// clock mux, on four chains with a lockup latch wherever a chain passes from
// one clock to the other. Chain 0 goes from clk to fe_clk, chain 1 from fe_clk
// to clk and back, chain 2 from a partition's segment to fe_clk, and chain 3
// stays on clk. Chain 1's first latch takes its gate from the root of the
// fe_clk tree and the flop before it its clock from a leaf, as after the tree
// is built.
module scan_lockup (clk,
    fe_clk,
    rst_n,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input fe_clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clk_leaf_0;
 wire clk_leaf_1;
 wire fe_clk_root;
 wire fe_clk_leaf_0;
 wire fe_clk_leaf_1;
 wire data_low;
 wire lockup_reset_n;
 wire a0_q;
 wire a1_q;
 wire a2_q;
 wire a3_q;
 wire a4_q;
 wire a5_q;
 wire a6_q;
 wire a7_q;
 wire b0_q;
 wire b1_q;
 wire b2_q;
 wire b4_q;
 wire segment_scan_out;
 wire lockup_0_0_q;
 wire lockup_1_0_q;
 wire lockup_1_1_q;
 wire lockup_2_0_q;

 // clock trees
 sg13g2_buf_2 u_clk_buf_0 (.A(clk),
    .X(clk_leaf_0));
 sg13g2_buf_2 u_clk_buf_1 (.A(clk),
    .X(clk_leaf_1));
 sg13g2_mux2_2 u_fe_clock_mux (.A0(fe_clk),
    .A1(clk),
    .S(test_mode),
    .X(fe_clk_root));
 sg13g2_buf_2 u_fe_clk_buf_0 (.A(fe_clk_root),
    .X(fe_clk_leaf_0));
 sg13g2_buf_2 u_fe_clk_buf_1 (.A(fe_clk_root),
    .X(fe_clk_leaf_1));

 // ties
 sg13g2_tielo u_tie_data (.L_LO(data_low));
 sg13g2_tiehi u_tie_lockup (.L_HI(lockup_reset_n));

 // chain 0
 sg13g2_sdfrbpq_1 a0 (.Q(a0_q),
    .CLK(clk_leaf_0),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 a1 (.Q(a1_q),
    .CLK(clk_leaf_0),
    .RESET_B(rst_n),
    .SCD(a0_q),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_dllrq_1 scan_lockup_0_0 (.Q(lockup_0_0_q),
    .D(a1_q),
    .GATE_N(clk_leaf_0),
    .RESET_B(lockup_reset_n));
 sg13g2_sdfrbp_1 b0 (.Q(b0_q),
    .Q_N(),
    .CLK(fe_clk_leaf_0),
    .RESET_B(rst_n),
    .SCD(lockup_0_0_q),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 b1 (.Q(b1_q),
    .CLK(fe_clk_leaf_0),
    .RESET_B(rst_n),
    .SCD(b0_q),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_buf_1 u_scan_out_buf_0 (.A(b1_q),
    .X(scan_out[0]));

 // chain 1
 sg13g2_sdfrbpq_1 b2 (.Q(b2_q),
    .CLK(fe_clk_leaf_1),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_dllrq_1 scan_lockup_1_0 (.Q(lockup_1_0_q),
    .D(b2_q),
    .GATE_N(fe_clk_root),
    .RESET_B(lockup_reset_n));
 sg13g2_sdfrbpq_1 a2 (.Q(a2_q),
    .CLK(clk_leaf_1),
    .RESET_B(rst_n),
    .SCD(lockup_1_0_q),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 a3 (.Q(a3_q),
    .CLK(clk_leaf_1),
    .RESET_B(rst_n),
    .SCD(a2_q),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_dllrq_1 scan_lockup_1_1 (.Q(lockup_1_1_q),
    .D(a3_q),
    .GATE_N(clk_leaf_1),
    .RESET_B(lockup_reset_n));
 sg13g2_sdfrbpq_1 b3 (.Q(scan_out[1]),
    .CLK(fe_clk_leaf_1),
    .RESET_B(rst_n),
    .SCD(lockup_1_1_q),
    .D(data_low),
    .SCE(scan_en));

 // chain 2
 scan_lockup_segment u_segment (.clk(clk_leaf_1),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(segment_scan_out));
 sg13g2_dllrq_1 scan_lockup_2_0 (.Q(lockup_2_0_q),
    .D(segment_scan_out),
    .GATE_N(clk_leaf_1),
    .RESET_B(lockup_reset_n));
 sg13g2_sdfrbpq_1 b4 (.Q(b4_q),
    .CLK(fe_clk_leaf_1),
    .RESET_B(rst_n),
    .SCD(lockup_2_0_q),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 b5 (.Q(scan_out[2]),
    .CLK(fe_clk_leaf_1),
    .RESET_B(rst_n),
    .SCD(b4_q),
    .D(data_low),
    .SCE(scan_en));

 // chain 3
 sg13g2_sdfrbpq_1 a4 (.Q(a4_q),
    .CLK(clk_leaf_0),
    .RESET_B(rst_n),
    .SCD(scan_in[3]),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 a5 (.Q(a5_q),
    .CLK(clk_leaf_0),
    .RESET_B(rst_n),
    .SCD(a4_q),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 a6 (.Q(a6_q),
    .CLK(clk_leaf_1),
    .RESET_B(rst_n),
    .SCD(a5_q),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 a7 (.Q(a7_q),
    .CLK(clk_leaf_1),
    .RESET_B(rst_n),
    .SCD(a6_q),
    .D(data_low),
    .SCE(scan_en));
 sg13g2_buf_1 u_scan_out_buf_3 (.A(a7_q),
    .X(scan_out[3]));
endmodule
