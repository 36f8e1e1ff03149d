module fft_scale_saturate #(
  parameter FFT_W = 13,
  parameter IN_W = 18
) (
  input  [IN_W-1:0]  value,
  input              scale,
  output [FFT_W-1:0] result,
  output             saturated
);

  // round half up, halve
  wire signed [IN_W:0]   value_wide = {value[IN_W-1], value};
  wire signed [IN_W:0]   rounded = value_wide + {{IN_W{1'b0}}, 1'b1};
  wire signed [IN_W-1:0] scaled = scale ? rounded[IN_W:1] : value;

  // clamp to FFT_W bits
  wire [IN_W-FFT_W:0] top = scaled[IN_W-1:FFT_W-1];
  wire in_range = (top == {(IN_W-FFT_W+1){1'b0}}) || (top == {(IN_W-FFT_W+1){1'b1}});
  wire [FFT_W-1:0] largest = {1'b0, {(FFT_W-1){1'b1}}};
  wire [FFT_W-1:0] smallest = {1'b1, {(FFT_W-1){1'b0}}};

  assign result = in_range ? scaled[FFT_W-1:0] : (scaled[IN_W-1] ? smallest : largest);
  assign saturated = !in_range;

endmodule
