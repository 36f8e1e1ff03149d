// Finds the six strongest points of the inverse transform and its mean power.
// Each cycle two points come in (lane 0 first, so lane 1 counts as the younger
// point on a tie). The insertion is split in two stages: the compare stage
// ranks the new pair against the list as it will be once the pair ahead of it
// has been inserted, and the shift stage then moves the entries. At the end the
// peak is entry 0 and the second peak is the first entry more than two points
// away from it, circularly.
module peak_search #(
  parameter FFT_W = 13
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input                    clear,
  input                    begin_bin,
  input                    search_en,
  input                    fo_valid,
  input      [9:0]         fo_index,
  input      [2*FFT_W-1:0] fo_data0,
  input      [2*FFT_W-1:0] fo_data1,
  output reg               done,
  output reg [10:0]        peak_index,
  output     [31:0]        peak_power,
  output reg [10:0]        second_index,
  output     [31:0]        second_power,
  output     [31:0]        noise
);

  localparam WORD_W = 2 * FFT_W;
  localparam POW_W  = 2 * FFT_W;
  localparam SUM_W  = POW_W + 11;
  localparam ENTRY_W = POW_W + 11;

  function [31:0] widen;
    input [POW_W-1:0] value;
    begin
      widen = 32'd0;
      widen[POW_W-1:0] = value;
    end
  endfunction

  // Input registers
  wire              take = search_en & fo_valid;
  reg  [9:0]        pair_count;
  reg               in_v;
  reg               in_last;
  reg  [9:0]        in_index;
  reg  [WORD_W-1:0] in_data0;
  reg  [WORD_W-1:0] in_data1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 10'd0;
      in_v <= 1'b0;
      in_last <= 1'b0;
    end else if (clear | begin_bin) begin
      pair_count <= 10'd0;
      in_v <= 1'b0;
      in_last <= 1'b0;
    end else begin
      if (take)
        pair_count <= pair_count + 10'd1;
      in_v <= take;
      in_last <= take & (pair_count == 10'd1023);
    end
  end

  // The pipeline banks hold while their stage is empty, instead of following
  // their inputs, since nothing reads them then.
  wire in_load = ~rst_n | take;
  wire in_clk;

  clock_gate u_gate_in (.clk(clk), .enable(in_load), .test_enable(scan_en), .gated_clk(in_clk));

  always @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_index <= 10'd0;
      in_data0 <= {WORD_W{1'b0}};
      in_data1 <= {WORD_W{1'b0}};
    end else begin
      in_index <= fo_index;
      in_data0 <= fo_data0;
      in_data1 <= fo_data1;
    end
  end

  // Power of both lanes
  wire signed [FFT_W-1:0] re0 = in_data0[WORD_W-1:FFT_W];
  wire signed [FFT_W-1:0] im0 = in_data0[FFT_W-1:0];
  wire signed [FFT_W-1:0] re1 = in_data1[WORD_W-1:FFT_W];
  wire signed [FFT_W-1:0] im1 = in_data1[FFT_W-1:0];
  wire signed [POW_W-1:0] power0 = re0 * re0 + im0 * im0;
  wire signed [POW_W-1:0] power1 = re1 * re1 + im1 * im1;

  reg               pw_v;
  reg               pw_last;
  reg  [9:0]        pw_index;
  reg  [POW_W-1:0]  pw_a;
  reg  [POW_W-1:0]  pw_b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_v <= 1'b0;
      pw_last <= 1'b0;
    end else if (clear | begin_bin) begin
      pw_v <= 1'b0;
      pw_last <= 1'b0;
    end else begin
      pw_v <= in_v;
      pw_last <= in_last;
    end
  end

  wire pw_load = ~rst_n | in_v;
  wire pw_clk;

  clock_gate u_gate_pw (.clk(clk), .enable(pw_load), .test_enable(scan_en), .gated_clk(pw_clk));

  always @(posedge pw_clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_index <= 10'd0;
      pw_a <= {POW_W{1'b0}};
      pw_b <= {POW_W{1'b0}};
    end else begin
      pw_index <= in_index;
      pw_a <= power0;
      pw_b <= power1;
    end
  end

  // Noise sum
  reg  [SUM_W-1:0]  noise_sum;

  wire noise_load = ~rst_n | clear | begin_bin | pw_v;
  wire noise_clk;

  clock_gate u_gate_noise (.clk(clk), .enable(noise_load), .test_enable(scan_en), .gated_clk(noise_clk));

  always @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n)
      noise_sum <= {SUM_W{1'b0}};
    else if (clear | begin_bin)
      noise_sum <= {SUM_W{1'b0}};
    else
      noise_sum <= noise_sum + {11'd0, pw_a} + {11'd0, pw_b};
  end

  // List entries {power, index}, entry 0 strongest
  reg  [5:0]        list_v;
  reg  [POW_W-1:0]  list_power [0:5];
  reg  [10:0]       list_index [0:5];

  // Pair in the shift stage, with its ranks against the list
  reg               sh_v;
  reg               sh_last;
  reg  [9:0]        sh_index;
  reg  [POW_W-1:0]  sh_a;
  reg  [POW_W-1:0]  sh_b;
  reg  [5:0]        sh_above_a;
  reg  [5:0]        sh_above_b;
  reg               sh_swap;

  // Shift-stage selects. The pair is ordered first/second by power, lane 0
  // first on a tie; above_x[k] means x goes ahead of entry k.
  wire [5:0] above_first  = sh_swap ? sh_above_b : sh_above_a;
  wire [5:0] above_second = sh_swap ? sh_above_a : sh_above_b;
  wire [6:0] first_ext    = {above_first, 1'b0} & {7{sh_v}};
  wire [7:0] second_ext   = {above_second, 2'b00} & {8{sh_v}};
  wire [5:0] sel_keep;
  wire [5:0] sel_first;
  wire [5:0] sel_up1;
  wire [5:0] sel_second;
  wire [5:0] sel_up2;
  wire [5:0] sel_a;
  wire [5:0] sel_b;

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_select
      assign sel_keep[k]   = ~first_ext[k+1];
      assign sel_first[k]  = first_ext[k+1] & ~first_ext[k];
      assign sel_up1[k]    = first_ext[k] & ~second_ext[k+1];
      assign sel_second[k] = second_ext[k+1] & ~second_ext[k];
      assign sel_up2[k]    = second_ext[k];
      assign sel_a[k]      = sh_swap ? sel_second[k] : sel_first[k];
      assign sel_b[k]      = sh_swap ? sel_first[k] : sel_second[k];
    end
  endgenerate

  // Compare stage: rank pw_a and pw_b against the list after the shift
  wire [5:0] a_over_list;
  wire [5:0] b_over_list;
  wire       a_over_sa = pw_a > sh_a;
  wire       a_over_sb = pw_a > sh_b;
  wire       b_over_sa = pw_b > sh_a;
  wire       b_over_sb = pw_b > sh_b;
  wire [5:0] next_above_a;
  wire [5:0] next_above_b;

  generate
    for (k = 0; k < 6; k = k + 1) begin : g_compare
      assign a_over_list[k] = ~list_v[k] | (pw_a > list_power[k]);
      assign b_over_list[k] = ~list_v[k] | (pw_b > list_power[k]);
    end
  endgenerate

  assign next_above_a[0] = (sel_keep[0] & a_over_list[0]) | (sel_a[0] & a_over_sa) | (sel_b[0] & a_over_sb);
  assign next_above_b[0] = (sel_keep[0] & b_over_list[0]) | (sel_a[0] & b_over_sa) | (sel_b[0] & b_over_sb);
  assign next_above_a[1] = (sel_keep[1] & a_over_list[1]) | (sel_up1[1] & a_over_list[0]) |
                           (sel_a[1] & a_over_sa) | (sel_b[1] & a_over_sb);
  assign next_above_b[1] = (sel_keep[1] & b_over_list[1]) | (sel_up1[1] & b_over_list[0]) |
                           (sel_a[1] & b_over_sa) | (sel_b[1] & b_over_sb);

  generate
    for (k = 2; k < 6; k = k + 1) begin : g_rank
      assign next_above_a[k] = (sel_keep[k] & a_over_list[k]) | (sel_up1[k] & a_over_list[k-1]) |
                               (sel_up2[k] & a_over_list[k-2]) | (sel_a[k] & a_over_sa) |
                               (sel_b[k] & a_over_sb);
      assign next_above_b[k] = (sel_keep[k] & b_over_list[k]) | (sel_up1[k] & b_over_list[k-1]) |
                               (sel_up2[k] & b_over_list[k-2]) | (sel_a[k] & b_over_sa) |
                               (sel_b[k] & b_over_sb);
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sh_v <= 1'b0;
      sh_last <= 1'b0;
    end else if (clear | begin_bin) begin
      sh_v <= 1'b0;
      sh_last <= 1'b0;
    end else begin
      sh_v <= pw_v;
      sh_last <= pw_last;
    end
  end

  wire sh_load = ~rst_n | pw_v;
  wire sh_clk;

  clock_gate u_gate_sh (.clk(clk), .enable(sh_load), .test_enable(scan_en), .gated_clk(sh_clk));

  always @(posedge sh_clk or negedge rst_n) begin
    if (!rst_n) begin
      sh_index <= 10'd0;
      sh_a <= {POW_W{1'b0}};
      sh_b <= {POW_W{1'b0}};
      sh_above_a <= 6'd0;
      sh_above_b <= 6'd0;
      sh_swap <= 1'b0;
    end else begin
      sh_index <= pw_index;
      sh_a <= pw_a;
      sh_b <= pw_b;
      sh_above_a <= next_above_a;
      sh_above_b <= next_above_b;
      sh_swap <= pw_b > pw_a;
    end
  end

  // Shift stage
  wire [ENTRY_W-1:0] entry_a = {sh_a, 1'b0, sh_index};
  wire [ENTRY_W-1:0] entry_b = {sh_b, 1'b1, sh_index};
  wire [ENTRY_W-1:0] entry_now [0:5];
  wire [ENTRY_W-1:0] entry_next [0:5];
  wire [5:0]         valid_next;

  generate
    for (k = 0; k < 6; k = k + 1) begin : g_entry
      assign entry_now[k] = {list_power[k], list_index[k]};
    end
  endgenerate

  assign entry_next[0] = ({ENTRY_W{sel_keep[0]}} & entry_now[0]) |
                         ({ENTRY_W{sel_a[0]}} & entry_a) |
                         ({ENTRY_W{sel_b[0]}} & entry_b);
  assign entry_next[1] = ({ENTRY_W{sel_keep[1]}} & entry_now[1]) |
                         ({ENTRY_W{sel_up1[1]}} & entry_now[0]) |
                         ({ENTRY_W{sel_a[1]}} & entry_a) |
                         ({ENTRY_W{sel_b[1]}} & entry_b);
  assign valid_next[0] = list_v[0] | ~sel_keep[0];
  assign valid_next[1] = (sel_keep[1] & list_v[1]) | (sel_up1[1] & list_v[0]) | sel_a[1] | sel_b[1];

  generate
    for (k = 2; k < 6; k = k + 1) begin : g_shift
      assign entry_next[k] = ({ENTRY_W{sel_keep[k]}} & entry_now[k]) |
                             ({ENTRY_W{sel_up1[k]}} & entry_now[k-1]) |
                             ({ENTRY_W{sel_up2[k]}} & entry_now[k-2]) |
                             ({ENTRY_W{sel_a[k]}} & entry_a) |
                             ({ENTRY_W{sel_b[k]}} & entry_b);
      assign valid_next[k] = (sel_keep[k] & list_v[k]) | (sel_up1[k] & list_v[k-1]) |
                             (sel_up2[k] & list_v[k-2]) | sel_a[k] | sel_b[k];
    end
  endgenerate

  integer e;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_v <= 6'd0;
    end else if (clear | begin_bin) begin
      list_v <= 6'd0;
    end else begin
      list_v <= valid_next;
    end
  end

  // An empty shift stage keeps every entry, so the list is clocked only
  // while it shifts.
  wire list_load = ~rst_n | sh_v;
  wire list_clk;

  clock_gate u_gate_list (.clk(clk), .enable(list_load), .test_enable(scan_en), .gated_clk(list_clk));

  always @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (e = 0; e < 6; e = e + 1) begin
        list_power[e] <= {POW_W{1'b0}};
        list_index[e] <= 11'd0;
      end
    end else begin
      for (e = 0; e < 6; e = e + 1) begin
        list_power[e] <= entry_next[e][ENTRY_W-1:11];
        list_index[e] <= entry_next[e][10:0];
      end
    end
  end

  // Second peak: first entry more than two points from the peak
  wire [10:0] gap1 = list_index[1] - list_index[0];
  wire [10:0] gap2 = list_index[2] - list_index[0];
  wire [10:0] gap3 = list_index[3] - list_index[0];
  wire [10:0] gap4 = list_index[4] - list_index[0];
  wire [10:0] gap5 = list_index[5] - list_index[0];
  wire        far1 = (gap1 > 11'd2) & (gap1 < 11'd2046);
  wire        far2 = (gap2 > 11'd2) & (gap2 < 11'd2046);
  wire        far3 = (gap3 > 11'd2) & (gap3 < 11'd2046);
  wire        far4 = (gap4 > 11'd2) & (gap4 < 11'd2046);
  wire        far5 = (gap5 > 11'd2) & (gap5 < 11'd2046);

  reg  [POW_W-1:0] second_pick;
  reg  [10:0]      second_pick_index;

  always @(*) begin
    if (far1) begin
      second_pick = list_power[1];
      second_pick_index = list_index[1];
    end else if (far2) begin
      second_pick = list_power[2];
      second_pick_index = list_index[2];
    end else if (far3) begin
      second_pick = list_power[3];
      second_pick_index = list_index[3];
    end else if (far4) begin
      second_pick = list_power[4];
      second_pick_index = list_index[4];
    end else begin
      second_pick = list_power[5];
      second_pick_index = list_index[5];
    end
  end

  // Results, loaded once the last pair has been shifted in
  reg              final_v;
  reg [POW_W-1:0]  peak_q;
  reg [POW_W-1:0]  second_q;
  reg [POW_W-1:0]  noise_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_v <= 1'b0;
      done <= 1'b0;
    end else if (clear | begin_bin) begin
      final_v <= 1'b0;
      done <= 1'b0;
    end else begin
      final_v <= sh_v & sh_last;
      done <= final_v;
    end
  end

  wire result_load = ~rst_n | final_v;
  wire result_clk;

  clock_gate u_gate_result (.clk(clk), .enable(result_load), .test_enable(scan_en), .gated_clk(result_clk));

  always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_index <= 11'd0;
      peak_q <= {POW_W{1'b0}};
      second_index <= 11'd0;
      second_q <= {POW_W{1'b0}};
      noise_q <= {POW_W{1'b0}};
    end else begin
      peak_index <= list_index[0];
      peak_q <= list_power[0];
      second_index <= second_pick_index;
      second_q <= second_pick;
      noise_q <= noise_sum[SUM_W-1:11];
    end
  end

  assign peak_power = widen(peak_q);
  assign second_power = widen(second_q);
  assign noise = widen(noise_q);

  // Assertions
  genvar m;
  generate
    for (m = 0; m < 5; m = m + 1) begin : g_check
      a_sorted: assert property (@(posedge clk) disable iff (!rst_n)
        list_v[m+1] |-> (list_v[m] && list_power[m] >= list_power[m+1]));
    end
    for (m = 0; m < 6; m = m + 1) begin : g_one_hot
      a_select: assert property (@(posedge clk) disable iff (!rst_n)
        ({3'b000, sel_keep[m]} + sel_up1[m] + sel_up2[m] + sel_a[m] + sel_b[m]) == 4'd1);
    end
  endgenerate

  a_rank_order: assert property (@(posedge clk) disable iff (!rst_n)
    sh_v |-> (((above_second & ~above_first) == 6'd0) &&
              (({sh_above_a[4:0], 1'b0} & ~sh_above_a) == 6'd0) &&
              (({sh_above_b[4:0], 1'b0} & ~sh_above_b) == 6'd0)));
  a_full_list: assert property (@(posedge clk) disable iff (!rst_n)
    final_v |-> (list_v == 6'b111111 && (far1 | far2 | far3 | far4 | far5)));
  a_enable: assert property (@(posedge clk) disable iff (!rst_n)
    !(take && begin_bin));

endmodule
