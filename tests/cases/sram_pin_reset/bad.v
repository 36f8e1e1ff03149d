// Deliberately bad netlist: the chip reset clears an SRAM enable register
// asynchronously, which the SRAM pin reset check must reject.
module bad (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output [31:0] q;
  wire men;
  wire one;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 men_reg (.Q(men), .CLK(clk), .D(d), .RESET_B(rst_n));
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (.A_CLK(clk), .A_MEN(men), .A_WEN(1'b0), .A_REN(one), .A_ADDR(9'd0), .A_DOUT(q));
endmodule
