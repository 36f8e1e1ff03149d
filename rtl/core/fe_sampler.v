// Front-end sample register and packer in the fe_clk domain.
// Eight samples go into one word, the earliest in the low nibble. The full word is
// copied to a holding register and the toggle flips, so the core side can take the
// word at any time during the next eight fe_clk cycles.
module fe_sampler (
  input             fe_clk,
  input             fe_rst_n,
  input      [1:0]  fe_i,
  input      [1:0]  fe_q,
  output reg [31:0] word,
  output reg        word_toggle,
  output reg        fe_alive
);

  reg [3:0]  sample;
  reg [27:0] pack;
  reg [2:0]  count;

  // input register
  always @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      sample <= 4'd0;
      fe_alive <= 1'b0;
    end else begin
      sample <= {fe_i, fe_q};
      fe_alive <= 1'b1;
    end
  end

  // The sample register holds a real sample only once fe_alive is set.
  always @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      pack <= 28'd0;
      count <= 3'd0;
      word <= 32'd0;
      word_toggle <= 1'b0;
    end else if (fe_alive) begin
      pack <= {sample, pack[27:4]};
      count <= count + 3'd1;
      if (count == 3'd7) begin
        word <= {sample, pack};
        word_toggle <= ~word_toggle;
      end
    end
  end

endmodule
