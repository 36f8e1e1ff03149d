`timescale 1ns/1ps

// Self-checking testbench of the FFT partition at its own ports. Every transform
// is recomputed here, word for word, from the butterfly, scaling, saturation and
// octant rules of the specification, and compared with what the engine leaves in
// its banks or sends on the stream port. Case files of the reference model, where
// a run names one, are compared in the same way.
module fft_engine_tb;

  localparam int FFT_W = 13;
  localparam int DW = 2 * FFT_W;
  localparam int POINTS = 2048;
  localparam int XFORM_CYCLES = 11280;

  // port latencies, from the cycle a request is presented to the cycle its
  // answer is presented
  localparam int RD_DUE = 4;
  localparam int TW_DUE = 3;
  localparam int LD_TO_RD = 2;

  // start of a transform to its done pulse: first read within this many cycles
  localparam int START_SLACK = 8;

  real period_ns;
  string test_name;
  int seed;

  logic clk;
  logic rst_n;
  logic [3:0] scan_out;
  logic fft_clear;
  logic fft_start;
  logic fft_inverse;
  logic fft_stream;
  logic [10:0] fft_scale;
  logic fft_busy;
  logic fft_done;
  logic fft_ovf;
  logic fft_ovf_clear;
  logic [1:0] ld_en;
  logic [10:0] ld_addr0;
  logic [10:0] ld_addr1;
  logic [DW-1:0] ld_data0;
  logic [DW-1:0] ld_data1;
  logic [1:0] rd_en;
  logic [10:0] rd_addr0;
  logic [10:0] rd_addr1;
  logic [1:0] rd_valid;
  logic [DW-1:0] rd_data0;
  logic [DW-1:0] rd_data1;
  logic fo_valid;
  logic [9:0] fo_index;
  logic [DW-1:0] fo_data0;
  logic [DW-1:0] fo_data1;
  logic tw_write;
  logic tw_read;
  logic [7:0] tw_addr;
  logic [31:0] tw_wdata;
  logic tw_rvalid;
  logic [31:0] tw_rdata;

  fft_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out),
    .fft_clear     (fft_clear),
    .fft_start     (fft_start),
    .fft_inverse   (fft_inverse),
    .fft_stream    (fft_stream),
    .fft_scale     (fft_scale),
    .fft_busy      (fft_busy),
    .fft_done      (fft_done),
    .fft_ovf       (fft_ovf),
    .fft_ovf_clear (fft_ovf_clear),
    .ld_en         (ld_en),
    .ld_addr0      (ld_addr0),
    .ld_addr1      (ld_addr1),
    .ld_data0      (ld_data0),
    .ld_data1      (ld_data1),
    .rd_en         (rd_en),
    .rd_addr0      (rd_addr0),
    .rd_addr1      (rd_addr1),
    .rd_valid      (rd_valid),
    .rd_data0      (rd_data0),
    .rd_data1      (rd_data1),
    .fo_valid      (fo_valid),
    .fo_index      (fo_index),
    .fo_data0      (fo_data0),
    .fo_data1      (fo_data1),
    .tw_write      (tw_write),
    .tw_read       (tw_read),
    .tw_addr       (tw_addr),
    .tw_wdata      (tw_wdata),
    .tw_rvalid     (tw_rvalid),
    .tw_rdata      (tw_rdata)
  );

  // clock and cycle count
  int cyc;
  int errors;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.775;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) cyc <= cyc + 1;

  // bench image of the banks and the twiddle table
  int mem_re[POINTS];
  int mem_im[POINTS];
  int tab_cos[256];
  int tab_sin[256];

  // reference stream of the last stage
  int str_index[1024];
  int str_re0[1024];
  int str_im0[1024];
  int str_re1[1024];
  int str_im1[1024];
  bit ref_ovf;

  task automatic fail(input string msg);
    errors++;
    $display("BENCH FAIL %0t %s: %s", $time, test_name, msg);
    $error("%s", msg);
  endtask

  // number helpers
  function automatic longint rsh(input longint x, input int n);
    if (n == 0) return x;
    return (x + (64'sd1 <<< (n - 1))) >>> n;
  endfunction

  function automatic longint sat(input longint x, input int w);
    longint hi;
    longint lo;
    hi = (64'sd1 <<< (w - 1)) - 1;
    lo = -(64'sd1 <<< (w - 1));
    if (x > hi) begin
      ref_ovf = 1'b1;
      return hi;
    end
    if (x < lo) begin
      ref_ovf = 1'b1;
      return lo;
    end
    return x;
  endfunction

  function automatic int sext(input logic [FFT_W-1:0] v);
    return int'($signed(v));
  endfunction

  function automatic logic [DW-1:0] pack(input int re, input int im);
    logic [FFT_W-1:0] r;
    logic [FFT_W-1:0] i;
    r = re[FFT_W-1:0];
    i = im[FFT_W-1:0];
    return {r, i};
  endfunction

  function automatic int parity11(input int a);
    return ^(a[10:0]);
  endfunction

  function automatic int bank_of(input int a);
    return {parity11(a), a[10]};
  endfunction

  // a with bit 10 and bit 0 changed so that it lies in bank b
  function automatic int addr_in_bank(input int a, input int b);
    int r;
    r = (a & 11'h3FF) | (b[0] ? 11'h400 : 11'h000);
    if (bank_of(r) != b) r = r ^ 1;
    return r;
  endfunction

  // octant unit
  function automatic void octant(input int k, output int c, output int s);
    if (k < 256) begin
      c = tab_cos[k];
      s = tab_sin[k];
    end else if (k == 256) begin
      c = 11585;
      s = 11585;
    end else if (k < 512) begin
      c = tab_sin[512 - k];
      s = tab_cos[512 - k];
    end else if (k < 768) begin
      c = -tab_sin[k - 512];
      s = tab_cos[k - 512];
    end else if (k == 768) begin
      c = -11585;
      s = 11585;
    end else begin
      c = -tab_cos[1024 - k];
      s = tab_sin[1024 - k];
    end
  endfunction

  // low address of butterfly c in a stage pairing on bit b
  function automatic int bfly_addr(input int b, input int c);
    int a;
    int src;
    int dst;
    logic [9:0] cv;
    cv = c[9:0];
    if (b == 10) begin
      a = c & 10'h3F7;
      a = a | ((^cv) << 3);
      return a;
    end
    a = cv[3] << 10;
    dst = 0;
    for (src = 0; src < 10; src++) begin
      if (src == 3) continue;
      if (dst == b) dst++;
      a = a | (cv[src] << dst);
      dst++;
    end
    return a;
  endfunction

  // reference transform on the bank image; the last stage goes to str_* in stream mode
  task automatic ref_transform(input bit inverse, input bit stream, input logic [10:0] scale);
    int s;
    int b;
    int h;
    int c;
    int a;
    int k;
    int wc;
    int ws;
    longint ar;
    longint ai;
    longint br;
    longint bi;
    longint xr;
    longint xi;
    longint wr;
    longint wi;
    longint tr;
    longint ti;
    longint ur;
    longint ui;
    longint vr;
    longint vi;
    ref_ovf = 1'b0;
    for (s = 0; s < 11; s++) begin
      b = inverse ? s : 10 - s;
      h = 1 << b;
      for (c = 0; c < 1024; c++) begin
        a = bfly_addr(b, c);
        k = (a % h) << (10 - b);
        octant(k, wc, ws);
        ar = mem_re[a];
        ai = mem_im[a];
        br = mem_re[a + h];
        bi = mem_im[a + h];
        wr = wc;
        if (inverse) wi = ws;
        else wi = -ws;
        if (!inverse) begin
          ur = ar + br;
          ui = ai + bi;
          xr = ar - br;
          xi = ai - bi;
          vr = (xr * wr - xi * wi + 8192) >>> 14;
          vi = (xr * wi + xi * wr + 8192) >>> 14;
        end else begin
          tr = (br * wr - bi * wi + 8192) >>> 14;
          ti = (br * wi + bi * wr + 8192) >>> 14;
          ur = ar + tr;
          ui = ai + ti;
          vr = ar - tr;
          vi = ai - ti;
        end
        if (scale[s]) begin
          ur = rsh(ur, 1);
          ui = rsh(ui, 1);
          vr = rsh(vr, 1);
          vi = rsh(vi, 1);
        end
        ur = sat(ur, FFT_W);
        ui = sat(ui, FFT_W);
        vr = sat(vr, FFT_W);
        vi = sat(vi, FFT_W);
        if (stream && s == 10) begin
          str_index[c] = inverse ? a : a >> 1;
          str_re0[c] = int'(ur);
          str_im0[c] = int'(ui);
          str_re1[c] = int'(vr);
          str_im1[c] = int'(vi);
        end else begin
          mem_re[a] = int'(ur);
          mem_im[a] = int'(ui);
          mem_re[a + h] = int'(vr);
          mem_im[a + h] = int'(vi);
        end
      end
    end
  endtask

  // twiddle table of the specification
  task automatic std_table();
    real ang;
    for (int m = 0; m < 256; m++) begin
      ang = 2.0 * 3.14159265358979323846 * m / 2048.0;
      tab_cos[m] = $rtoi($cos(ang) * 16384.0 + 0.5);
      tab_sin[m] = $rtoi($sin(ang) * 16384.0 + 0.5);
    end
  endtask

  // port idle values
  task automatic idle_ports();
    fft_clear = 1'b0;
    fft_start = 1'b0;
    fft_inverse = 1'b0;
    fft_stream = 1'b0;
    fft_scale = 11'd0;
    fft_ovf_clear = 1'b0;
    ld_en = 2'b00;
    ld_addr0 = 11'd0;
    ld_addr1 = 11'd0;
    ld_data0 = '0;
    ld_data1 = '0;
    rd_en = 2'b00;
    rd_addr0 = 11'd0;
    rd_addr1 = 11'd0;
    tw_write = 1'b0;
    tw_read = 1'b0;
    tw_addr = 8'd0;
    tw_wdata = 32'd0;
  endtask

  // inputs change just after the falling edge, after the monitor has sampled
  task automatic tick(input int n = 1);
    repeat (n) begin
      @(negedge clk);
      #0.001;
    end
  endtask

  // read and stream expectations, checked by the monitor
  typedef struct {
    int due;
    int lane;
    int addr;
    int re;
    int im;
  } rd_exp_t;

  typedef struct {
    int due;
    int addr;
    logic [31:0] data;
  } tw_exp_t;

  rd_exp_t rd_q[$];
  tw_exp_t tw_q[$];

  bit fo_expect;
  bit fo_ignore;
  int fo_count;
  int fo_last_cyc;
  int done_count;
  int done_cyc;
  int first_cycles[2];

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      bit want0;
      bit want1;
      want0 = 1'b0;
      want1 = 1'b0;
      while (rd_q.size() > 0 && rd_q[0].due == cyc) begin
        rd_exp_t e;
        logic [DW-1:0] got;
        e = rd_q.pop_front();
        if (e.lane == 0) begin
          want0 = 1'b1;
          got = rd_data0;
        end else begin
          want1 = 1'b1;
          got = rd_data1;
        end
        if (rd_valid[e.lane] !== 1'b1) fail($sformatf("rd_valid[%0d] low for word %0d in cycle %0d", e.lane, e.addr, cyc));
        else if (got !== pack(e.re, e.im)) fail($sformatf("word %0d lane %0d: got %h (%0d, %0d), expected %h (%0d, %0d)", e.addr, e.lane, got, sext(got[DW-1:FFT_W]), sext(got[FFT_W-1:0]), pack(e.re, e.im), e.re, e.im));
      end
      if (rd_q.size() > 0 && rd_q[0].due < cyc) fail("read expectation passed its cycle");
      if (rd_valid[0] === 1'b1 && !want0) fail($sformatf("rd_valid[0] with no read in flight, cycle %0d", cyc));
      if (rd_valid[1] === 1'b1 && !want1) fail($sformatf("rd_valid[1] with no read in flight, cycle %0d", cyc));
      if (rd_valid[0] === 1'b0 && rd_data0 !== '0) fail($sformatf("rd_data0 %h with rd_valid[0] low, cycle %0d", rd_data0, cyc));
      if (rd_valid[1] === 1'b0 && rd_data1 !== '0) fail($sformatf("rd_data1 %h with rd_valid[1] low, cycle %0d", rd_data1, cyc));

      if (tw_q.size() > 0 && tw_q[0].due == cyc) begin
        tw_exp_t t;
        t = tw_q.pop_front();
        if (tw_rvalid !== 1'b1) fail($sformatf("tw_rvalid low for entry %0d", t.addr));
        else if (tw_rdata !== t.data) fail($sformatf("twiddle %0d: got %h, expected %h", t.addr, tw_rdata, t.data));
      end else if (tw_rvalid === 1'b1) fail("tw_rvalid with no read in flight");

      if (fo_valid === 1'b0 && fo_data0 !== '0) fail($sformatf("fo_data0 %h with fo_valid low, cycle %0d", fo_data0, cyc));
      if (fo_valid === 1'b0 && fo_data1 !== '0) fail($sformatf("fo_data1 %h with fo_valid low, cycle %0d", fo_data1, cyc));
      if (fo_valid === 1'b1 && !fo_ignore) begin
        if (!fo_expect) fail($sformatf("fo_valid outside a stream transform, cycle %0d", cyc));
        else begin
          if (fo_count > 0 && fo_last_cyc != cyc - 1) fail($sformatf("stream gap before word %0d", fo_count));
          if (fo_count >= 1024) fail("more than 1024 stream words");
          else begin
            if (fo_index !== str_index[fo_count][9:0]) fail($sformatf("stream word %0d: index %0d, expected %0d", fo_count, fo_index, str_index[fo_count]));
            if (fo_data0 !== pack(str_re0[fo_count], str_im0[fo_count])) fail($sformatf("stream word %0d index %0d lane 0: got %h, expected %h", fo_count, fo_index, fo_data0, pack(str_re0[fo_count], str_im0[fo_count])));
            if (fo_data1 !== pack(str_re1[fo_count], str_im1[fo_count])) fail($sformatf("stream word %0d index %0d lane 1: got %h, expected %h", fo_count, fo_index, fo_data1, pack(str_re1[fo_count], str_im1[fo_count])));
          end
          fo_count++;
          fo_last_cyc = cyc;
        end
      end

      if (fft_done === 1'b1) begin
        done_count++;
        done_cyc = cyc;
      end
    end
  end

  // load the bank image through the ld_ port, two words per cycle
  task automatic load_image(input bit shuffle);
    int order[1024];
    int j;
    int t;
    for (int i = 0; i < 1024; i++) order[i] = i;
    if (shuffle) begin
      for (int i = 1023; i > 0; i--) begin
        j = $urandom_range(i, 0);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
    end
    for (int i = 0; i < 1024; i++) begin
      int a;
      a = 2 * order[i];
      ld_en = 2'b11;
      if (shuffle && order[i][0]) begin
        ld_addr0 = a + 1;
        ld_addr1 = a;
        ld_data0 = pack(mem_re[a + 1], mem_im[a + 1]);
        ld_data1 = pack(mem_re[a], mem_im[a]);
      end else begin
        ld_addr0 = a;
        ld_addr1 = a + 1;
        ld_data0 = pack(mem_re[a], mem_im[a]);
        ld_data1 = pack(mem_re[a + 1], mem_im[a + 1]);
      end
      tick();
    end
    ld_en = 2'b00;
    tick(LD_TO_RD);
  endtask

  // read every word back through the rd_ port and compare with the image
  task automatic check_image();
    for (int i = 0; i < 1024; i++) begin
      rd_exp_t e;
      rd_en = 2'b11;
      rd_addr0 = 2 * i;
      rd_addr1 = 2 * i + 1;
      e.due = cyc + RD_DUE;
      e.lane = 0;
      e.addr = 2 * i;
      e.re = mem_re[2 * i];
      e.im = mem_im[2 * i];
      rd_q.push_back(e);
      e.lane = 1;
      e.addr = 2 * i + 1;
      e.re = mem_re[2 * i + 1];
      e.im = mem_im[2 * i + 1];
      rd_q.push_back(e);
      tick();
    end
    rd_en = 2'b00;
    tick(RD_DUE + 2);
    if (rd_q.size() != 0) fail("reads left unanswered");
  endtask

  // fill the image: amplitude is the largest magnitude of each component
  task automatic random_image(input int amplitude);
    for (int a = 0; a < POINTS; a++) begin
      mem_re[a] = $urandom_range(2 * amplitude, 0) - amplitude;
      mem_im[a] = $urandom_range(2 * amplitude, 0) - amplitude;
    end
  endtask

  task automatic impulse_image(input int at, input int re, input int im);
    for (int a = 0; a < POINTS; a++) begin
      mem_re[a] = 0;
      mem_im[a] = 0;
    end
    mem_re[at] = re;
    mem_im[at] = im;
  endtask

  // one transform on the engine and on the reference; returns the start-to-done cycles
  task automatic transform(input bit inverse, input bit stream, input logic [10:0] scale, output int cycles);
    int start_cyc;
    int limit;
    bit ovf_before;
    ovf_before = fft_ovf;
    if (fft_busy !== 1'b0) fail("fft_busy high before start");
    ref_transform(inverse, stream, scale);
    fo_count = 0;
    fo_expect = stream;
    done_count = 0;
    fft_start = 1'b1;
    fft_inverse = inverse;
    fft_stream = stream;
    fft_scale = scale;
    start_cyc = cyc;
    tick();
    fft_start = 1'b0;
    fft_inverse = $urandom_range(1, 0);
    fft_stream = $urandom_range(1, 0);
    fft_scale = $urandom_range(2047, 0);
    limit = XFORM_CYCLES + 200;
    while (done_count == 0 && cyc - start_cyc < limit) begin
      if (fft_busy !== 1'b1) fail($sformatf("fft_busy low %0d cycles into the transform", cyc - start_cyc));
      tick();
    end
    if (done_count == 0) begin
      fail("no fft_done");
      cycles = -1;
      return;
    end
    cycles = done_cyc - start_cyc;
    tick();
    if (done_count != 1) fail("fft_done longer than one cycle");
    if (fft_busy !== 1'b0) fail("fft_busy high after fft_done");
    if (cycles < XFORM_CYCLES + 1 || cycles > XFORM_CYCLES + 1 + START_SLACK) fail($sformatf("transform took %0d cycles from start to done", cycles));
    // both directions run the same schedule; stream mode ends on its last fo_ word instead
    if (first_cycles[stream] == 0) first_cycles[stream] = cycles;
    else if (cycles != first_cycles[stream]) fail($sformatf("transform took %0d cycles, an earlier one %0d", cycles, first_cycles[stream]));
    if (stream) begin
      if (fo_count != 1024) fail($sformatf("%0d stream words", fo_count));
      if (done_cyc != fo_last_cyc + 1) fail("fft_done not in the cycle after the last stream word");
    end
    fo_expect = 1'b0;
    if (fft_ovf !== (ovf_before | ref_ovf)) fail($sformatf("fft_ovf %b, expected %b", fft_ovf, ovf_before | ref_ovf));
  endtask

  // twiddle port
  task automatic tw_write_table();
    for (int m = 0; m < 256; m++) begin
      logic [15:0] cv;
      logic [15:0] sv;
      cv = tab_cos[m][15:0];
      sv = tab_sin[m][15:0];
      tw_write = 1'b1;
      tw_addr = m;
      tw_wdata = {cv, sv};
      tick();
    end
    tw_write = 1'b0;
    tick(2);
  endtask

  task automatic tw_check_table(input bit gaps);
    for (int m = 0; m < 256; m++) begin
      tw_exp_t t;
      logic [15:0] cv;
      logic [15:0] sv;
      cv = tab_cos[m][15:0];
      sv = tab_sin[m][15:0];
      tw_read = 1'b1;
      tw_addr = m;
      t.due = cyc + TW_DUE;
      t.addr = m;
      t.data = {cv, sv};
      tw_q.push_back(t);
      tick();
      if (gaps) begin
        tw_read = 1'b0;
        tw_addr = $urandom;
        tick($urandom_range(3, 0));
      end
    end
    tw_read = 1'b0;
    tick(TW_DUE + 2);
    if (tw_q.size() != 0) fail("twiddle reads left unanswered");
  endtask

  task automatic random_table();
    for (int m = 0; m < 256; m++) begin
      tab_cos[m] = $urandom_range(32767, 0) - 16384;
      tab_sin[m] = $urandom_range(32767, 0) - 16384;
    end
  endtask

  task automatic reset_pulse();
    rst_n = 1'b0;
    #(period_ns * 3.3);
    rst_n = 1'b1;
    tick(2);
  endtask

  // one transform with a full check of the result
  task automatic checked_transform(input string label, input bit inverse, input bit stream, input logic [10:0] scale);
    int cycles;
    transform(inverse, stream, scale, cycles);
    check_image();
    $display("%s: %s %s scale %h, %0d cycles, ovf %b", label, inverse ? "inverse" : "forward", stream ? "stream" : "in place", scale, cycles, ref_ovf);
  endtask

  // model case: in.hex and out.hex are 2048 bank words {re, im}, ctrl.hex holds inverse, stream, scale
  task automatic model_case(input string dir);
    logic [31:0] in_words[POINTS];
    logic [31:0] out_words[POINTS];
    logic [31:0] ctrl[4];
    int cycles;
    // a file that is missing or short leaves these marks behind
    foreach (in_words[a]) in_words[a] = 32'hA5C3_0FF1;
    foreach (out_words[a]) out_words[a] = 32'hA5C3_0FF1;
    foreach (ctrl[a]) ctrl[a] = 32'hA5C3_0FF1;
    $readmemh({dir, "/in.hex"}, in_words);
    $readmemh({dir, "/out.hex"}, out_words);
    $readmemh({dir, "/ctrl.hex"}, ctrl);
    if (in_words[POINTS - 1] === 32'hA5C3_0FF1 || out_words[POINTS - 1] === 32'hA5C3_0FF1 || ctrl[2] === 32'hA5C3_0FF1) begin
      fail({"missing or incomplete model case ", dir});
      return;
    end
    for (int a = 0; a < POINTS; a++) begin
      mem_re[a] = sext(in_words[a][16+FFT_W-1:16]);
      mem_im[a] = sext(in_words[a][FFT_W-1:0]);
    end
    load_image(1'b0);
    transform(ctrl[0][0], 1'b0, ctrl[2][10:0], cycles);
    for (int a = 0; a < POINTS; a++) begin
      if (mem_re[a] != sext(out_words[a][16+FFT_W-1:16]) || mem_im[a] != sext(out_words[a][FFT_W-1:0])) begin
        fail($sformatf("bench reference and model differ at word %0d in %s", a, dir));
        break;
      end
    end
    check_image();
    $display("model case %s: %0d cycles", dir, cycles);
  endtask

  // runs
  task automatic run_forward();
    int cycles;
    random_image(1 << (FFT_W - 6));
    load_image(1'b0);
    check_image();
    transform(1'b0, 1'b0, 11'h003, cycles);
    check_image();
    $display("FIGURE fft_cycles %0d", cycles);
    random_image(1 << (FFT_W - 4));
    load_image(1'b1);
    checked_transform("forward random scale", 1'b0, 1'b0, $urandom_range(2047, 0));
    random_image(1 << (FFT_W - 8));
    load_image(1'b1);
    checked_transform("forward full scaling", 1'b0, 1'b0, 11'h7FF);
    if (ref_ovf) fail("bench: the no-overflow case saturated");
  endtask

  task automatic run_inverse();
    random_image(1 << (FFT_W - 2));
    load_image(1'b1);
    checked_transform("inverse", 1'b1, 1'b0, 11'h7FF);
    random_image(1 << (FFT_W - 6));
    load_image(1'b0);
    checked_transform("inverse random scale", 1'b1, 1'b0, $urandom_range(2047, 0));
    checked_transform("forward after inverse", 1'b0, 1'b0, 11'h7FF);
    checked_transform("inverse of forward", 1'b1, 1'b0, 11'h000);
  endtask

  task automatic run_stream();
    random_image(1 << (FFT_W - 5));
    load_image(1'b0);
    checked_transform("forward stream", 1'b0, 1'b1, 11'h01F);
    random_image(1 << (FFT_W - 3));
    load_image(1'b1);
    checked_transform("inverse stream", 1'b1, 1'b1, 11'h7FF);
    checked_transform("inverse stream again", 1'b1, 1'b1, $urandom_range(2047, 0));
  endtask

  task automatic run_saturation();
    int cycles;
    random_image((1 << (FFT_W - 1)) - 1);
    mem_re[5] = -(1 << (FFT_W - 1));
    load_image(1'b0);
    checked_transform("forward no scaling", 1'b0, 1'b0, 11'h000);
    if (!ref_ovf) fail("bench: the overflow case did not saturate");
    if (fft_ovf !== 1'b1) fail("fft_ovf not set");
    random_image(4);
    load_image(1'b0);
    checked_transform("small after overflow", 1'b0, 1'b0, 11'h7FF);
    if (fft_ovf !== 1'b1) fail("fft_ovf not sticky");
    fft_ovf_clear = 1'b1;
    tick();
    fft_ovf_clear = 1'b0;
    tick();
    if (fft_ovf !== 1'b0) fail("fft_ovf_clear did not clear the flag");
    checked_transform("inverse small", 1'b1, 1'b0, 11'h7FF);
    if (fft_ovf !== 1'b0) fail("fft_ovf set without saturation");
    random_image((1 << (FFT_W - 1)) - 1);
    load_image(1'b1);
    checked_transform("inverse stream no scaling", 1'b1, 1'b1, 11'h000);
    if (fft_ovf !== 1'b1) fail("fft_ovf not set by the stream stage");
    fft_clear = 1'b1;
    tick();
    fft_clear = 1'b0;
    tick();
    if (fft_ovf !== 1'b0) fail("fft_clear did not clear fft_ovf");
    // a full-scale impulse off word 0 is rotated past full scale in the first stage
    impulse_image(3, (1 << (FFT_W - 1)) - 1, -(1 << (FFT_W - 1)));
    load_image(1'b0);
    transform(1'b0, 1'b0, 11'h000, cycles);
    check_image();
    if (!ref_ovf) fail("bench: the rotated impulse did not saturate");
    if (fft_ovf !== 1'b1) fail("full-scale impulse: fft_ovf not set");
  endtask

  task automatic run_twiddle();
    int edges[10] = '{0, 1, 255, 256, 257, 511, 512, 767, 768, 1023};
    tw_check_table(1'b0);
    random_table();
    tw_write_table();
    tw_check_table(1'b1);
    random_image(1 << (FFT_W - 4));
    load_image(1'b0);
    checked_transform("forward random table", 1'b0, 1'b0, 11'h7FF);
    checked_transform("inverse random table", 1'b1, 1'b0, 11'h7FF);
    checked_transform("inverse stream random table", 1'b1, 1'b1, 11'h3FF);
    // an impulse at n takes twiddle k = n in the first forward stage
    std_table();
    tw_write_table();
    for (int i = 0; i < 10; i++) begin
      impulse_image(edges[i], 1 << (FFT_W - 3), -(1 << (FFT_W - 4)));
      load_image(1'b0);
      checked_transform($sformatf("impulse at %0d", edges[i]), 1'b0, 1'b0, 11'h003);
    end
    impulse_image(1024 + 256, 1 << (FFT_W - 3), 1 << (FFT_W - 5));
    load_image(1'b0);
    checked_transform("inverse impulse", 1'b1, 1'b0, 11'h7FF);
  endtask

  task automatic run_ports();
    int cycles;
    // write then read two cycles later, single lanes
    for (int i = 0; i < 64; i++) begin
      int a;
      int b;
      rd_exp_t e;
      a = $urandom_range(2047, 0);
      mem_re[a] = $urandom_range(255, 0) - 128;
      mem_im[a] = $urandom_range(255, 0) - 128;
      if (i[0]) begin
        ld_en = 2'b10;
        ld_addr1 = a;
        ld_data1 = pack(mem_re[a], mem_im[a]);
        ld_addr0 = $urandom;
        ld_data0 = $urandom;
      end else begin
        ld_en = 2'b01;
        ld_addr0 = a;
        ld_data0 = pack(mem_re[a], mem_im[a]);
        ld_addr1 = $urandom;
        ld_data1 = $urandom;
      end
      tick();
      ld_en = 2'b00;
      tick(LD_TO_RD - 1);
      b = i[1] ? 1 : 0;
      rd_en = b ? 2'b10 : 2'b01;
      if (b) rd_addr1 = a;
      else rd_addr0 = a;
      e.due = cyc + RD_DUE;
      e.lane = b;
      e.addr = a;
      e.re = mem_re[a];
      e.im = mem_im[a];
      rd_q.push_back(e);
      tick();
      rd_en = 2'b00;
    end
    tick(RD_DUE + 2);
    // loads and reads in one cycle on four different banks
    random_image(1 << (FFT_W - 4));
    load_image(1'b0);
    for (int i = 0; i < 512; i++) begin
      int la;
      int ra;
      rd_exp_t e;
      ra = 2 * i;
      // load pair: bit 10 flipped, same parity pattern, so all four banks differ
      la = ra ^ 11'h401;
      la = la & 11'h7FE;
      if (bank_of(la) == bank_of(ra) || bank_of(la) == bank_of(ra + 1)) la = la ^ 11'h006;
      if (bank_of(la) == bank_of(ra) || bank_of(la) == bank_of(ra + 1)) begin
        fail("bench: no four-bank pair");
        break;
      end
      rd_en = 2'b11;
      rd_addr0 = ra;
      rd_addr1 = ra + 1;
      e.due = cyc + RD_DUE;
      e.lane = 0;
      e.addr = ra;
      e.re = mem_re[ra];
      e.im = mem_im[ra];
      rd_q.push_back(e);
      e.lane = 1;
      e.addr = ra + 1;
      e.re = mem_re[ra + 1];
      e.im = mem_im[ra + 1];
      rd_q.push_back(e);
      if (la != ra && la != ra + 1 && la + 1 != ra) begin
        mem_re[la] = $urandom_range(99, 0);
        mem_im[la + 1] = $urandom_range(99, 0);
        ld_en = 2'b11;
        ld_addr0 = la;
        ld_addr1 = la + 1;
        ld_data0 = pack(mem_re[la], mem_im[la]);
        ld_data1 = pack(mem_re[la + 1], mem_im[la + 1]);
      end else ld_en = 2'b00;
      tick();
    end
    rd_en = 2'b00;
    ld_en = 2'b00;
    tick(RD_DUE + 2);
    check_image();
    // two reads and two loads per cycle on four different banks, each at a row
    // of its own, so that no bank can take a word meant for another
    begin
      int recent[$];
      for (int i = 0; i < 512; i++) begin
        int banks[4];
        int a[4];
        rd_exp_t e;
        for (int k = 0; k < 4; k++) banks[k] = k;
        banks.shuffle();
        for (int k = 0; k < 4; k++) begin
          do a[k] = addr_in_bank($urandom_range(2047, 0), banks[k]);
          while (k < 2 && a[k] inside {recent});
        end
        rd_en = 2'b11;
        rd_addr0 = a[0];
        rd_addr1 = a[1];
        for (int k = 0; k < 2; k++) begin
          e.due = cyc + RD_DUE;
          e.lane = k;
          e.addr = a[k];
          e.re = mem_re[a[k]];
          e.im = mem_im[a[k]];
          rd_q.push_back(e);
        end
        ld_en = i[2] ? 2'b11 : (i[0] ? 2'b10 : 2'b01);
        for (int k = 2; k < 4; k++) begin
          if (ld_en[k - 2]) begin
            mem_re[a[k]] = $urandom_range(255, 0) - 128;
            mem_im[a[k]] = $urandom_range(255, 0) - 128;
            recent.push_back(a[k]);
          end
        end
        ld_addr0 = a[2];
        ld_addr1 = a[3];
        ld_data0 = ld_en[0] ? pack(mem_re[a[2]], mem_im[a[2]]) : $urandom;
        ld_data1 = ld_en[1] ? pack(mem_re[a[3]], mem_im[a[3]]) : $urandom;
        tick();
        while (recent.size() > 2 * LD_TO_RD) void'(recent.pop_front());
      end
      rd_en = 2'b00;
      ld_en = 2'b00;
      tick(RD_DUE + 2);
    end
    check_image();
    // back-to-back transforms: start in the cycle after done
    transform(1'b0, 1'b0, 11'h7FF, cycles);
    transform(1'b1, 1'b0, 11'h000, cycles);
    transform(1'b0, 1'b1, 11'h003, cycles);
    check_image();
  endtask

  task automatic run_resets();
    int cycles;
    int wait_cycles;
    // fft_clear part-way through: engine idle, ovf clear, no done
    random_image((1 << (FFT_W - 1)) - 1);
    load_image(1'b0);
    wait_cycles = $urandom_range(XFORM_CYCLES - 20, 1100);
    fft_start = 1'b1;
    fft_scale = 11'h000;
    tick();
    fft_start = 1'b0;
    done_count = 0;
    tick(wait_cycles);
    fft_clear = 1'b1;
    tick();
    fft_clear = 1'b0;
    tick(2);
    if (fft_busy !== 1'b0) fail("fft_busy after fft_clear");
    if (fft_ovf !== 1'b0) fail("fft_ovf after fft_clear");
    tick(XFORM_CYCLES);
    if (done_count != 0) fail("fft_done after fft_clear");
    // a transform in the first cycle after the clear ends
    random_image(1 << (FFT_W - 5));
    load_image(1'b1);
    fft_clear = 1'b1;
    tick();
    fft_clear = 1'b0;
    checked_transform("after clear", 1'b0, 1'b0, 11'h003);
    // rst_n part-way through a stream transform: twiddles kept, engine idle
    random_table();
    tw_write_table();
    random_image(1 << (FFT_W - 4));
    load_image(1'b0);
    fft_start = 1'b1;
    fft_inverse = 1'b1;
    fft_stream = 1'b1;
    fft_scale = 11'h7FF;
    tick();
    fft_start = 1'b0;
    fo_ignore = 1'b1;
    tick($urandom_range(XFORM_CYCLES + 2, 10));
    fo_expect = 1'b0;
    fo_ignore = 1'b0;
    reset_pulse();
    if (fft_busy !== 1'b0) fail("fft_busy after rst_n");
    tw_check_table(1'b0);
    random_image(1 << (FFT_W - 4));
    load_image(1'b0);
    checked_transform("after rst_n, twiddles not reloaded", 1'b0, 1'b0, 11'h00F);
    // rst_n while idle keeps the banks
    reset_pulse();
    check_image();
    transform(1'b1, 1'b0, 11'h7FF, cycles);
    check_image();
  endtask

  task automatic run_model();
    string dir;
    int n;
    n = 0;
    if ($value$plusargs("case=%s", dir)) begin
      model_case(dir);
      n++;
    end
    if (n == 0) fail("no model case named (+case=DIR)");
  endtask

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us)) limit_us = 4000.0;
    #(limit_us * 1000.0);
    fail("watchdog: run did not finish");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "forward";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    first_cycles[0] = 0;
    first_cycles[1] = 0;
    cyc = 0;
    fo_expect = 1'b0;
    fo_ignore = 1'b0;
    idle_ports();
    rst_n = 1'b0;
    std_table();
    #(period_ns * 4.2);
    rst_n = 1'b1;
    tick(3);
    tw_write_table();
    case (test_name)
      "forward": run_forward();
      "inverse": run_inverse();
      "stream": run_stream();
      "saturation": run_saturation();
      "twiddle": run_twiddle();
      "ports": run_ports();
      "resets": run_resets();
      "model": run_model();
      default: fail({"unknown test ", test_name});
    endcase
    tick(4);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
