// Radix-2 butterfly in five register stages: operand select and pre-add,
// products, product sums with rounding, post-add, then scaling and saturation.
// The forward transform (DIF) multiplies A - B by the twiddle and passes A + B,
// the inverse (DIT) multiplies B and forms A + t and A - t. Every sum keeps its
// full width until the saturation at the end, so no wrap can occur earlier.
module fft_butterfly #(
  parameter FFT_W = 13
) (
  input                     clk,
  input                     rst_n,
  input                     inverse,
  // stage 1: bank words and their banks
  input  [8*FFT_W-1:0]      bank_words,
  input  [1:0]              low_bank,
  input  [1:0]              high_bank,
  // stage 2: twiddle
  input  signed [16:0]      twiddle_re,
  input  signed [16:0]      twiddle_im,
  // stage 5: scaling
  input                     scale,
  output reg [2*FFT_W-1:0]  low_result,
  output reg [2*FFT_W-1:0]  high_result,
  output                    saturated
);

  localparam X_W = FFT_W + 1;
  localparam P_W = FFT_W + 16;
  localparam S_W = FFT_W + 17;
  localparam T_W = FFT_W + 3;
  localparam U_W = FFT_W + 4;

  // operand select
  wire [2*FFT_W-1:0] a_word = bank_words[low_bank * 2 * FFT_W +: 2 * FFT_W];
  wire [2*FFT_W-1:0] b_word = bank_words[high_bank * 2 * FFT_W +: 2 * FFT_W];
  wire signed [FFT_W-1:0] a_re = a_word[2*FFT_W-1:FFT_W];
  wire signed [FFT_W-1:0] a_im = a_word[FFT_W-1:0];
  wire signed [FFT_W-1:0] b_re = b_word[2*FFT_W-1:FFT_W];
  wire signed [FFT_W-1:0] b_im = b_word[FFT_W-1:0];

  // pre-add
  wire signed [X_W-1:0] a_re_wide = {a_re[FFT_W-1], a_re};
  wire signed [X_W-1:0] a_im_wide = {a_im[FFT_W-1], a_im};
  wire signed [X_W-1:0] b_re_wide = {b_re[FFT_W-1], b_re};
  wire signed [X_W-1:0] b_im_wide = {b_im[FFT_W-1], b_im};

  reg signed [X_W-1:0] x_re;
  reg signed [X_W-1:0] x_im;
  reg signed [X_W-1:0] y1_re;
  reg signed [X_W-1:0] y1_im;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_re <= {X_W{1'b0}};
      x_im <= {X_W{1'b0}};
      y1_re <= {X_W{1'b0}};
      y1_im <= {X_W{1'b0}};
    end else begin
      x_re <= inverse ? b_re_wide : a_re_wide - b_re_wide;
      x_im <= inverse ? b_im_wide : a_im_wide - b_im_wide;
      y1_re <= inverse ? a_re_wide : a_re_wide + b_re_wide;
      y1_im <= inverse ? a_im_wide : a_im_wide + b_im_wide;
    end
  end

  // products
  reg signed [P_W-1:0] prod_rr;
  reg signed [P_W-1:0] prod_ii;
  reg signed [P_W-1:0] prod_ri;
  reg signed [P_W-1:0] prod_ir;
  reg signed [X_W-1:0] y2_re;
  reg signed [X_W-1:0] y2_im;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_rr <= {P_W{1'b0}};
      prod_ii <= {P_W{1'b0}};
      prod_ri <= {P_W{1'b0}};
      prod_ir <= {P_W{1'b0}};
      y2_re <= {X_W{1'b0}};
      y2_im <= {X_W{1'b0}};
    end else begin
      prod_rr <= x_re * twiddle_re;
      prod_ii <= x_im * twiddle_im;
      prod_ri <= x_re * twiddle_im;
      prod_ir <= x_im * twiddle_re;
      y2_re <= y1_re;
      y2_im <= y1_im;
    end
  end

  // product sums, round at bit 13
  wire signed [S_W-1:0] rr_wide = {prod_rr[P_W-1], prod_rr};
  wire signed [S_W-1:0] ii_wide = {prod_ii[P_W-1], prod_ii};
  wire signed [S_W-1:0] ri_wide = {prod_ri[P_W-1], prod_ri};
  wire signed [S_W-1:0] ir_wide = {prod_ir[P_W-1], prod_ir};
  wire signed [S_W-1:0] half = 8192;
  wire signed [S_W-1:0] sum_re = rr_wide - ii_wide + half;
  wire signed [S_W-1:0] sum_im = ri_wide + ir_wide + half;

  reg signed [T_W-1:0] t_re;
  reg signed [T_W-1:0] t_im;
  reg signed [X_W-1:0] y3_re;
  reg signed [X_W-1:0] y3_im;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_re <= {T_W{1'b0}};
      t_im <= {T_W{1'b0}};
      y3_re <= {X_W{1'b0}};
      y3_im <= {X_W{1'b0}};
    end else begin
      t_re <= sum_re[S_W-1:14];
      t_im <= sum_im[S_W-1:14];
      y3_re <= y2_re;
      y3_im <= y2_im;
    end
  end

  // post-add
  wire signed [U_W-1:0] y_re_wide = {{(U_W-X_W){y3_re[X_W-1]}}, y3_re};
  wire signed [U_W-1:0] y_im_wide = {{(U_W-X_W){y3_im[X_W-1]}}, y3_im};
  wire signed [U_W-1:0] t_re_wide = {t_re[T_W-1], t_re};
  wire signed [U_W-1:0] t_im_wide = {t_im[T_W-1], t_im};

  reg signed [U_W-1:0] u_re;
  reg signed [U_W-1:0] u_im;
  reg signed [U_W-1:0] v_re;
  reg signed [U_W-1:0] v_im;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_re <= {U_W{1'b0}};
      u_im <= {U_W{1'b0}};
      v_re <= {U_W{1'b0}};
      v_im <= {U_W{1'b0}};
    end else begin
      u_re <= inverse ? y_re_wide + t_re_wide : y_re_wide;
      u_im <= inverse ? y_im_wide + t_im_wide : y_im_wide;
      v_re <= inverse ? y_re_wide - t_re_wide : t_re_wide;
      v_im <= inverse ? y_im_wide - t_im_wide : t_im_wide;
    end
  end

  // scale and saturate
  wire [FFT_W-1:0] low_re;
  wire [FFT_W-1:0] low_im;
  wire [FFT_W-1:0] high_re;
  wire [FFT_W-1:0] high_im;
  wire [3:0] clamped;

  fft_scale_saturate #(.FFT_W(FFT_W), .IN_W(U_W)) u_low_re (
    .value(u_re),
    .scale(scale),
    .result(low_re),
    .saturated(clamped[0])
  );

  fft_scale_saturate #(.FFT_W(FFT_W), .IN_W(U_W)) u_low_im (
    .value(u_im),
    .scale(scale),
    .result(low_im),
    .saturated(clamped[1])
  );

  fft_scale_saturate #(.FFT_W(FFT_W), .IN_W(U_W)) u_high_re (
    .value(v_re),
    .scale(scale),
    .result(high_re),
    .saturated(clamped[2])
  );

  fft_scale_saturate #(.FFT_W(FFT_W), .IN_W(U_W)) u_high_im (
    .value(v_im),
    .scale(scale),
    .result(high_im),
    .saturated(clamped[3])
  );

  assign saturated = |clamped;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_result <= {2*FFT_W{1'b0}};
      high_result <= {2*FFT_W{1'b0}};
    end else begin
      low_result <= {low_re, low_im};
      high_result <= {high_re, high_im};
    end
  end

endmodule
