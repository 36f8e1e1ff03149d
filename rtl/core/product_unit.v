// Multiplies each FFT bin by the conjugate code spectrum and keeps the coherent
// sum in COH0 (even words 2j) and COH1 (odd words 2j+1). Lane 0 always carries
// the even word and lane 1 the odd word, so each lane owns one COH and one CODE
// memory. Every mode runs through the same pipeline: FFT read (or the fo_
// stream), CODE read, COH read, complex product, COH sum, then a COH write or a
// load back into the FFT banks through ld_.
module product_unit #(
  parameter FFT_W = 13
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input                    clear,
  input      [1:0]         mode,
  input                    start,
  output                   busy,
  output reg               done,
  input                    stream_en,
  input                    fo_valid,
  input      [9:0]         fo_index,
  input      [2*FFT_W-1:0] fo_data0,
  input      [2*FFT_W-1:0] fo_data1,
  output reg [1:0]         rd_en,
  output     [10:0]        rd_addr0,
  output     [10:0]        rd_addr1,
  input      [1:0]         rd_valid,
  input      [2*FFT_W-1:0] rd_data0,
  input      [2*FFT_W-1:0] rd_data1,
  output reg [1:0]         ld_en,
  output     [10:0]        ld_addr0,
  output     [10:0]        ld_addr1,
  output reg [2*FFT_W-1:0] ld_data0,
  output reg [2*FFT_W-1:0] ld_data1,
  output                   code_rd_en,
  output     [9:0]         code_rd_addr,
  input      [15:0]        code_rd_data0,
  input      [15:0]        code_rd_data1,
  output reg               coh_sat
);

  localparam [1:0] MODE_FIRST  = 2'd0;
  localparam [1:0] MODE_MIDDLE = 2'd1;
  localparam [1:0] MODE_LAST   = 2'd2;
  localparam [1:0] MODE_SINGLE = 2'd3;

  localparam WORD_W = 2 * FFT_W;
  localparam PROD_W = FFT_W + 9;
  localparam SHIFT  = FFT_W - 8;
  localparam CUT    = 16 - FFT_W;

  localparam signed [PROD_W-1:0] PROD_ROUND = 1 << (SHIFT - 1);
  localparam [16:0]              CUT_ROUND  = (CUT == 0) ? 17'd0 : (17'd1 << (CUT - 1));

  // 17-bit sum to a 16-bit COH component
  function [15:0] clamp16;
    input [16:0] sum;
    begin
      if (sum[16] == sum[15])
        clamp16 = sum[15:0];
      else
        clamp16 = {sum[16], {15{~sum[16]}}};
    end
  endfunction

  // COH component to FFT component, round half up and clamp
  function [FFT_W:0] narrow;
    input [15:0] value;
    reg   [16:0] rounded;
    reg   [FFT_W:0] cut;
    begin
      rounded = {value[15], value} + CUT_ROUND;
      cut = rounded[16:CUT];
      if (cut[FFT_W] == cut[FFT_W-1])
        narrow = {1'b0, cut[FFT_W-1:0]};
      else if (cut[FFT_W])
        narrow = {1'b1, 1'b1, {(FFT_W-1){1'b0}}};
      else
        narrow = {1'b1, 1'b0, {(FFT_W-1){1'b1}}};
    end
  endfunction

  // Pass control. The issue counter is stage 0: its value is on rd_ now.
  reg  [1:0]  op;
  reg         issuing;
  reg  [9:0]  issue_n;
  reg         issue_odd;

  wire        middle      = (op == MODE_MIDDLE);
  wire        issue_last  = issuing & (issue_n == 10'd1023) & (~middle | issue_odd);
  wire [9:0]  issue_j     = middle ? issue_n : {issue_n[3], issue_n[9:4], issue_n[2:0]};
  wire        stream_take = stream_en & fo_valid & (mode == MODE_FIRST);
  wire        stream_last = (issue_n == 10'd1023);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= MODE_FIRST;
      issuing <= 1'b0;
      issue_n <= 10'd0;
      issue_odd <= 1'b0;
      rd_en <= 2'b00;
    end else if (clear) begin
      op <= MODE_FIRST;
      issuing <= 1'b0;
      issue_n <= 10'd0;
      issue_odd <= 1'b0;
      rd_en <= 2'b00;
    end else if (start) begin
      op <= mode;
      issuing <= 1'b1;
      issue_n <= 10'd0;
      issue_odd <= 1'b0;
      rd_en <= (mode == MODE_MIDDLE) ? 2'b01 : 2'b11;
    end else if (issuing) begin
      if (middle)
        issue_odd <= ~issue_odd;
      if (~middle | issue_odd)
        issue_n <= issue_n + 10'd1;
      if (issue_last) begin
        issuing <= 1'b0;
        rd_en <= 2'b00;
      end else if (middle) begin
        rd_en <= issue_odd ? 2'b01 : 2'b10;
      end
    end else if (stream_take) begin
      op <= MODE_FIRST;
      issue_n <= issue_n + 10'd1;
    end
  end

  assign rd_addr0 = {issue_j, 1'b0};
  assign rd_addr1 = {issue_j, 1'b1};

  // Control pipeline, stages 1 to 9 after the FFT read
  reg  [1:0]  s1_v;
  reg  [9:0]  s1_j;
  reg         s1_last;
  reg  [1:0]  s2_v;
  reg  [9:0]  s2_j;
  reg         s2_last;
  reg  [1:0]  s3_v;
  reg  [9:0]  s3_j;
  reg         s3_last;
  reg  [1:0]  s4_v;
  reg  [9:0]  s4_j;
  reg         s4_last;
  reg  [1:0]  s5_v;
  reg  [9:0]  s5_j;
  reg         s5_last;
  reg  [1:0]  s6_v;
  reg  [9:0]  s6_j;
  reg         s6_last;
  reg  [1:0]  s7_v;
  reg  [9:0]  s7_j;
  reg         s7_last;
  reg         s8_last;
  reg         s9_last;
  reg  [9:0]  ld_j;

  // a stream word enters as stage 1
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_v <= 2'b00;
      s1_last <= 1'b0;
      s2_v <= 2'b00;
      s2_last <= 1'b0;
      s3_v <= 2'b00;
      s3_last <= 1'b0;
      s4_v <= 2'b00;
      s4_last <= 1'b0;
      s5_v <= 2'b00;
      s5_last <= 1'b0;
      s6_v <= 2'b00;
      s6_last <= 1'b0;
      s7_v <= 2'b00;
      s7_last <= 1'b0;
      s8_last <= 1'b0;
      s9_last <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      s1_v <= 2'b00;
      s1_last <= 1'b0;
      s2_v <= 2'b00;
      s2_last <= 1'b0;
      s3_v <= 2'b00;
      s3_last <= 1'b0;
      s4_v <= 2'b00;
      s4_last <= 1'b0;
      s5_v <= 2'b00;
      s5_last <= 1'b0;
      s6_v <= 2'b00;
      s6_last <= 1'b0;
      s7_v <= 2'b00;
      s7_last <= 1'b0;
      s8_last <= 1'b0;
      s9_last <= 1'b0;
      done <= 1'b0;
    end else begin
      s1_v <= rd_en;
      s1_last <= issue_last;
      s2_v <= stream_take ? 2'b11 : s1_v;
      s2_last <= stream_take ? stream_last : s1_last;
      s3_v <= s2_v;
      s3_last <= s2_last;
      s4_v <= s3_v;
      s4_last <= s3_last;
      s5_v <= s4_v;
      s5_last <= s4_last;
      s6_v <= s5_v;
      s6_last <= s5_last;
      s7_v <= s6_v;
      s7_last <= s6_last;
      s8_last <= s7_last;
      s9_last <= s8_last;
      done <= s9_last;
    end
  end

  // Index pipeline, clocked while a pass runs. After an abort it runs on
  // until every index has drained to zero, as an ungated pipeline would.
  wire index_held = |{s1_j, s2_j, s3_j, s4_j, s5_j, s6_j, s7_j, ld_j};
  wire index_load = ~rst_n | busy | stream_take | index_held;
  wire index_clk;

  clock_gate u_gate_index (.clk(clk), .enable(index_load), .test_enable(scan_en), .gated_clk(index_clk));

  always @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_j <= 10'd0;
      s2_j <= 10'd0;
      s3_j <= 10'd0;
      s4_j <= 10'd0;
      s5_j <= 10'd0;
      s6_j <= 10'd0;
      s7_j <= 10'd0;
      ld_j <= 10'd0;
    end else begin
      s1_j <= issue_j;
      s2_j <= stream_take ? fo_index : s1_j;
      s3_j <= s2_j;
      s4_j <= s3_j;
      s5_j <= s4_j;
      s6_j <= s5_j;
      s7_j <= s6_j;
      ld_j <= s7_j;
    end
  end

  assign busy = issuing | (issue_n != 10'd0) | (|s1_v) | (|s2_v) | (|s3_v) | (|s4_v) |
                (|s5_v) | (|s6_v) | (|s7_v) | s8_last | s9_last;

  // CODE read, one pair per slot; a stream word reads at once
  assign code_rd_en = stream_take | (|s1_v);
  assign code_rd_addr = stream_take ? fo_index : s1_j;

  // Stream delay to meet the CODE data
  reg  [WORD_W-1:0] fo0_d2;
  reg  [WORD_W-1:0] fo1_d2;
  reg  [WORD_W-1:0] fo0_d3;
  reg  [WORD_W-1:0] fo1_d3;
  reg  [WORD_W-1:0] fo0_d4;
  reg  [WORD_W-1:0] fo1_d4;

  // The data banks below hold while their stage is empty, instead of following
  // their inputs, since nothing reads them then.
  wire delay_load = ~rst_n | stream_take | ((op == MODE_FIRST) & ((|s2_v) | (|s3_v)));
  wire delay_clk;

  clock_gate u_gate_delay (.clk(clk), .enable(delay_load), .test_enable(scan_en), .gated_clk(delay_clk));

  always @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      fo0_d2 <= {WORD_W{1'b0}};
      fo1_d2 <= {WORD_W{1'b0}};
      fo0_d3 <= {WORD_W{1'b0}};
      fo1_d3 <= {WORD_W{1'b0}};
      fo0_d4 <= {WORD_W{1'b0}};
      fo1_d4 <= {WORD_W{1'b0}};
    end else begin
      fo0_d2 <= fo_data0;
      fo1_d2 <= fo_data1;
      fo0_d3 <= fo0_d2;
      fo1_d3 <= fo1_d2;
      fo0_d4 <= fo0_d3;
      fo1_d4 <= fo1_d3;
    end
  end

  // Stage 5 operands
  reg  [WORD_W-1:0] x0_s5;
  reg  [WORD_W-1:0] x1_s5;
  reg  [15:0]       c0_s5;
  reg  [15:0]       c1_s5;

  wire operand_load = ~rst_n | (|s4_v);
  wire operand_clk;

  clock_gate u_gate_operand (.clk(clk), .enable(operand_load), .test_enable(scan_en), .gated_clk(operand_clk));

  always @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      x0_s5 <= {WORD_W{1'b0}};
      x1_s5 <= {WORD_W{1'b0}};
      c0_s5 <= 16'd0;
      c1_s5 <= 16'd0;
    end else begin
      x0_s5 <= (op == MODE_FIRST) ? fo0_d4 : rd_data0;
      x1_s5 <= (op == MODE_FIRST) ? fo1_d4 : rd_data1;
      c0_s5 <= code_rd_data0;
      c1_s5 <= code_rd_data1;
    end
  end

  // Complex products
  wire signed [FFT_W-1:0] x0_re = x0_s5[WORD_W-1:FFT_W];
  wire signed [FFT_W-1:0] x0_im = x0_s5[FFT_W-1:0];
  wire signed [FFT_W-1:0] x1_re = x1_s5[WORD_W-1:FFT_W];
  wire signed [FFT_W-1:0] x1_im = x1_s5[FFT_W-1:0];
  wire signed [7:0]       c0_re = c0_s5[15:8];
  wire signed [7:0]       c0_im = c0_s5[7:0];
  wire signed [7:0]       c1_re = c1_s5[15:8];
  wire signed [7:0]       c1_im = c1_s5[7:0];

  wire signed [PROD_W-1:0] prod0_re = x0_re * c0_re - x0_im * c0_im + PROD_ROUND;
  wire signed [PROD_W-1:0] prod0_im = x0_re * c0_im + x0_im * c0_re + PROD_ROUND;
  wire signed [PROD_W-1:0] prod1_re = x1_re * c1_re - x1_im * c1_im + PROD_ROUND;
  wire signed [PROD_W-1:0] prod1_im = x1_re * c1_im + x1_im * c1_re + PROD_ROUND;

  wire [16:0] cut0_re = prod0_re[PROD_W-1:SHIFT];
  wire [16:0] cut0_im = prod0_im[PROD_W-1:SHIFT];
  wire [16:0] cut1_re = prod1_re[PROD_W-1:SHIFT];
  wire [16:0] cut1_im = prod1_im[PROD_W-1:SHIFT];

  reg  [15:0] p0_re_s6;
  reg  [15:0] p0_im_s6;
  reg  [15:0] p1_re_s6;
  reg  [15:0] p1_im_s6;
  reg  [1:0]  p_sat_s6;

  wire product_load = ~rst_n | (|s5_v);
  wire product_clk;

  clock_gate u_gate_product (.clk(clk), .enable(product_load), .test_enable(scan_en), .gated_clk(product_clk));

  always @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_re_s6 <= 16'd0;
      p0_im_s6 <= 16'd0;
      p1_re_s6 <= 16'd0;
      p1_im_s6 <= 16'd0;
      p_sat_s6 <= 2'b00;
    end else begin
      p0_re_s6 <= clamp16(cut0_re);
      p0_im_s6 <= clamp16(cut0_im);
      p1_re_s6 <= clamp16(cut1_re);
      p1_im_s6 <= clamp16(cut1_im);
      p_sat_s6[0] <= (cut0_re[16] ^ cut0_re[15]) | (cut0_im[16] ^ cut0_im[15]);
      p_sat_s6[1] <= (cut1_re[16] ^ cut1_re[15]) | (cut1_im[16] ^ cut1_im[15]);
    end
  end

  // COH memories
  reg         coh0_men;
  reg         coh0_wen;
  reg         coh0_ren;
  reg  [9:0]  coh0_addr;
  reg  [31:0] coh0_din;
  reg         coh1_men;
  reg         coh1_wen;
  reg         coh1_ren;
  reg  [9:0]  coh1_addr;
  reg  [31:0] coh1_din;
  wire [31:0] coh0_dout;
  wire [31:0] coh1_dout;
  reg  [31:0] coh0_q;
  reg  [31:0] coh1_q;

  sram_1024x32 u_coh0 (
    .clk  (clk),
    .men  (coh0_men),
    .wen  (coh0_wen),
    .ren  (coh0_ren),
    .addr (coh0_addr),
    .din  (coh0_din),
    .dout (coh0_dout)
  );

  sram_1024x32 u_coh1 (
    .clk  (clk),
    .men  (coh1_men),
    .wen  (coh1_wen),
    .ren  (coh1_ren),
    .addr (coh1_addr),
    .din  (coh1_din),
    .dout (coh1_dout)
  );

  // COH read at stage 4, write at stage 7: an odd distance of 3, so in the
  // middle pass each cycle reads one memory and writes the other.
  wire coh_reads  = (op == MODE_MIDDLE) | (op == MODE_LAST);
  wire coh_writes = (op == MODE_MIDDLE) | (op == MODE_FIRST);
  wire coh0_rd    = s3_v[0] & coh_reads;
  wire coh1_rd    = s3_v[1] & coh_reads;
  wire coh0_wr    = s6_v[0] & coh_writes;
  wire coh1_wr    = s6_v[1] & coh_writes;

  // COH sums
  wire signed [15:0] coh0_re = coh_reads ? coh0_q[31:16] : 16'd0;
  wire signed [15:0] coh0_im = coh_reads ? coh0_q[15:0] : 16'd0;
  wire signed [15:0] coh1_re = coh_reads ? coh1_q[31:16] : 16'd0;
  wire signed [15:0] coh1_im = coh_reads ? coh1_q[15:0] : 16'd0;
  wire signed [15:0] p0_re   = p0_re_s6;
  wire signed [15:0] p0_im   = p0_im_s6;
  wire signed [15:0] p1_re   = p1_re_s6;
  wire signed [15:0] p1_im   = p1_im_s6;

  wire signed [16:0] sum0_re = {coh0_re[15], coh0_re} + {p0_re[15], p0_re};
  wire signed [16:0] sum0_im = {coh0_im[15], coh0_im} + {p0_im[15], p0_im};
  wire signed [16:0] sum1_re = {coh1_re[15], coh1_re} + {p1_re[15], p1_re};
  wire signed [16:0] sum1_im = {coh1_im[15], coh1_im} + {p1_im[15], p1_im};

  // SRAM pins: synchronous clear only
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      coh0_men <= 1'b0;
      coh0_wen <= 1'b0;
      coh0_ren <= 1'b0;
      coh1_men <= 1'b0;
      coh1_wen <= 1'b0;
      coh1_ren <= 1'b0;
    end else begin
      coh0_men <= coh0_rd | coh0_wr;
      coh0_wen <= coh0_wr;
      coh0_ren <= coh0_rd;
      coh1_men <= coh1_rd | coh1_wr;
      coh1_wen <= coh1_wr;
      coh1_ren <= coh1_rd;
    end
  end

  always @(posedge clk) begin
    coh0_addr <= coh0_rd ? s3_j : s6_j;
    coh1_addr <= coh1_rd ? s3_j : s6_j;
    coh0_din <= {clamp16(sum0_re), clamp16(sum0_im)};
    coh1_din <= {clamp16(sum1_re), clamp16(sum1_im)};
  end

  // COH read data, loaded in stage 5 of the middle and last passes
  wire coh_q_load = ~rst_n | (coh_reads & (|s5_v));
  wire coh_q_clk;

  clock_gate u_gate_coh_q (.clk(clk), .enable(coh_q_load), .test_enable(scan_en), .gated_clk(coh_q_clk));

  always @(posedge coh_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      coh0_q <= 32'd0;
      coh1_q <= 32'd0;
    end else begin
      coh0_q <= coh0_dout;
      coh1_q <= coh1_dout;
    end
  end

  // Saturation flag: product, COH sum, then the narrowing into the banks
  wire lane0_sat = p_sat_s6[0] | (sum0_re[16] ^ sum0_re[15]) | (sum0_im[16] ^ sum0_im[15]);
  wire lane1_sat = p_sat_s6[1] | (sum1_re[16] ^ sum1_re[15]) | (sum1_im[16] ^ sum1_im[15]);
  reg  sum_sat_s7;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_sat_s7 <= 1'b0;
    else if (clear)
      sum_sat_s7 <= 1'b0;
    else
      sum_sat_s7 <= (s6_v[0] & lane0_sat) | (s6_v[1] & lane1_sat);
  end

  // Load into the FFT banks, 8 cycles after the read of the same pair. The
  // din registers hold the clamped sum for this stage too.
  wire ld_mode = (op == MODE_LAST) | (op == MODE_SINGLE);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_en <= 2'b00;
    end else if (clear) begin
      ld_en <= 2'b00;
    end else begin
      ld_en <= ld_mode ? s7_v : 2'b00;
    end
  end

  wire [FFT_W:0] narrow0_re = narrow(coh0_din[31:16]);
  wire [FFT_W:0] narrow0_im = narrow(coh0_din[15:0]);
  wire [FFT_W:0] narrow1_re = narrow(coh1_din[31:16]);
  wire [FFT_W:0] narrow1_im = narrow(coh1_din[15:0]);
  wire           narrow0_sat = narrow0_re[FFT_W] | narrow0_im[FFT_W];
  wire           narrow1_sat = narrow1_re[FFT_W] | narrow1_im[FFT_W];

  wire ld_word_load = ~rst_n | (ld_mode & (|s7_v));
  wire ld_word_clk;

  clock_gate u_gate_ld_word (.clk(clk), .enable(ld_word_load), .test_enable(scan_en), .gated_clk(ld_word_clk));

  always @(posedge ld_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_data0 <= {WORD_W{1'b0}};
      ld_data1 <= {WORD_W{1'b0}};
    end else begin
      ld_data0 <= {narrow0_re[FFT_W-1:0], narrow0_im[FFT_W-1:0]};
      ld_data1 <= {narrow1_re[FFT_W-1:0], narrow1_im[FFT_W-1:0]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coh_sat <= 1'b0;
    else if (clear)
      coh_sat <= 1'b0;
    else
      coh_sat <= sum_sat_s7 | (ld_mode & ((s7_v[0] & narrow0_sat) | (s7_v[1] & narrow1_sat)));
  end

  assign ld_addr0 = {ld_j, 1'b0};
  assign ld_addr1 = {ld_j, 1'b1};

  // Assertions
  wire [1:0] rd_bank0 = {^rd_addr0, rd_addr0[10]};
  wire [1:0] rd_bank1 = {^rd_addr1, rd_addr1[10]};
  wire [1:0] ld_bank0 = {^ld_addr0, ld_addr0[10]};
  wire [1:0] ld_bank1 = {^ld_addr1, ld_addr1[10]};

  a_rd_lanes: assert property (@(posedge clk) disable iff (!rst_n)
    (rd_en == 2'b11) |-> (rd_bank0 != rd_bank1));
  a_ld_lanes: assert property (@(posedge clk) disable iff (!rst_n)
    (ld_en == 2'b11) |-> (ld_bank0 != ld_bank1));
  a_rd_ld_banks: assert property (@(posedge clk) disable iff (!rst_n)
    !(rd_en[0] & ld_en[0] & (rd_bank0 == ld_bank0)) && !(rd_en[0] & ld_en[1] & (rd_bank0 == ld_bank1)) &&
    !(rd_en[1] & ld_en[0] & (rd_bank1 == ld_bank0)) && !(rd_en[1] & ld_en[1] & (rd_bank1 == ld_bank1)));
  a_coh0_port: assert property (@(posedge clk) disable iff (!rst_n)
    !(coh0_rd & coh0_wr));
  a_coh1_port: assert property (@(posedge clk) disable iff (!rst_n)
    !(coh1_rd & coh1_wr));
  a_middle_split: assert property (@(posedge clk) disable iff (!rst_n)
    (middle & (coh0_rd | coh1_rd) & (coh0_wr | coh1_wr)) |-> ((coh0_rd & coh1_wr) | (coh1_rd & coh0_wr)));
  a_fft_latency: assert property (@(posedge clk) disable iff (!rst_n)
    (op != MODE_FIRST) |-> (rd_valid == s4_v));
  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> (!busy && mode != MODE_FIRST));
  a_stream_idle: assert property (@(posedge clk) disable iff (!rst_n)
    stream_take |-> !(issuing | (|s1_v) | (op != MODE_FIRST && busy)));

endmodule
