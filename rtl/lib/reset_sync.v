// Reset synchronizer: asserts at once, releases after two clock edges.
// In test mode the raw reset passes straight through, so scan controls every reset.
module reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // a mux cell, so that with test_mode low the raw reset reaches only the stages
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
