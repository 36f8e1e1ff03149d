// Code unit: Gold code generator for the code transform and store of its spectrum.
// It loads the PRN's code, 2048 points of +A or -A, into the FFT two points per cycle.
// The FFT's last stage then streams the spectrum back; each bin pair is conjugated,
// scaled to 8+8 bits and written to CODE0/CODE1, which the product unit reads.
module code_unit #(
  parameter FFT_W = 13
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input                    clear,
  input                    start,
  input      [4:0]         prn,
  output reg               busy,
  output reg               done,
  output     [1:0]         ld_en,
  output     [10:0]        ld_addr0,
  output     [10:0]        ld_addr1,
  output     [2*FFT_W-1:0] ld_data0,
  output     [2*FFT_W-1:0] ld_data1,
  input                    store_en,
  input                    fo_valid,
  input      [9:0]         fo_index,
  input      [2*FFT_W-1:0] fo_data0,
  input      [2*FFT_W-1:0] fo_data1,
  output reg               store_done,
  output reg               code_sat,
  input                    code_rd_en,
  input      [9:0]         code_rd_addr,
  output reg [15:0]        code_rd_data0,
  output reg [15:0]        code_rd_data1
);

  localparam SHIFT = FFT_W - 8;

  // G2 phase selection per PRN
  reg [10:1] taps;

  always @(*) begin
    case (prn)
      5'd0: taps = 10'b0000100010;
      5'd1: taps = 10'b0001000100;
      5'd2: taps = 10'b0010001000;
      5'd3: taps = 10'b0100010000;
      5'd4: taps = 10'b0100000001;
      5'd5: taps = 10'b1000000010;
      5'd6: taps = 10'b0010000001;
      5'd7: taps = 10'b0100000010;
      5'd8: taps = 10'b1000000100;
      5'd9: taps = 10'b0000000110;
      5'd10: taps = 10'b0000001100;
      5'd11: taps = 10'b0000110000;
      5'd12: taps = 10'b0001100000;
      5'd13: taps = 10'b0011000000;
      5'd14: taps = 10'b0110000000;
      5'd15: taps = 10'b1100000000;
      5'd16: taps = 10'b0000001001;
      5'd17: taps = 10'b0000010010;
      5'd18: taps = 10'b0000100100;
      5'd19: taps = 10'b0001001000;
      5'd20: taps = 10'b0010010000;
      5'd21: taps = 10'b0100100000;
      5'd22: taps = 10'b0000000101;
      5'd23: taps = 10'b0000101000;
      5'd24: taps = 10'b0001010000;
      5'd25: taps = 10'b0010100000;
      5'd26: taps = 10'b0101000000;
      5'd27: taps = 10'b1010000000;
      5'd28: taps = 10'b0000100001;
      5'd29: taps = 10'b0001000010;
      5'd30: taps = 10'b0010000100;
      default: taps = 10'b0100001000;
    endcase
  end

  // G1 and G2 shift registers
  reg        gen;
  reg [9:0]  gen_count;
  reg [10:1] g1;
  reg [10:1] g2;

  wire        go = start & ~busy;
  wire        g1_feedback = g1[3] ^ g1[10];
  wire        g2_feedback = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];
  wire [10:1] g1_shifted = {g1[9:1], g1_feedback};
  wire [10:1] g2_shifted = {g2[9:1], g2_feedback};
  wire        chip_now = g1[10] ^ (^(g2 & taps));
  wire        chip_next = g1_shifted[10] ^ (^(g2_shifted & taps));

  // Pair i holds points 2i and 2i+1, chips max(i-1, 0) and i (i-1 from i = 512 on).
  // The registers hold chip max(i-1, 0), so they stand still after pair 0.
  wire advance = gen_count != 10'd0;
  wire chip_a = chip_now;
  wire chip_b = (advance & ~gen_count[9]) ? chip_next : chip_now;

  wire gen_load = ~rst_n | clear | go | gen;
  wire gen_clk;

  clock_gate u_gate_gen (.clk(clk), .enable(gen_load), .test_enable(scan_en), .gated_clk(gen_clk));

  always @(posedge gen_clk or negedge rst_n) begin
    if (!rst_n) begin
      gen <= 1'b0;
      gen_count <= 10'd0;
      g1 <= 10'h3ff;
      g2 <= 10'h3ff;
    end else if (clear) begin
      gen <= 1'b0;
      gen_count <= 10'd0;
    end else if (go) begin
      gen <= 1'b1;
      gen_count <= 10'd0;
      g1 <= 10'h3ff;
      g2 <= 10'h3ff;
    end else begin
      gen <= gen_count != 10'd1023;
      gen_count <= gen_count + 10'd1;
      if (advance) begin
        g1 <= g1_shifted;
        g2 <= g2_shifted;
      end
    end
  end

  // load port registers; the pair index steps after each loaded pair
  reg       ld_valid;
  reg [9:0] ld_pair;
  reg       ld_neg0;
  reg       ld_neg1;

  wire ld_last = ld_valid & (ld_pair == 10'd1023);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_pair <= 10'd0;
      ld_neg0 <= 1'b0;
      ld_neg1 <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      ld_valid <= 1'b0;
      ld_pair <= 10'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      ld_valid <= gen;
      ld_neg0 <= chip_a;
      ld_neg1 <= chip_b;
      if (go) begin
        ld_pair <= 10'd0;
      end else if (ld_valid) begin
        ld_pair <= ld_pair + 10'd1;
      end
      done <= ld_last;
      if (go) begin
        busy <= 1'b1;
      end else if (ld_last) begin
        busy <= 1'b0;
      end
    end
  end

  // chip 0 gives +A and chip 1 gives -A, A = 2^(FFT_W-6); imaginary part 0.
  // The bus is valid only with ld_en; the core gates it.
  assign ld_en = {ld_valid, ld_valid};
  assign ld_addr0 = {ld_pair, 1'b0};
  assign ld_addr1 = {ld_pair, 1'b1};
  assign ld_data0 = {{5{ld_neg0}}, 1'b1, {(FFT_W-6){1'b0}}, {FFT_W{1'b0}}};
  assign ld_data1 = {{5{ld_neg1}}, 1'b1, {(FFT_W-6){1'b0}}, {FFT_W{1'b0}}};

  // Conjugate and scale one bin to {re, im} of 8 bits each, with a saturation flag.
  // The imaginary part saturates twice: after the shift and after the negation.
  function [16:0] conj_scale;
    input [2*FFT_W-1:0] x;
    reg [FFT_W:0] re_sum;
    reg [FFT_W:0] im_sum;
    reg [8:0]     re_shifted;
    reg [8:0]     im_shifted;
    reg [7:0]     re8;
    reg [7:0]     im8;
    reg [7:0]     im_neg;
    reg           re_sat;
    reg           im_sat;
    reg           neg_sat;
    begin
      re_sum = {x[2*FFT_W-1], x[2*FFT_W-1:FFT_W]} + ({{FFT_W{1'b0}}, 1'b1} << (SHIFT - 1));
      im_sum = {x[FFT_W-1], x[FFT_W-1:0]} + ({{FFT_W{1'b0}}, 1'b1} << (SHIFT - 1));
      re_shifted = re_sum[FFT_W:SHIFT];
      im_shifted = im_sum[FFT_W:SHIFT];
      re_sat = re_shifted[8] ^ re_shifted[7];
      im_sat = im_shifted[8] ^ im_shifted[7];
      re8 = re_sat ? {re_shifted[8], {7{~re_shifted[8]}}} : re_shifted[7:0];
      im8 = im_sat ? {im_shifted[8], {7{~im_shifted[8]}}} : im_shifted[7:0];
      neg_sat = im8 == 8'h80;
      im_neg = neg_sat ? 8'h7f : (8'd0 - im8);
      conj_scale = {re_sat | im_sat | neg_sat, re8, im_neg};
    end
  endfunction

  wire        store = store_en & fo_valid;
  wire [16:0] code0 = conj_scale(fo_data0);
  wire [16:0] code1 = conj_scale(fo_data1);

  // SRAM pin registers, cleared synchronously
  reg        code_men;
  reg        code_wen;
  reg        code_ren;
  reg [9:0]  code_addr;
  reg [15:0] code_din0;
  reg [15:0] code_din1;

  wire pin_clear = ~rst_n | clear;

  always @(posedge clk) begin
    if (pin_clear) begin
      code_men <= 1'b0;
      code_wen <= 1'b0;
      code_ren <= 1'b0;
      code_addr <= 10'd0;
      code_din0 <= 16'd0;
      code_din1 <= 16'd0;
    end else begin
      code_men <= store | code_rd_en;
      code_wen <= store;
      code_ren <= ~store & code_rd_en;
      code_addr <= store ? fo_index : code_rd_addr;
      code_din0 <= store ? code0[15:0] : 16'd0;
      code_din1 <= store ? code1[15:0] : 16'd0;
    end
  end

  wire [15:0] code0_dout;
  wire [15:0] code1_dout;

  sram_1024x16 u_code0 (
    .clk  (clk),
    .men  (code_men),
    .wen  (code_wen),
    .ren  (code_ren),
    .addr (code_addr),
    .din  (code_din0),
    .dout (code0_dout)
  );

  sram_1024x16 u_code1 (
    .clk  (clk),
    .men  (code_men),
    .wen  (code_wen),
    .ren  (code_ren),
    .addr (code_addr),
    .din  (code_din1),
    .dout (code1_dout)
  );

  // The macro outputs change only at a read, so the read registers load only
  // in the cycle after one, and at every edge while the core is in reset.
  reg  code_read_done;
  wire read_load = ~rst_n | code_read_done;
  wire read_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      code_read_done <= 1'b0;
    else
      code_read_done <= code_ren;
  end

  clock_gate u_gate_read (.clk(clk), .enable(read_load), .test_enable(scan_en), .gated_clk(read_clk));

  // read registers at the macro outputs
  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_rd_data0 <= 16'd0;
      code_rd_data1 <= 16'd0;
    end else begin
      code_rd_data0 <= code0_dout;
      code_rd_data1 <= code1_dout;
    end
  end

  // store count, saturation and end of store
  reg [9:0] store_count;
  reg       store_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_count <= 10'd0;
      store_last <= 1'b0;
      store_done <= 1'b0;
      code_sat <= 1'b0;
    end else if (clear) begin
      store_count <= 10'd0;
      store_last <= 1'b0;
      store_done <= 1'b0;
      code_sat <= 1'b0;
    end else begin
      store_last <= store & (store_count == 10'd1023);
      store_done <= store_last;
      code_sat <= store & (code0[16] | code1[16]);
      if (go) begin
        store_count <= 10'd0;
      end else if (store) begin
        store_count <= store_count + 10'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(store && code_rd_en)) else $error("code_unit: read during a store");
      assert (!(start && busy)) else $error("code_unit: start while busy");
    end
  end

endmodule
