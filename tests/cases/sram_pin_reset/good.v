// The same enable register with its reset pin tied inactive through a buffer,
// as repair leaves it; the SRAM pin reset check must accept it.
module good (clk, d, q);
  input clk;
  input d;
  output [31:0] q;
  wire men;
  wire one;
  wire one_buffered;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_buf_2 tie_buffer (.A(one), .X(one_buffered));
  sg13g2_dfrbpq_1 men_reg (.Q(men), .CLK(clk), .D(d), .RESET_B(one_buffered));
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (.A_CLK(clk), .A_MEN(men), .A_WEN(1'b0), .A_REN(1'b1), .A_ADDR(9'd0), .A_DOUT(q));
endmodule
