// Resampler: turns one millisecond of capture samples into 2048 FFT points, two per cycle.
// The position NCO gives the samples of each point and, in the same cycle, the address
// of the next capture word; words arrive three cycles later into a two-word window.
// The carrier NCO (phase, frequency and rate) wipes every sample of a point with the
// point's phase, and the one or two wiped samples are summed into the point.
module resampler #(
  parameter FFT_W = 13
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input                    clear,
  input                    start,
  input                    first_ms,
  input      [24:0]        step,
  input      [13:0]        start_pos,
  input      [31:0]        freq0,
  input      [31:0]        rate,
  output reg               busy,
  output reg               done,
  output                   cap_rd_en,
  output     [10:0]        cap_rd_addr,
  input      [31:0]        cap_rd_data,
  output     [1:0]         ld_en,
  output     [10:0]        ld_addr0,
  output     [10:0]        ld_addr1,
  output     [2*FFT_W-1:0] ld_data0,
  output     [2*FFT_W-1:0] ld_data1
);

  // sequencing
  reg       fetch;
  reg       run;
  reg [9:0] run_count;

  wire go = start & ~busy;
  wire run_last = run_count == 10'd1023;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= 1'b0;
      run <= 1'b0;
    end else if (clear) begin
      fetch <= 1'b0;
      run <= 1'b0;
    end else begin
      fetch <= go;
      if (fetch) begin
        run <= 1'b1;
      end else if (run & run_last) begin
        run <= 1'b0;
      end
    end
  end

  // STEP and RATE are held for the run
  reg [24:0] step_q;
  reg [31:0] rate_q;
  wire       settings_load = ~rst_n | go;
  wire       settings_clk;

  clock_gate u_gate_settings (.clk(clk), .enable(settings_load), .test_enable(scan_en), .gated_clk(settings_clk));

  always @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= 25'd0;
      rate_q <= 32'd0;
    end else begin
      step_q <= step;
      rate_q <= rate;
    end
  end

  // Position NCO, two points per cycle. pos_end is the position after the pair, so the
  // pair's samples and the next capture address come straight from registers.
  reg  [13:0] sample0;
  reg  [37:0] pos_end;
  reg         pair_two_a;

  wire [13:0] sample2 = pos_end[37:24];
  wire [37:0] pos_end_next = pos_end + {12'd0, step_q, 1'b0};
  wire [24:0] frac_first = {1'b0, pos_end[23:0]} + {1'b0, step_q[23:0]};
  wire [13:0] start_end = start_pos + {12'd0, step[24:23]};
  wire [2:0]  count_ab = sample2[2:0] - sample0[2:0];
  wire [2:0]  count_b = count_ab - {2'd0, pair_two_a} - 3'd1;

  // capture word address
  // The word that holds the first sample is fetched ahead of the run. When that sample
  // starts the word, the first run cycle reads the word again, which is harmless.
  wire word_cross = (sample2[3] ^ sample0[3]) & (sample2[2:0] != 3'd0);
  wire boundary = sample0[2:0] == 3'd0;

  assign cap_rd_en = fetch | (run & (word_cross | boundary));
  assign cap_rd_addr = (run & word_cross) ? sample2[13:3] : sample0[13:3];

  // carrier NCO; the second point's frequency is folded into one four-input sum
  reg  [31:0] phase;
  reg  [47:0] freq;
  wire [16:0] freq_low = {1'b0, freq[15:0]} + {1'b0, rate_q[15:0]};
  wire [31:0] rate_high = {{16{rate_q[31]}}, rate_q[31:16]};
  wire [31:0] phase_next = phase + {freq[46:16], 1'b0} + rate_high + {31'd0, freq_low[16]};
  wire [47:0] freq_next = freq + {{15{rate_q[31]}}, rate_q, 1'b0};
  wire [31:0] phase_b = phase + freq[47:16];

  // both NCOs load at the start of a bin and step through the run
  wire bin_start = go & first_ms;
  wire nco_load = ~rst_n | bin_start | run;
  wire nco_clk;

  clock_gate u_gate_nco (.clk(clk), .enable(nco_load), .test_enable(scan_en), .gated_clk(nco_clk));

  always @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample0 <= 14'd0;
      pos_end <= 38'd0;
      pair_two_a <= 1'b0;
      phase <= 32'd0;
      freq <= 48'd0;
    end else if (bin_start) begin
      sample0 <= start_pos;
      pos_end <= {start_end, step[22:0], 1'b0};
      pair_two_a <= 1'b0;
      phase <= 32'd0;
      freq <= {freq0, 16'd0};
    end else begin
      sample0 <= sample2;
      pos_end <= pos_end_next;
      pair_two_a <= frac_first[24];
      phase <= phase_next;
      freq <= freq_next;
    end
  end

  // per-cycle point info: valid, two counts, window offset, two phases
  wire [12:0] info = {run, pair_two_a, count_b[1], ~word_cross, sample0[2:0], phase[31:29], phase_b[31:29]};

  reg [12:0] info1;
  reg [12:0] info2;
  reg [12:0] info3;
  reg [12:0] info4;
  reg [2:0]  read_pipe;

  // The pipeline clock runs from the fetch until the last point has left
  // info4, and in a clear. Outside that window the point fields and the load
  // port data hold their last values, which are not read while ld_en is low.
  wire pipe_load = ~rst_n | clear | fetch | run | info1[12] | info2[12] | info3[12] | info4[12];
  wire pipe_clk;

  clock_gate u_gate_pipe (.clk(clk), .enable(pipe_load), .test_enable(scan_en), .gated_clk(pipe_clk));

  always @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= 10'd0;
      info1 <= 13'd0;
      info2 <= 13'd0;
      info3 <= 13'd0;
      info4 <= 13'd0;
      read_pipe <= 3'd0;
    end else if (clear) begin
      run_count <= 10'd0;
      info1 <= 13'd0;
      info2 <= 13'd0;
      info3 <= 13'd0;
      info4 <= 13'd0;
      read_pipe <= 3'd0;
    end else begin
      if (run) begin
        run_count <= run_count + 10'd1;
      end
      info1 <= info;
      info2 <= info1;
      info3 <= info2;
      info4 <= info3;
      read_pipe <= {read_pipe[1:0], cap_rd_en};
    end
  end

  // two-word sample window
  reg [31:0] word_prev;
  reg [31:0] word_cur;
  wire       window_load = ~rst_n | read_pipe[2];
  wire       window_clk;

  clock_gate u_gate_window (.clk(clk), .enable(window_load), .test_enable(scan_en), .gated_clk(window_clk));

  always @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_prev <= 32'd0;
      word_cur <= 32'd0;
    end else begin
      word_prev <= word_cur;
      word_cur <= cap_rd_data;
    end
  end

  // sample select
  wire        point_valid = info4[12];
  wire        two_a = info4[11];
  wire        two_b = info4[10];
  wire [3:0]  offset = info4[9:6];
  wire [2:0]  phase_a = info4[5:3];
  wire [2:0]  phase_b3 = info4[2:0];
  wire [63:0] window = {word_cur, word_prev};
  wire [63:0] shifted = window >> {offset, 2'b00};
  wire [3:0]  sample_a0 = shifted[3:0];
  wire [3:0]  sample_a1 = shifted[7:4];
  wire [3:0]  sample_b0 = two_a ? shifted[11:8] : shifted[7:4];
  wire [3:0]  sample_b1 = two_a ? shifted[15:12] : shifted[11:8];

  // wipe-off of one sample: {re, im}, each within -9..9
  function [9:0] wipe;
    input [3:0] sample;
    input [2:0] k;
    reg signed [2:0] i_val;
    reg signed [2:0] q_val;
    reg signed [2:0] c;
    reg signed [2:0] s;
    reg signed [4:0] re;
    reg signed [4:0] im;
    begin
      i_val = {sample[3], sample[3] ^ sample[2], 1'b1};
      q_val = {sample[1], sample[1] ^ sample[0], 1'b1};
      case (k)
        3'd0: begin c = 3'sd2; s = 3'sd1; end
        3'd1: begin c = 3'sd1; s = 3'sd2; end
        3'd2: begin c = -3'sd1; s = 3'sd2; end
        3'd3: begin c = -3'sd2; s = 3'sd1; end
        3'd4: begin c = -3'sd2; s = -3'sd1; end
        3'd5: begin c = -3'sd1; s = -3'sd2; end
        3'd6: begin c = 3'sd1; s = -3'sd2; end
        default: begin c = 3'sd2; s = -3'sd1; end
      endcase
      re = i_val * c + q_val * s;
      im = q_val * c - i_val * s;
      wipe = {re, im};
    end
  endfunction

  wire [9:0] wiped_a0 = wipe(sample_a0, phase_a);
  wire [9:0] wiped_a1 = two_a ? wipe(sample_a1, phase_a) : 10'd0;
  wire [9:0] wiped_b0 = wipe(sample_b0, phase_b3);
  wire [9:0] wiped_b1 = two_b ? wipe(sample_b1, phase_b3) : 10'd0;

  wire [5:0] sum_re0 = {wiped_a0[9], wiped_a0[9:5]} + {wiped_a1[9], wiped_a1[9:5]};
  wire [5:0] sum_im0 = {wiped_a0[4], wiped_a0[4:0]} + {wiped_a1[4], wiped_a1[4:0]};
  wire [5:0] sum_re1 = {wiped_b0[9], wiped_b0[9:5]} + {wiped_b1[9], wiped_b1[9:5]};
  wire [5:0] sum_im1 = {wiped_b0[4], wiped_b0[4:0]} + {wiped_b1[4], wiped_b1[4:0]};

  // load port registers; the pair index steps after each loaded pair
  reg       ld_valid;
  reg [9:0] ld_pair;
  reg [5:0] ld_re0;
  reg [5:0] ld_im0;
  reg [5:0] ld_re1;
  reg [5:0] ld_im1;

  wire ld_last = ld_valid & (ld_pair == 10'd1023);

  always @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_re0 <= 6'd0;
      ld_im0 <= 6'd0;
      ld_re1 <= 6'd0;
      ld_im1 <= 6'd0;
    end else begin
      ld_re0 <= sum_re0;
      ld_im0 <= sum_im0;
      ld_re1 <= sum_re1;
      ld_im1 <= sum_im1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_pair <= 10'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      ld_valid <= 1'b0;
      ld_pair <= 10'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      ld_valid <= point_valid;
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

  assign ld_en = {ld_valid, ld_valid};
  assign ld_addr0 = {ld_pair, 1'b0};
  assign ld_addr1 = {ld_pair, 1'b1};
  assign ld_data0 = {{(FFT_W-6){ld_re0[5]}}, ld_re0, {(FFT_W-6){ld_im0[5]}}, ld_im0};
  assign ld_data1 = {{(FFT_W-6){ld_re1[5]}}, ld_re1, {(FFT_W-6){ld_im1[5]}}, ld_im1};

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && busy)) else $error("resampler: start while busy");
    end
  end

endmodule
