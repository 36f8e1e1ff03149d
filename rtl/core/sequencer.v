// Acquisition order, capture and search interlock, soft reset and abort. A
// search walks the enabled satellites in order: it reads the satellite's
// assistance words, runs the code transform, then for each Doppler bin
// resamples and transforms each coherent millisecond, runs the product pass,
// and ends with the inverse transform and search and one result write. Each
// step starts the next unit the cycle after the previous one reports done.
module sequencer (
  input             clk,
  input             rst_n,
  input             scan_en,

  // commands and configuration
  input             start_cmd,
  input             capture_cmd,
  input             capture_pin,
  input             soft_reset_cmd,
  input             abort_cmd,
  input      [1:0]  cap_ms_m1,
  input      [1:0]  coh_ms_m1,
  input      [2:0]  nbins_m1,
  input      [10:0] scale_fwd,
  input      [10:0] scale_inv,
  input      [10:0] scale_code,
  input      [7:0]  sat_enable,

  // assistance words
  output            assist_rd_en,
  output     [5:0]  assist_rd_addr,
  input             assist_rd_ready,
  input      [31:0] assist_rd_data,

  // status, events and clears
  output reg        busy,
  output            cap_busy_status,
  output reg        cap_valid,
  output reg        start_pending,
  output reg        cap_refused_event,
  output reg        start_refused_event,
  output reg        search_done_event,
  output reg [19:0] bin_cycles,
  output reg [19:0] code_cycles,
  output            soft_clear,
  output            datapath_clear,

  // capture
  input             fe_ready,
  input             cap_busy,
  input             cap_done,
  output reg        cap_start,
  output reg [1:0]  cap_length_m1,
  output reg        cap_abort,

  // fft_engine control
  output reg        fft_start,
  output reg        fft_inverse,
  output reg        fft_stream,
  output reg [10:0] fft_scale,
  output reg        fft_ovf_clear,
  input             fft_busy,
  input             fft_done,
  input             fft_ovf,

  // resampler
  output reg        rs_start,
  output reg        rs_first_ms,
  output reg [24:0] rs_step,
  output reg [13:0] rs_start_pos,
  output reg [31:0] rs_freq0,
  output reg [31:0] rs_rate,
  input             rs_done,
  input             rs_cap_rd_en,

  // code unit
  output reg        code_start,
  output reg [4:0]  code_prn,
  output reg        code_store_en,
  input             code_done,
  input             code_store_done,
  input             code_ld_active,
  input             code_sat,

  // product unit
  output reg [1:0]  prod_mode,
  output reg        prod_start,
  output reg        prod_stream_en,
  input             prod_done,
  input             coh_sat,

  // peak search
  output reg        search_begin,
  output reg        search_en,
  input             search_done,

  // result file
  output reg        result_clear_valid,
  output reg        result_bin_end,
  output     [2:0]  result_sat,
  output     [2:0]  result_bin,
  output            result_first_bin,
  output            result_last_bin,
  output     [2:0]  result_flags,
  output     [3:0]  result_bins_searched
);

  localparam S_IDLE     = 4'd0;
  localparam S_SAT      = 4'd1;
  localparam S_ASSIST   = 4'd2;
  localparam S_CODE     = 4'd3;
  localparam S_CODE_FFT = 4'd4;
  localparam S_RESAMPLE = 4'd5;
  localparam S_FORWARD  = 4'd6;
  localparam S_PRODUCT  = 4'd7;
  localparam S_INVERSE  = 4'd8;
  localparam S_RESULT   = 4'd9;
  localparam S_FINISH   = 4'd10;

  localparam MODE_STREAM = 2'd0;
  localparam MODE_MIDDLE = 2'd1;
  localparam MODE_LAST   = 2'd2;
  localparam MODE_SINGLE = 2'd3;

  // soft reset and abort clears
  reg [2:0] clear_count;
  reg       clear_is_soft;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= 3'd0;
      clear_is_soft <= 1'b0;
    end else if (soft_reset_cmd) begin
      clear_count <= 3'd4;
      clear_is_soft <= 1'b1;
    end else if (abort_cmd & busy & (clear_count == 3'd0)) begin
      clear_count <= 3'd4;
      clear_is_soft <= 1'b0;
    end else if (clear_count != 3'd0) begin
      clear_count <= clear_count - 3'd1;
    end
  end

  assign datapath_clear = (clear_count != 3'd0);
  assign soft_clear = datapath_clear & clear_is_soft;

  // capture request and interlock
  reg  capture_pin_last;
  reg  [2:0] pin_armed;
  reg  cap_running;
  reg  cap_refused_held;
  reg  [1:0] coh_q;

  // The CAPTURE synchronizer and capture_pin_last leave reset at 0, so a pin
  // held high across RST_N would look like a rising edge. Edges count only once
  // both hold a sample of the pin, from the third cycle after reset.
  wire capture_edge = capture_pin & ~capture_pin_last & pin_armed[2];
  wire capture_request = capture_cmd | capture_edge;
  wire cap_accept = capture_request & fe_ready & ~cap_running & ~cap_busy & ~busy & ~datapath_clear & ~soft_reset_cmd;
  wire capture_live = cap_running | cap_accept;
  wire [1:0] cap_length_next = cap_accept ? cap_ms_m1 : cap_length_m1;

  wire start_refuse = busy | datapath_clear | (coh_ms_m1 > cap_length_next) | (~cap_valid & ~capture_live);
  wire start_defer = ~start_refuse & capture_live;
  wire start_now = ~start_refuse & ~capture_live;
  wire start_held = start_pending | (start_cmd & start_defer);
  wire search_go = (start_cmd & start_now) | (start_held & cap_done & ~abort_cmd & ~soft_reset_cmd);

  assign cap_busy_status = cap_running | cap_busy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pin_armed <= 3'd0;
    else
      pin_armed <= {pin_armed[1:0], 1'b1};
  end

  // A request refused in the soft reset's command cycle or its clear is held
  // and reported in the first cycle after the clear, because the register
  // file clears every flag while the clear lasts.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pin_last <= 1'b0;
      cap_running <= 1'b0;
      cap_valid <= 1'b0;
      cap_start <= 1'b0;
      cap_abort <= 1'b0;
      cap_length_m1 <= 2'd3;
      start_pending <= 1'b0;
      cap_refused_held <= 1'b0;
      cap_refused_event <= 1'b0;
      start_refused_event <= 1'b0;
    end else if (soft_clear) begin
      capture_pin_last <= capture_pin;
      cap_running <= 1'b0;
      cap_start <= 1'b0;
      cap_abort <= 1'b0;
      start_pending <= 1'b0;
      cap_refused_held <= cap_refused_held | capture_request;
      cap_refused_event <= 1'b0;
      start_refused_event <= 1'b0;
    end else begin
      capture_pin_last <= capture_pin;
      cap_start <= cap_accept;
      cap_abort <= abort_cmd & cap_running;
      cap_refused_held <= capture_request & soft_reset_cmd;
      cap_refused_event <= (capture_request & ~cap_accept & ~soft_reset_cmd) | cap_refused_held;
      start_refused_event <= start_cmd & start_refuse;

      if (cap_done) begin
        cap_running <= 1'b0;
        cap_valid <= 1'b1;
      end

      if (start_cmd & start_defer)
        start_pending <= 1'b1;

      if (cap_done)
        start_pending <= 1'b0;

      // An ABORT stops the capture that runs in its cycle and drops a held
      // start. A pin request in that cycle is ordered after it.
      if (abort_cmd) begin
        cap_running <= 1'b0;
        start_pending <= 1'b0;
      end

      if (cap_accept) begin
        cap_running <= 1'b1;
        cap_valid <= 1'b0;
        cap_length_m1 <= cap_ms_m1;
      end
    end
  end

  // settings latched at START
  reg [2:0]  nbins_q;
  reg [10:0] scale_fwd_q;
  reg [10:0] scale_inv_q;
  reg [10:0] scale_code_q;
  reg [7:0]  enable_q;
  wire       settings_load = ~rst_n | (start_cmd & ~start_refuse);
  wire       settings_clk;

  clock_gate u_gate_settings (.clk(clk), .enable(settings_load), .test_enable(scan_en), .gated_clk(settings_clk));

  always @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      coh_q <= 2'd0;
      nbins_q <= 3'd0;
      scale_fwd_q <= 11'd0;
      scale_inv_q <= 11'd0;
      scale_code_q <= 11'd0;
      enable_q <= 8'd0;
    end else begin
      coh_q <= coh_ms_m1;
      nbins_q <= nbins_m1;
      scale_fwd_q <= scale_fwd;
      scale_inv_q <= scale_inv;
      scale_code_q <= scale_code;
      enable_q <= sat_enable;
    end
  end

  // search state
  reg [3:0]  state;
  reg [2:0]  sat;
  reg [2:0]  bin;
  reg [1:0]  ms;
  reg [2:0]  word;
  reg [31:0] rs_df;
  reg [2:0]  sat_flags;
  reg        fft_done_seen;
  reg        unit_done_seen;

  wire single_ms = (coh_q == 2'd0);
  wire last_ms = (ms == coh_q);
  wire last_bin = (bin == nbins_q);
  wire fft_idle = (fft_done_seen | fft_done) & ~fft_busy;
  wire abort_search = abort_cmd & busy;
  wire search_clear = datapath_clear | abort_search;

  assign assist_rd_en = (state == S_ASSIST);
  assign assist_rd_addr = {sat, word};

  assign result_sat = sat;
  assign result_bin = bin;
  assign result_first_bin = (bin == 3'd0);
  assign result_last_bin = last_bin;
  assign result_flags = sat_flags;
  assign result_bins_searched = {1'b0, bin} + 4'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      busy <= 1'b0;
      sat <= 3'd0;
      bin <= 3'd0;
      ms <= 2'd0;
      word <= 3'd0;
      sat_flags <= 3'd0;
      fft_done_seen <= 1'b0;
      unit_done_seen <= 1'b0;
      search_done_event <= 1'b0;
      result_clear_valid <= 1'b0;
      result_bin_end <= 1'b0;
      fft_start <= 1'b0;
      fft_inverse <= 1'b0;
      fft_stream <= 1'b0;
      fft_scale <= 11'd0;
      fft_ovf_clear <= 1'b0;
      rs_start <= 1'b0;
      rs_first_ms <= 1'b0;
      code_start <= 1'b0;
      code_prn <= 5'd0;
      code_store_en <= 1'b0;
      prod_mode <= MODE_STREAM;
      prod_start <= 1'b0;
      prod_stream_en <= 1'b0;
      search_begin <= 1'b0;
      search_en <= 1'b0;
    end else if (search_clear) begin
      state <= S_IDLE;
      busy <= 1'b0;
      sat_flags <= 3'd0;
      fft_done_seen <= 1'b0;
      unit_done_seen <= 1'b0;
      search_done_event <= 1'b0;
      result_clear_valid <= 1'b0;
      result_bin_end <= 1'b0;
      fft_start <= 1'b0;
      fft_ovf_clear <= 1'b0;
      rs_start <= 1'b0;
      code_start <= 1'b0;
      code_store_en <= 1'b0;
      prod_start <= 1'b0;
      prod_stream_en <= 1'b0;
      search_begin <= 1'b0;
      search_en <= 1'b0;
    end else begin
      search_done_event <= 1'b0;
      result_clear_valid <= 1'b0;
      result_bin_end <= 1'b0;
      fft_start <= 1'b0;
      rs_start <= 1'b0;
      code_start <= 1'b0;
      prod_start <= 1'b0;
      search_begin <= 1'b0;

      // Overflow is recorded at once and the engine's sticky flag cleared,
      // so each satellite sees only its own transforms.
      fft_ovf_clear <= fft_ovf;
      sat_flags <= sat_flags | {fft_ovf, coh_sat, code_sat};

      if (fft_done)
        fft_done_seen <= 1'b1;

      case (state)
        S_IDLE: begin
          if (search_go) begin
            state <= S_SAT;
            busy <= 1'b1;
            sat <= 3'd0;
            result_clear_valid <= 1'b1;
          end
        end

        S_SAT: begin
          sat_flags <= 3'd0;
          word <= 3'd0;
          if (enable_q[sat])
            state <= S_ASSIST;
          else if (sat == 3'd7)
            state <= S_FINISH;
          else
            sat <= sat + 3'd1;
        end

        S_ASSIST: begin
          if (assist_rd_ready) begin
            word <= word + 3'd1;
            if (word == 3'd0)
              code_prn <= assist_rd_data[4:0];
            if (word == 3'd5) begin
              state <= S_CODE;
              code_start <= 1'b1;
            end
          end
        end

        S_CODE: begin
          if (code_done) begin
            state <= S_CODE_FFT;
            fft_start <= 1'b1;
            fft_inverse <= 1'b0;
            fft_stream <= 1'b1;
            fft_scale <= scale_code_q;
            fft_done_seen <= 1'b0;
            unit_done_seen <= 1'b0;
            code_store_en <= 1'b1;
          end
        end

        S_CODE_FFT: begin
          if (code_store_done)
            unit_done_seen <= 1'b1;
          if (fft_idle & (unit_done_seen | code_store_done)) begin
            state <= S_RESAMPLE;
            code_store_en <= 1'b0;
            bin <= 3'd0;
            ms <= 2'd0;
            rs_start <= 1'b1;
            rs_first_ms <= 1'b1;
          end
        end

        S_RESAMPLE: begin
          if (rs_done) begin
            state <= S_FORWARD;
            fft_start <= 1'b1;
            fft_inverse <= 1'b0;
            fft_stream <= (ms == 2'd0) & ~single_ms;
            fft_scale <= scale_fwd_q;
            fft_done_seen <= 1'b0;
            unit_done_seen <= 1'b0;
            prod_mode <= MODE_STREAM;
            prod_stream_en <= (ms == 2'd0) & ~single_ms;
          end
        end

        S_FORWARD: begin
          if (prod_done)
            unit_done_seen <= 1'b1;
          if (fft_idle & (~prod_stream_en | unit_done_seen | prod_done)) begin
            prod_stream_en <= 1'b0;
            if (prod_stream_en) begin
              state <= S_RESAMPLE;
              ms <= ms + 2'd1;
              rs_start <= 1'b1;
              rs_first_ms <= 1'b0;
            end else begin
              state <= S_PRODUCT;
              prod_start <= 1'b1;
              if (single_ms)
                prod_mode <= MODE_SINGLE;
              else if (last_ms)
                prod_mode <= MODE_LAST;
              else
                prod_mode <= MODE_MIDDLE;
            end
          end
        end

        S_PRODUCT: begin
          if (prod_done) begin
            if (last_ms) begin
              state <= S_INVERSE;
              fft_start <= 1'b1;
              fft_inverse <= 1'b1;
              fft_stream <= 1'b1;
              fft_scale <= scale_inv_q;
              fft_done_seen <= 1'b0;
              unit_done_seen <= 1'b0;
              search_begin <= 1'b1;
              search_en <= 1'b1;
            end else begin
              state <= S_RESAMPLE;
              ms <= ms + 2'd1;
              rs_start <= 1'b1;
              rs_first_ms <= 1'b0;
            end
          end
        end

        S_INVERSE: begin
          if (search_done)
            unit_done_seen <= 1'b1;
          if (fft_idle & (unit_done_seen | search_done)) begin
            state <= S_RESULT;
            search_en <= 1'b0;
            result_bin_end <= 1'b1;
          end
        end

        S_RESULT: begin
          if (~last_bin) begin
            state <= S_RESAMPLE;
            bin <= bin + 3'd1;
            ms <= 2'd0;
            rs_start <= 1'b1;
            rs_first_ms <= 1'b1;
          end else if (sat == 3'd7) begin
            state <= S_FINISH;
          end else begin
            state <= S_SAT;
            sat <= sat + 3'd1;
          end
        end

        S_FINISH: begin
          state <= S_IDLE;
          busy <= 1'b0;
          search_done_event <= 1'b1;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // per-bin parameters, one clock gate per assistance word
  wire assist_load = ~search_clear & (state == S_ASSIST) & assist_rd_ready;
  wire next_bin = ~search_clear & (state == S_RESULT) & ~last_bin;

  wire step_load = ~rst_n | (assist_load & (word == 3'd1));
  wire freq0_load = ~rst_n | (assist_load & (word == 3'd2)) | next_bin;
  wire df_load = ~rst_n | (assist_load & (word == 3'd3));
  wire rate_load = ~rst_n | (assist_load & (word == 3'd4));
  wire start_pos_load = ~rst_n | (assist_load & (word > 3'd4));
  wire step_clk;
  wire freq0_clk;
  wire df_clk;
  wire rate_clk;
  wire start_pos_clk;

  clock_gate u_gate_step (.clk(clk), .enable(step_load), .test_enable(scan_en), .gated_clk(step_clk));
  clock_gate u_gate_freq0 (.clk(clk), .enable(freq0_load), .test_enable(scan_en), .gated_clk(freq0_clk));
  clock_gate u_gate_df (.clk(clk), .enable(df_load), .test_enable(scan_en), .gated_clk(df_clk));
  clock_gate u_gate_rate (.clk(clk), .enable(rate_load), .test_enable(scan_en), .gated_clk(rate_clk));
  clock_gate u_gate_start_pos (.clk(clk), .enable(start_pos_load), .test_enable(scan_en), .gated_clk(start_pos_clk));

  always @(posedge step_clk or negedge rst_n) begin
    if (!rst_n)
      rs_step <= 25'd0;
    else
      rs_step <= assist_rd_data[24:0];
  end

  // the next bin's frequency in the result step
  always @(posedge freq0_clk or negedge rst_n) begin
    if (!rst_n)
      rs_freq0 <= 32'd0;
    else if (state == S_RESULT)
      rs_freq0 <= rs_freq0 + rs_df;
    else
      rs_freq0 <= assist_rd_data;
  end

  always @(posedge df_clk or negedge rst_n) begin
    if (!rst_n)
      rs_df <= 32'd0;
    else
      rs_df <= assist_rd_data;
  end

  always @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n)
      rs_rate <= 32'd0;
    else
      rs_rate <= assist_rd_data;
  end

  always @(posedge start_pos_clk or negedge rst_n) begin
    if (!rst_n)
      rs_start_pos <= 14'd0;
    else
      rs_start_pos <= assist_rd_data[13:0];
  end

  // performance counters, inclusive of the first and last cycle
  reg        bin_armed;
  reg        bin_counting;
  reg [19:0] bin_count;
  reg        code_armed;
  reg        code_counting;
  reg [19:0] code_count;

  wire bin_count_start = (bin_armed | (rs_start & rs_first_ms)) & rs_cap_rd_en;
  wire bin_count_end = bin_counting & result_bin_end;
  wire code_count_start = (code_armed | code_start) & code_ld_active;
  wire code_count_end = code_counting & code_store_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_armed <= 1'b0;
      bin_counting <= 1'b0;
      code_armed <= 1'b0;
      code_counting <= 1'b0;
    end else if (datapath_clear) begin
      bin_armed <= 1'b0;
      bin_counting <= 1'b0;
      code_armed <= 1'b0;
      code_counting <= 1'b0;
    end else begin
      if (rs_start & rs_first_ms)
        bin_armed <= 1'b1;

      if (bin_count_start) begin
        bin_armed <= 1'b0;
        bin_counting <= 1'b1;
      end

      if (bin_count_end)
        bin_counting <= 1'b0;

      if (code_start)
        code_armed <= 1'b1;

      if (code_count_start) begin
        code_armed <= 1'b0;
        code_counting <= 1'b1;
      end

      if (code_count_end)
        code_counting <= 1'b0;
    end
  end

  // counter clock gates; the soft reset clears all four, an abort none
  wire bin_count_load = ~rst_n | soft_clear | (~datapath_clear & (bin_counting | bin_count_start));
  wire bin_cycles_load = ~rst_n | soft_clear | (~datapath_clear & bin_count_end);
  wire code_count_load = ~rst_n | soft_clear | (~datapath_clear & (code_counting | code_count_start));
  wire code_cycles_load = ~rst_n | soft_clear | (~datapath_clear & code_count_end);
  wire bin_count_clk;
  wire bin_cycles_clk;
  wire code_count_clk;
  wire code_cycles_clk;

  clock_gate u_gate_bin_count (.clk(clk), .enable(bin_count_load), .test_enable(scan_en), .gated_clk(bin_count_clk));
  clock_gate u_gate_bin_cycles (.clk(clk), .enable(bin_cycles_load), .test_enable(scan_en), .gated_clk(bin_cycles_clk));
  clock_gate u_gate_code_count (.clk(clk), .enable(code_count_load), .test_enable(scan_en), .gated_clk(code_count_clk));
  clock_gate u_gate_code_cycles (.clk(clk), .enable(code_cycles_load), .test_enable(scan_en), .gated_clk(code_cycles_clk));

  always @(posedge bin_count_clk or negedge rst_n) begin
    if (!rst_n)
      bin_count <= 20'd0;
    else if (soft_clear)
      bin_count <= 20'd0;
    else if (bin_count_start)
      bin_count <= 20'd2;
    else
      bin_count <= bin_count + 20'd1;
  end

  always @(posedge bin_cycles_clk or negedge rst_n) begin
    if (!rst_n)
      bin_cycles <= 20'd0;
    else if (soft_clear)
      bin_cycles <= 20'd0;
    else
      bin_cycles <= bin_count;
  end

  always @(posedge code_count_clk or negedge rst_n) begin
    if (!rst_n)
      code_count <= 20'd0;
    else if (soft_clear)
      code_count <= 20'd0;
    else if (code_count_start)
      code_count <= 20'd2;
    else
      code_count <= code_count + 20'd1;
  end

  always @(posedge code_cycles_clk or negedge rst_n) begin
    if (!rst_n)
      code_cycles <= 20'd0;
    else if (soft_clear)
      code_cycles <= 20'd0;
    else
      code_cycles <= code_count;
  end

endmodule
