`timescale 1ns/1ps

// Self-checking testbench of the chip at its pins. It plays the host over SPI
// mode 0, a front-end on FE_CLK and the CAPTURE and RST_N lines, and compares
// what it reads back with the samples it drove, with the register map and with
// the reference model's case files under tests/cases. One run per +test=NAME.
module oderzo_tb;

  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONFIG = 12'h001;
  localparam logic [11:0] A_CONTROL = 12'h002;
  localparam logic [11:0] A_STATUS = 12'h003;
  localparam logic [11:0] A_IRQ_EN = 12'h004;
  localparam logic [11:0] A_IRQ_STATUS = 12'h005;
  localparam logic [11:0] A_SCALE_FWD = 12'h006;
  localparam logic [11:0] A_SCALE_INV = 12'h007;
  localparam logic [11:0] A_SCALE_CODE = 12'h008;
  localparam logic [11:0] A_FE_CTRL = 12'h009;
  localparam logic [11:0] A_BIN_CYCLES = 12'h00A;
  localparam logic [11:0] A_CODE_CYCLES = 12'h00B;
  localparam logic [11:0] A_TWID = 12'h100;
  localparam logic [11:0] A_ASSIST = 12'h200;
  localparam logic [11:0] A_RESULT = 12'h240;
  localparam logic [11:0] A_CAP = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h0DE2_0001;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_004F;
  localparam logic [31:0] SCALE_FWD_RESET = 32'h000;
  localparam logic [31:0] SCALE_INV_RESET = 32'h7E0;
  localparam logic [31:0] SCALE_CODE_RESET = 32'h007;

  // CONTROL bits
  localparam logic [31:0] C_START = 32'h1;
  localparam logic [31:0] C_CAPTURE = 32'h2;
  localparam logic [31:0] C_SOFT_RESET = 32'h4;
  localparam logic [31:0] C_ABORT = 32'h8;

  // STATUS bits
  localparam int S_BUSY = 0;
  localparam int S_CAP_BUSY = 1;
  localparam int S_CAP_VALID = 2;
  localparam int S_START_PENDING = 3;
  localparam int S_FE_READY = 4;
  localparam int S_CAP_REFUSED = 8;
  localparam int S_START_REFUSED = 9;
  localparam int S_FFT_OVF = 10;
  localparam int S_COH_SAT = 11;
  localparam int S_CODE_SAT = 12;
  localparam int S_WINDOW_REFUSED = 13;
  localparam logic [31:0] STICKY = 32'h3F00;

  // IRQ bits
  localparam int I_SEARCH_DONE = 0;
  localparam int I_CAP_DONE = 1;
  localparam int I_ERROR = 2;
  localparam int I_SAT_DONE = 3;

  real core_ns;
  real fe_ns;
  real sclk_half;
  real mosi_delay;
  string test_name;
  string cases;
  int seed;
  int errors;

  logic [1:0] FE_I;
  logic [1:0] FE_Q;
  logic FE_CLK;
  wire FE_EN;
  logic RST_N;
  logic CAPTURE;
  logic SCLK;
  logic CS_N;
  logic MOSI;
  wire MISO;
  wire IRQ_N;
  logic CORE_CLK;
  logic TEST_MODE;
  logic SCAN_EN;
  logic [3:0] SCAN_IN;
  wire [3:0] SCAN_OUT;

  oderzo dut (
    .FE_I      (FE_I),
    .FE_Q      (FE_Q),
    .FE_CLK    (FE_CLK),
    .FE_EN     (FE_EN),
    .RST_N     (RST_N),
    .CAPTURE   (CAPTURE),
    .SCLK      (SCLK),
    .CS_N      (CS_N),
    .MOSI      (MOSI),
    .MISO      (MISO),
    .IRQ_N     (IRQ_N),
    .CORE_CLK  (CORE_CLK),
    .TEST_MODE (TEST_MODE),
    .SCAN_EN   (SCAN_EN),
    .SCAN_IN   (SCAN_IN),
    .SCAN_OUT  (SCAN_OUT)
  );

  task automatic fail(input string msg);
    errors++;
    $display("BENCH FAIL %0t %s: %s", $time, test_name, msg);
    $error("%s", msg);
  endtask

  task automatic check_eq(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) fail($sformatf("%s: read %h, expected %h", what, got, want));
  endtask

  // core clock
  initial begin
    CORE_CLK = 1'b0;
    forever begin
      #(core_ns / 2.0);
      CORE_CLK = ~CORE_CLK;
    end
  end

  // front-end: FE_CLK runs while FE_EN is high (mode 0), or is forced stopped (1) or running (2)
  int fe_mode;
  int fe_edge;
  realtime fe_edge_time;
  realtime fe_edge_times[256];
  event fe_rise;

  logic [31:0] drive_words[2048];
  int drive_start;
  int drive_len;
  bit drive_on;

  function automatic logic [3:0] pattern(input int e);
    logic [31:0] x;
    x = e * 32'h9E37_79B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    return x[3:0];
  endfunction

  function automatic logic [3:0] fe_sample(input int e);
    int n;
    if (drive_on && e >= drive_start && e < drive_start + drive_len) begin
      n = e - drive_start;
      return drive_words[n >> 3][4 * (n & 7) +: 4];
    end
    return pattern(e);
  endfunction

  // capture word whose first sample came on edge e
  function automatic logic [31:0] sample_word(input int e);
    logic [31:0] w;
    for (int j = 0; j < 8; j++) w[4 * j +: 4] = fe_sample(e + j);
    return w;
  endfunction

  function automatic bit fe_running();
    return fe_mode == 2 || (fe_mode == 0 && FE_EN === 1'b1);
  endfunction

  initial begin
    real d;
    FE_CLK = 1'b0;
    fe_edge = 0;
    {FE_I, FE_Q} = fe_sample(1);
    #1;
    forever begin
      while (!fe_running()) #(fe_ns / 4.0);
      FE_CLK = 1'b1;
      fe_edge++;
      fe_edge_time = $realtime;
      fe_edge_times[fe_edge % 256] = $realtime;
      ->fe_rise;
      d = 2.0 + $urandom_range(1080, 0) / 10.0;
      #(d);
      {FE_I, FE_Q} = fe_sample(fe_edge + 1);
      #(fe_ns / 2.0 - d);
      FE_CLK = 1'b0;
      #(fe_ns / 2.0);
    end
  end

  task automatic wait_fe_edge(input int e);
    while (fe_edge < e) @(fe_rise);
  endtask

  // SPI host, mode 0
  logic [31:0] wbuf[4096];
  logic [31:0] rbuf[4096];
  int spi_rises;
  event spi_rise;

  // Frames are shifted by the one host process below; tasks hand it a request and wait.
  logic [15:0] rq_header;
  int rq_words;
  bit rq_read;
  real rq_cs_after;
  bit rq_pending;
  bit rq_abort;

  task automatic spi_frame(input logic [15:0] header, input int nwords, input bit is_read, input real cs_after);
    wait (!rq_pending);
    rq_header = header;
    rq_words = nwords;
    rq_read = is_read;
    rq_cs_after = cs_after;
    rq_pending = 1'b1;
    wait (!rq_pending);
  endtask

  // the host gives up a frame part-way
  // RST_N for its minimum length, `delay` after SCLK rise number e
  task automatic rst_after_rise(input int e, input real delay);
    while (spi_rises < e) @(spi_rise);
    #(delay);
    rst_pulse();
  endtask

  task automatic abort_frame();
    rq_abort = 1'b1;
    wait (!rq_pending);
    rq_abort = 1'b0;
  endtask

  // IRQ model: IRQ_EN and IRQ_STATUS as the host has written them and as the
  // events that the bench has seen have set them
  logic [3:0] irq_en_model;
  logic [3:0] irq_status_model;
  logic [7:0] valid_seen;
  bit frame_reset;

  always @(negedge RST_N) begin
    irq_en_model = 4'h0;
    irq_status_model = 4'h0;
    frame_reset = 1'b1;
  end

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      A_IRQ_EN: irq_en_model = data[3:0];
      A_IRQ_STATUS: irq_status_model &= ~data[3:0];
      A_CONTROL: if (data[2]) irq_status_model = 4'h0;
      default: ;
    endcase
  endtask

  task automatic model_event(input int b);
    irq_status_model[b] = 1'b1;
  endtask

  // satellite k's valid bit, known from the timing before it can be read
  task automatic model_satellite(input int k);
    model_event(I_SAT_DONE);
    valid_seen[k] = 1'b1;
  endtask

  // header, then wbuf words (write) or 8 dummy bits and words into rbuf (read)
  initial begin : spi_host
    int nbits;
    int skip;
    bit next;
    bit got;
    rq_pending = 1'b0;
    rq_abort = 1'b0;
    forever begin
      wait (rq_pending);
      nbits = 16 + (rq_read ? 8 : 0) + 32 * rq_words;
      skip = rq_read ? 24 : nbits;
      CS_N = 1'b0;
      MOSI = rq_header[15];
      frame_reset = 1'b0;
      #(sclk_half);
      for (int i = 0; i < nbits && !rq_abort; i++) begin
        SCLK = 1'b1;
        got = MISO;
        spi_rises++;
        ->spi_rise;
        if (i >= skip) rbuf[(i - skip) / 32][31 - ((i - skip) % 32)] = got;
        else if (got !== 1'b0) fail($sformatf("MISO %b outside read data, bit %0d of a frame", got, i));
        if (i + 1 < 16) next = rq_header[14 - i];
        else if (!rq_read && i + 1 < nbits) next = wbuf[(i + 1 - 16) / 32][31 - ((i + 1 - 16) % 32)];
        else next = 1'b0;
        if (i == nbits - 1 && rq_cs_after >= 0.0) begin
          #(rq_cs_after);
          CS_N = 1'b1;
          #(sclk_half - rq_cs_after);
        end else begin
          #(mosi_delay);
          MOSI = next;
          #(sclk_half - mosi_delay);
        end
        SCLK = 1'b0;
        #(sclk_half);
      end
      CS_N = 1'b1;
      SCLK = 1'b0;
      MOSI = 1'b0;
      #(2.0 * sclk_half);
      if (!rq_read && !rq_abort && !frame_reset) for (int w = 0; w < rq_words; w++) model_write(rq_header[11:0] + w[11:0], wbuf[w]);
      rq_pending = 1'b0;
    end
  end

  task automatic write_burst(input logic [11:0] addr, input int n, input real cs_after = -1.0);
    spi_frame({4'b1000, addr}, n, 1'b0, cs_after);
  endtask

  task automatic read_burst(input logic [11:0] addr, input int n);
    spi_frame({4'b0000, addr}, n, 1'b1, -1.0);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    wbuf[0] = data;
    write_burst(addr, 1);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    read_burst(addr, 1);
    data = rbuf[0];
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    if ((got & mask) !== (want & mask)) fail($sformatf("%s (0x%03h): read %h, expected %h under mask %h", what, addr, got, want, mask));
  endtask

  function automatic logic [31:0] status_bit(input int b);
    return 32'h1 << b;
  endfunction

  task automatic read_status(output logic [31:0] s);
    reg_read(A_STATUS, s);
  endtask

  // poll STATUS until (STATUS & mask) == want
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input real limit_us, input string what);
    logic [31:0] s;
    realtime t0;
    t0 = $realtime;
    forever begin
      read_status(s);
      if ((s & mask) == want) return;
      if ($realtime - t0 > limit_us * 1000.0) begin
        fail($sformatf("%s: STATUS %h after %0.1f us", what, s, limit_us));
        return;
      end
      #(1000.0);
    end
  endtask

  task automatic wait_irq(input real limit_us, input string what);
    realtime t0;
    t0 = $realtime;
    while (IRQ_N !== 1'b0) begin
      if ($realtime - t0 > limit_us * 1000.0) begin
        fail($sformatf("%s: no IRQ_N within %0.1f us", what, limit_us));
        return;
      end
      #(100.0);
    end
  endtask

  // pins and checks that hold at all times
  realtime cs_high_since;
  always @(posedge CS_N) cs_high_since = $realtime;

  always @(posedge CORE_CLK) begin
    // judge MISO only once RST_N has acted
    if ($realtime >= 50.0) begin
      if (CS_N === 1'b1 && $realtime - cs_high_since > 20.0 && MISO !== 1'b0) fail($sformatf("MISO %b while CS_N is high", MISO));
      if (RST_N === 1'b0 && MISO !== 1'b0) fail("MISO not 0 while RST_N is low");
    end
  end

  // resets
  task automatic rst_pulse(input real low_ns = 1000.0);
    RST_N = 1'b0;
    #(low_ns);
    RST_N = 1'b1;
    #(100.0);
  endtask


  // registers after RST_N
  task automatic check_reset_values(input string when);
    logic [31:0] s;
    read_burst(A_ID, 12);
    check_eq({when, ": ID"}, rbuf[0], ID_VALUE);
    check_eq({when, ": CONFIG"}, rbuf[1], CONFIG_RESET);
    check_eq({when, ": CONTROL"}, rbuf[2], 32'h0);
    if ((rbuf[3] & ~status_bit(S_FE_READY)) !== 32'h0) fail($sformatf("%s: STATUS %h", when, rbuf[3]));
    check_eq({when, ": IRQ_EN"}, rbuf[4], 32'h0);
    check_eq({when, ": IRQ_STATUS"}, rbuf[5], 32'h0);
    check_eq({when, ": SCALE_FWD"}, rbuf[6], SCALE_FWD_RESET);
    check_eq({when, ": SCALE_INV"}, rbuf[7], SCALE_INV_RESET);
    check_eq({when, ": SCALE_CODE"}, rbuf[8], SCALE_CODE_RESET);
    check_eq({when, ": FE_CTRL"}, rbuf[9], 32'h0);
    check_eq({when, ": BIN_CYCLES"}, rbuf[10], 32'h0);
    check_eq({when, ": CODE_CYCLES"}, rbuf[11], 32'h0);
    if (IRQ_N !== 1'b1) fail({when, ": IRQ_N low"});
    if (FE_EN !== 1'b0) fail({when, ": FE_EN high"});
    for (int s = 0; s < 8; s++) begin
      read_burst(A_RESULT + 8 * s, 1);
      if (rbuf[0][31] !== 1'b0) fail($sformatf("%s: result %0d valid", when, s));
    end
  endtask

  // front-end start and capture alignment
  int fe_phase;
  int cap_lead;

  task automatic fe_start();
    reg_write(A_FE_CTRL, 32'h1);
    wait_status(status_bit(S_FE_READY), status_bit(S_FE_READY), 20.0, "FE_READY after FE_EN");
  endtask

  // first edge at or after e whose sample sits in slot `slot` of the packer
  function automatic int edge_in_slot(input int e, input int slot);
    int r;
    r = e;
    while (((r - fe_phase) % 8 + 8) % 8 != slot) r++;
    return r;
  endfunction

  task automatic raise_capture_at(input int e);
    wait_fe_edge(e);
    #(20.0);
    CAPTURE = 1'b1;
    #(120.0);
    CAPTURE = 1'b0;
  endtask

  // a capture stopped by ABORT after some words; returns the edge of its first sample
  task automatic probe_capture(input int raise_edge, input int nwords, output int first);
    int found;
    raise_capture_at(raise_edge);
    wait_fe_edge(raise_edge + 8 * nwords + 24);
    reg_write(A_CONTROL, C_ABORT);
    read_burst(A_CAP, nwords);
    found = 0;
    first = 0;
    for (int e = raise_edge - 24; e <= raise_edge + 24 && found == 0; e++) begin
      bit ok;
      ok = 1'b1;
      for (int w = 0; w < nwords; w++) if (rbuf[w] !== sample_word(e + 8 * w)) ok = 1'b0;
      if (ok) begin
        found = 1;
        first = e;
      end
    end
    if (found == 0) begin
      fail($sformatf("capture raised at FE edge %0d holds none of the samples driven near it (word 0 %h, word 1 %h)", raise_edge, rbuf[0], rbuf[1]));
      first = raise_edge;
    end
  endtask

  // find the packer's word phase, then where a capture raised mid-word starts
  task automatic calibrate();
    int first;
    int r;
    probe_capture(fe_edge + 12, 4, first);
    fe_phase = first % 8;
    r = edge_in_slot(fe_edge + 12, 4);
    probe_capture(r, 4, first);
    cap_lead = first - r;
    if (cap_lead < -7 || cap_lead > 8) fail($sformatf("a capture raised in slot 4 starts %0d samples from it", cap_lead));
    $display("capture alignment: word phase %0d, a capture raised at slot 4 starts %0d samples later", fe_phase, cap_lead);
    reg_write(A_STATUS, STICKY);
    reg_write(A_IRQ_STATUS, 32'h7);
  endtask

  function automatic int cap_words(input int ms);
    return (ms * 4092 + 7) / 8;
  endfunction

  // a full capture; with use_case the case samples are driven into it
  task automatic capture(input int ms, input bit use_case, output int first);
    int r;
    r = edge_in_slot(fe_edge + 16, 4);
    first = r + cap_lead;
    if (use_case) begin
      drive_start = first;
      drive_len = 8 * cap_words(ms);
      drive_on = 1'b1;
    end
    raise_capture_at(r);
    wait_fe_edge(first + 8 * cap_words(ms) + 8);
    wait_status(status_bit(S_CAP_BUSY) | status_bit(S_CAP_VALID), status_bit(S_CAP_VALID), 20.0, $sformatf("%0d ms capture end", ms));
  endtask

  // compare capture words from..from+n-1 with the samples driven
  task automatic check_capture(input int first, input int from, input int n, input string what);
    int bad;
    bad = 0;
    while (n > 0) begin
      int chunk;
      chunk = n > 1024 ? 1024 : n;
      read_burst(A_CAP + from[11:0], chunk);
      for (int w = 0; w < chunk; w++) begin
        if (rbuf[w] !== sample_word(first + 8 * (from + w))) begin
          if (bad < 5) fail($sformatf("%s: capture word %0d is %h, expected %h", what, from + w, rbuf[w], sample_word(first + 8 * (from + w))));
          bad++;
        end
      end
      from += chunk;
      n -= chunk;
    end
  endtask

  // spot check of a whole capture: every stride-th word and the last two
  task automatic check_capture_spread(input int first, input int n, input int stride, input string what);
    for (int w = stride / 2; w < n - 2; w += stride) check_capture(first, w, 1, what);
    check_capture(first, n - 2, 2, what);
  endtask

  // model case: one search written by the reference model (config.hex holds CONFIG,
  // SCALE_FWD, SCALE_INV, SCALE_CODE and FFT_W; assist.hex 8 x 6 words; results.hex
  // 8 x 5 words; status.hex the sticky flags; samples.hex one sample a line)
  logic [31:0] case_twid[256];
  logic [31:0] case_assist[64];
  logic [31:0] case_file_assist[48];
  logic [31:0] case_regs[5];
  logic [31:0] case_cap[2048];
  logic [7:0] case_samples[16384];
  logic [31:0] case_result[40];
  logic [31:0] case_status[1];
  logic [31:0] case_cycles[2];
  int case_cap_ms;

  localparam int BENCH_FFT_W = 13;
  localparam logic [31:0] NO_WORD = 32'hA5C3_0FF1;

  task automatic load_case(input string dir, output bit ok);
    int n;
    ok = 1'b1;
    // a file that is missing or short leaves these marks behind
    foreach (case_twid[i]) case_twid[i] = NO_WORD;
    foreach (case_file_assist[i]) case_file_assist[i] = NO_WORD;
    foreach (case_regs[i]) case_regs[i] = NO_WORD;
    foreach (case_cap[i]) case_cap[i] = NO_WORD;
    foreach (case_samples[i]) case_samples[i] = 8'hFF;
    foreach (case_result[i]) case_result[i] = NO_WORD;
    case_status[0] = NO_WORD;
    case_cycles[1] = NO_WORD;
    $readmemh({dir, "/twiddle.hex"}, case_twid);
    $readmemh({dir, "/assist.hex"}, case_file_assist);
    $readmemh({dir, "/config.hex"}, case_regs);
    $readmemh({dir, "/capture.hex"}, case_cap);
    $readmemh({dir, "/samples.hex"}, case_samples);
    $readmemh({dir, "/results.hex"}, case_result);
    $readmemh({dir, "/status.hex"}, case_status);
    $readmemh({dir, "/cycles.hex"}, case_cycles);
    case_cap_ms = case_regs[0][1:0] + 1;
    n = case_regs[0] === NO_WORD ? 1 : cap_words(case_cap_ms);
    if (case_twid[255] === NO_WORD || case_file_assist[47] === NO_WORD || case_regs[4] === NO_WORD || case_result[39] === NO_WORD || case_status[0] === NO_WORD || case_cycles[1] === NO_WORD || case_cap[n - 1] === NO_WORD || case_samples[8 * n - 1] === 8'hFF) begin
      fail({"missing or incomplete model case ", dir});
      ok = 1'b0;
      return;
    end
    if (case_regs[4] != BENCH_FFT_W) fail($sformatf("%s was made for FFT_W %0d, the design has %0d", dir, case_regs[4], BENCH_FFT_W));
    // the packed capture must follow the capture word format
    for (int i = 0; i < 8 * n; i++) begin
      if ({4'h0, case_cap[i >> 3][4 * (i & 7) +: 4]} !== case_samples[i]) begin
        fail($sformatf("%s: capture word %0d does not pack sample %0d", dir, i >> 3, i));
        ok = 1'b0;
        return;
      end
    end
    for (int sat = 0; sat < 8; sat++) begin
      for (int w = 0; w < 8; w++) case_assist[8 * sat + w] = w < 6 ? case_file_assist[6 * sat + w] : 32'h0;
    end
    for (int i = 0; i < 2048; i++) drive_words[i] = case_cap[i];
  endtask

  logic [31:0] twid_loaded[256];

  task automatic write_twid(input bit from_case);
    for (int k = 0; k < 256; k++) wbuf[k] = case_twid[k];
    for (int k = 0; k < 256; k++) twid_loaded[k] = case_twid[k];
    write_burst(A_TWID, 256);
  endtask

  function automatic bit twid_differs();
    for (int k = 0; k < 256; k++) if (twid_loaded[k] !== case_twid[k]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic apply_case(input bit with_twid);
    if (with_twid) write_twid(1'b1);
    for (int i = 0; i < 64; i++) wbuf[i] = case_assist[i];
    write_burst(A_ASSIST, 64);
    reg_write(A_CONFIG, case_regs[0]);
    for (int i = 0; i < 3; i++) wbuf[i] = case_regs[1 + i];
    write_burst(A_SCALE_FWD, 3);
  endtask

  int last_bin_cycles;
  int last_code_cycles;

  // compare the result file and the sticky flags with the case
  task automatic check_results(input string what);
    logic [31:0] s;
    read_burst(A_RESULT, 64);
    for (int i = 0; i < 64; i++) begin
      if (case_assist[8 * (i / 8)][7] == 1'b0) begin
        // a start clears only the valid bit of a satellite that is not searched
        if (i % 8 == 0 && rbuf[i][31] !== 1'b0) fail($sformatf("%s: satellite %0d not searched but valid", what, i / 8));
      end else if ((i % 8) >= 5) begin
        if (rbuf[i] !== 32'h0) fail($sformatf("%s: result word 0x%03h reads %h, not 0", what, A_RESULT + i, rbuf[i]));
      end else if (rbuf[i] !== case_result[5 * (i / 8) + i % 8]) fail($sformatf("%s: satellite %0d word %0d is %h, model %h", what, i / 8, i % 8, rbuf[i], case_result[5 * (i / 8) + i % 8]));
    end
    read_status(s);
    if ((s & 32'h1C00) !== (case_status[0] & 32'h1C00)) fail($sformatf("%s: STATUS flags %h, model %h", what, s & 32'h1C00, case_status[0] & 32'h1C00));
    read_burst(A_BIN_CYCLES, 2);
    last_bin_cycles = rbuf[0];
    last_code_cycles = rbuf[1];
    if (last_bin_cycles < case_cycles[0]) fail($sformatf("%s: BIN_CYCLES %0d, below the schedule's %0d", what, last_bin_cycles, case_cycles[0]));
    if (last_code_cycles < case_cycles[1]) fail($sformatf("%s: CODE_CYCLES %0d, below the schedule's %0d", what, last_code_cycles, case_cycles[1]));
    $display("%s: BIN_CYCLES %0d (schedule %0d), CODE_CYCLES %0d (schedule %0d)", what, last_bin_cycles, case_cycles[0], last_code_cycles, case_cycles[1]);
  endtask

  // start a search and wait for its end
  task automatic search(input real limit_us, input string what);
    reg_write(A_IRQ_STATUS, 32'h7);
    reg_write(A_IRQ_EN, 32'h1);
    reg_write(A_CONTROL, C_START);
    wait_irq(limit_us, what);
    expect_reg(A_IRQ_STATUS, 32'h1, 32'h1, {what, ": IRQ_STATUS.SEARCH_DONE"});
    expect_reg(A_STATUS, 32'h0, status_bit(S_BUSY), {what, ": STATUS.BUSY after the search"});
    reg_write(A_IRQ_STATUS, 32'h7);
    if (IRQ_N !== 1'b1) fail({what, ": IRQ_N low after clearing IRQ_STATUS"});
  endtask

  function automatic real search_limit_us();
    int n;
    int nbins;
    int sats;
    n = case_regs[0][3:2] + 1;
    nbins = case_regs[0][6:4] + 1;
    sats = 0;
    for (int s = 0; s < 8; s++) sats += case_assist[8 * s][7];
    return 50.0 + sats * (13000 + nbins * (n * 15000 + 15000)) * core_ns / 1000.0;
  endfunction

  // one model case from capture to results
  task automatic run_case(input string dir, input bit with_twid, input bit capture_again, output bit ok);
    int first;
    load_case(dir, ok);
    if (!ok) return;
    if (!with_twid && twid_differs()) begin
      $display("%s has other twiddles: loading them", dir);
      with_twid = 1'b1;
    end
    apply_case(with_twid);
    if (capture_again) begin
      capture(case_cap_ms, 1'b1, first);
      check_capture(first, 0, 4, {dir, " capture start"});
      check_capture_spread(first, cap_words(case_cap_ms), 97, {dir, " capture"});
    end
    reg_write(A_STATUS, STICKY);
    search(search_limit_us(), dir);
    check_results(dir);
  endtask

  // power-up: reset, release, first access 100 ns later
  task automatic power_up();
    RST_N = 1'b0;
    CAPTURE = 1'b0;
    SCLK = 1'b0;
    CS_N = 1'b1;
    MOSI = 1'b0;
    #(1000.0);
    RST_N = 1'b1;
    #(100.0);
  endtask

  // standard twiddles
  task automatic std_twid();
    real ang;
    for (int m = 0; m < 256; m++) begin
      logic [15:0] c;
      logic [15:0] s;
      ang = 2.0 * 3.14159265358979323846 * m / 2048.0;
      c = $rtoi($cos(ang) * 16384.0 + 0.5);
      s = $rtoi($sin(ang) * 16384.0 + 0.5);
      case_twid[m] = {c, s};
    end
  endtask

  // random but legal assistance for satellite 0 only
  task automatic random_assist(input int sats);
    for (int i = 0; i < 64; i++) case_assist[i] = 32'h0;
    for (int s = 0; s < sats; s++) begin
      case_assist[8 * s] = 32'h80 | $urandom_range(31, 0);
      case_assist[8 * s + 1] = 32'h100_0000 | ($urandom & 32'hFF_FFFF);
      case_assist[8 * s + 2] = $urandom;
      case_assist[8 * s + 3] = $urandom;
      case_assist[8 * s + 4] = $urandom_range(65535, 0) - 32768;
      case_assist[8 * s + 5] = $urandom_range(16383, 0);
    end
  endtask

  // ---------------------------------------------------------------- runs

  task automatic run_workload();
    bit ok;
    int first;
    power_up();
    fe_start();
    calibrate();
    run_case({cases, "/workload_4ms"}, 1'b1, 1'b1, ok);
    if (ok) begin
      $display("FIGURE bin_cycles %0d", last_bin_cycles);
      $display("FIGURE code_cycles %0d", last_code_cycles);
      if (last_bin_cycles > 80000) fail($sformatf("4 ms bin took %0d cycles, over 20,000 per ms", last_bin_cycles));
    end
  endtask

  // 1, 2 and 3 ms bins
  task automatic run_bins();
    bit ok;
    power_up();
    fe_start();
    calibrate();
    run_case({cases, "/bin_1ms"}, 1'b1, 1'b1, ok);
    if (ok) $display("FIGURE bin1_cycles %0d", last_bin_cycles);
    run_case({cases, "/bin_2ms"}, 1'b0, 1'b1, ok);
    if (ok) $display("FIGURE bin2_cycles %0d", last_bin_cycles);
    if (ok && last_bin_cycles > 40000) fail($sformatf("2 ms bin took %0d cycles, over 20,000 per ms", last_bin_cycles));
    run_case({cases, "/bin_3ms"}, 1'b0, 1'b1, ok);
    if (ok) $display("FIGURE bin3_cycles %0d", last_bin_cycles);
    if (ok && last_bin_cycles > 60000) fail($sformatf("3 ms bin took %0d cycles, over 20,000 per ms", last_bin_cycles));
  endtask

  // short capture check: a capture aborted after n words must hold exactly the samples driven
  task automatic quick_capture_check(input string what);
    int r;
    int first;
    r = edge_in_slot(fe_edge + 12, 4);
    probe_capture(r, 16, first);
    if (first != r + cap_lead) fail($sformatf("%s: capture started at FE edge %0d, expected %0d", what, first, r + cap_lead));
    reg_write(A_STATUS, STICKY);
  endtask

  // RST_N alone: mid-traffic, first access after it, each cycle of each crossing
  task automatic run_rst();
    int e;
    power_up();
    check_reset_values("power-up");
    // random start state: registers, front-end, a capture and a frame in flight
    std_twid();
    write_twid(1'b1);
    random_assist(8);
    for (int i = 0; i < 64; i++) wbuf[i] = case_assist[i];
    write_burst(A_ASSIST, 64);
    reg_write(A_CONFIG, $urandom & 32'h7F);
    reg_write(A_IRQ_EN, 32'h7);
    wbuf[0] = $urandom;
    wbuf[1] = $urandom;
    wbuf[2] = $urandom;
    write_burst(A_SCALE_FWD, 3);
    fe_start();
    calibrate();
    reg_write(A_CONFIG, 32'h4F);
    reg_write(A_CONTROL, C_CAPTURE);
    fork
      read_burst(A_ASSIST, 40);
      begin
        #($urandom_range(60000, 2000) / 10.0);
        RST_N = 1'b0;
      end
    join_any
    wait (RST_N === 1'b0);
    #(1000.0);
    disable fork;
    abort_frame();
    RST_N = 1'b1;
    #(100.0);
    check_reset_values("RST_N during a capture and a read");
    // twiddles survive
    read_burst(A_TWID, 256);
    for (int k = 0; k < 256; k++) if (rbuf[k] !== case_twid[k]) fail($sformatf("TWID %0d lost across RST_N: %h", k, rbuf[k]));
    fe_start();
    calibrate();
    quick_capture_check("first capture after RST_N");

    // write request crossing: RST_N in each core cycle after a write's last edge
    for (int k = 0; k < 12; k++) begin
      wbuf[0] = 32'h2AA;
      e = spi_rises;
      fork
        write_burst(A_SCALE_INV, 1, 3.0);
        rst_after_rise(e + 48, k * core_ns * 0.93 + 0.4);
      join
      expect_reg(A_SCALE_INV, SCALE_INV_RESET, 32'hFFFF_FFFF, $sformatf("SCALE_INV, RST_N %0d cycles after a write", k));
      reg_write(A_SCALE_INV, 32'h155);
      expect_reg(A_SCALE_INV, 32'h155, 32'hFFFF_FFFF, $sformatf("SCALE_INV written after RST_N %0d", k));
      expect_reg(A_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after the write sweep");
    end

    // read request and answer crossing: RST_N in each core cycle after the header
    for (int k = 0; k < 14; k++) begin
      e = spi_rises;
      fork
        read_burst(A_ID, 2);
        begin
          while (spi_rises < e + 16) @(spi_rise);
          #(k * core_ns * 3.1 + 0.7);
          RST_N = 1'b0;
        end
      join_any
      wait (RST_N === 1'b0);
      disable fork;
      abort_frame();
        #(1000.0);
      RST_N = 1'b1;
      #(100.0);
      read_burst(A_ID, 2);
      check_eq($sformatf("ID after RST_N in a read, step %0d", k), rbuf[0], ID_VALUE);
      check_eq($sformatf("CONFIG after RST_N in a read, step %0d", k), rbuf[1], CONFIG_RESET);
    end

    // capture word crossing: RST_N in each core cycle after a word's last sample
    fe_mode = 2;
    fe_start();
    calibrate();
    for (int k = 0; k < 10; k++) begin
      reg_write(A_CONTROL, C_CAPTURE);
      e = edge_in_slot(fe_edge + 4, 7);
      wait_fe_edge(e);
      #(k * core_ns * 1.01 + 0.3);
      rst_pulse();
      expect_reg(A_STATUS, 32'h0, 32'hFFFF_FFEF, $sformatf("STATUS after RST_N in a capture word, step %0d", k));
      fe_start();
      calibrate();
      quick_capture_check($sformatf("capture after RST_N in a capture word, step %0d", k));
    end

    // CAPTURE synchronizer: RST_N in each core cycle after the rising edge
    for (int k = 0; k < 6; k++) begin
      CAPTURE = 1'b1;
      #(k * core_ns + 1.1);
      RST_N = 1'b0;
      CAPTURE = 1'b0;
      #(1000.0);
      RST_N = 1'b1;
      #(100.0);
      expect_reg(A_STATUS, 32'h0, 32'hFFFF_FFEF, $sformatf("STATUS after RST_N in a CAPTURE edge, step %0d", k));
    end

    // CAPTURE held high through RST_N
    CAPTURE = 1'b1;
    #(500.0);
    rst_pulse();
    #(3000.0);
    wait_status(status_bit(S_FE_READY), status_bit(S_FE_READY), 20.0, "FE_READY with CAPTURE held high");
    read_burst(A_STATUS, 3);
    $display("CAPTURE held high through RST_N: STATUS %h, IRQ_STATUS %h", rbuf[0], rbuf[2]);
    check_eq("STATUS with CAPTURE held high through RST_N", rbuf[0], status_bit(S_FE_READY));
    check_eq("IRQ_STATUS with CAPTURE held high through RST_N", rbuf[2], 32'h0);
    reg_write(A_STATUS, STICKY);
    reg_write(A_IRQ_STATUS, 32'hF);

    // a rising edge after it
    CAPTURE = 1'b0;
    #(200.0);
    CAPTURE = 1'b1;
    #(200.0);
    CAPTURE = 1'b0;
    expect_reg(A_STATUS, status_bit(S_CAP_BUSY) | status_bit(S_FE_READY), 32'hFFFF_FFFF, "CAPTURE rising after being held through RST_N");
    reg_write(A_CONTROL, C_ABORT);

    fe_start();
    calibrate();
    quick_capture_check("capture at the end");

    // RST_N with FE_CLK stopped by FE_EN, the front-end's normal behaviour
    fe_mode = 0;
    rst_pulse();
    expect_reg(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS with FE_CLK stopped after RST_N");
    fe_start();
    calibrate();
    quick_capture_check("capture after FE_CLK restarts");
  endtask

  // soft reset alone, and with RST_N
  task automatic run_soft();
    logic [31:0] keep[64];
    int e;
    int first;
    power_up();
    std_twid();
    write_twid(1'b1);
    random_assist(1);
    for (int i = 0; i < 64; i++) wbuf[i] = case_assist[i];
    write_burst(A_ASSIST, 64);
    fe_start();
    calibrate();
    // a finished search leaves results and counters
    reg_write(A_CONFIG, 32'h0000_0000);
    capture(1, 1'b0, first);
    search(2000.0, "search before the soft reset");
    expect_reg(A_RESULT, 32'h8000_0000, 32'h8000_0000, "result valid after a search");
    reg_write(A_IRQ_EN, 32'h5);
    wbuf[0] = 32'h2AB;
    wbuf[1] = 32'h3CD;
    wbuf[2] = 32'h1EF;
    write_burst(A_SCALE_FWD, 3);
    reg_write(A_CONFIG, 32'h0000_0012);
    reg_write(A_CONTROL, C_START);
    reg_write(A_CONTROL, C_START);
    expect_reg(A_STATUS, status_bit(S_BUSY) | status_bit(S_START_REFUSED), status_bit(S_BUSY) | status_bit(S_START_REFUSED), "second START refused");
    // soft reset mid-search
    #(20000.0);
    reg_write(A_CONTROL, C_SOFT_RESET);
    read_burst(A_ID, 12);
    check_eq("ID after soft reset", rbuf[0], ID_VALUE);
    check_eq("CONFIG kept by soft reset", rbuf[1], 32'h12);
    if ((rbuf[3] & ~(status_bit(S_FE_READY) | status_bit(S_CAP_VALID))) !== 32'h0) fail($sformatf("STATUS after soft reset %h", rbuf[3]));
    if (rbuf[3][S_FE_READY] !== 1'b1) fail("soft reset cleared FE_READY");
    check_eq("IRQ_EN kept by soft reset", rbuf[4], 32'h5);
    check_eq("IRQ_STATUS after soft reset", rbuf[5], 32'h0);
    check_eq("SCALE_FWD kept", rbuf[6], 32'h2AB);
    check_eq("SCALE_INV kept", rbuf[7], 32'h3CD);
    check_eq("SCALE_CODE kept", rbuf[8], 32'h1EF);
    check_eq("FE_CTRL kept", rbuf[9], 32'h1);
    check_eq("BIN_CYCLES after soft reset", rbuf[10], 32'h0);
    check_eq("CODE_CYCLES after soft reset", rbuf[11], 32'h0);
    if (IRQ_N !== 1'b1) fail("IRQ_N low after soft reset");
    read_burst(A_ASSIST, 64);
    for (int i = 0; i < 64; i++) begin
      logic [31:0] m;
      case (i % 8)
        0: m = 32'h9F;
        1: m = 32'h1FF_FFFF;
        5: m = 32'h3FFF;
        6, 7: m = 32'h0;
        default: m = 32'hFFFF_FFFF;
      endcase
      check_eq($sformatf("ASSIST word %0d kept by soft reset", i), rbuf[i], case_assist[i] & m);
    end
    read_burst(A_TWID, 256);
    for (int k = 0; k < 256; k++) if (rbuf[k] !== case_twid[k]) fail($sformatf("TWID %0d lost across soft reset", k));
    // the fe_clk domain is untouched: the capture alignment still holds
    quick_capture_check("first capture after soft reset");
    // results kept by a soft reset while idle
    read_burst(A_RESULT, 64);
    for (int i = 0; i < 64; i++) keep[i] = rbuf[i];
    reg_write(A_CONTROL, C_SOFT_RESET);
    read_burst(A_RESULT, 64);
    for (int i = 0; i < 64; i++) check_eq($sformatf("result word %0d kept by soft reset", i), rbuf[i], keep[i]);

    // soft reset mid-capture, in each core cycle around a capture word's arrival
    for (int k = 0; k < 10; k++) begin
      realtime t;
      reg_write(A_CONTROL, C_CAPTURE);
      e = edge_in_slot(fe_edge + 16, 7);
      t = fe_edge_time + (e - fe_edge) * fe_ns + k * core_ns * 1.02 + 0.2 - (sclk_half + 47.0 * 2.0 * sclk_half);
      if (t > $realtime) #(t - $realtime);
      else fail("bench: soft reset write planned in the past");
      reg_write(A_CONTROL, C_SOFT_RESET);
      expect_reg(A_STATUS, 32'h0, status_bit(S_CAP_BUSY) | status_bit(S_BUSY) | STICKY, $sformatf("STATUS after soft reset in a capture word, step %0d", k));
      quick_capture_check($sformatf("capture after soft reset in a capture word, step %0d", k));
    end

    // CAPTURE edge in each core cycle after the soft reset write: refused, ignored or taken whole
    for (int k = 0; k < 13; k++) begin
      logic [31:0] s;
      int r;
      r = edge_in_slot(fe_edge + 20, 4);
      fork
        t_write_at(fe_edge_time + (r - fe_edge) * fe_ns + 20.0 - k * core_ns * 0.98 - 3.0, A_CONTROL, C_SOFT_RESET);
        raise_capture_at(r);
      join
      read_status(s);
      if (s[S_CAP_BUSY]) begin
        wait_fe_edge(r + 8 * 20);
        reg_write(A_CONTROL, C_ABORT);
        check_capture(r + cap_lead, 0, 16, $sformatf("capture raised %0d cycles after soft reset", k));
      end else if (k >= 12) fail($sformatf("capture raised %0d cycles after the soft reset write was not taken", k));
      reg_write(A_STATUS, STICKY);
    end

    // writes after a soft reset in the same frame and in the next one are taken
    wbuf[0] = C_SOFT_RESET;
    wbuf[1] = 32'h0;
    wbuf[2] = 32'h3;
    wbuf[3] = 32'h0;
    wbuf[4] = 32'h0F0;
    write_burst(A_CONTROL, 5, 1.0);
    wbuf[0] = 32'h00F;
    write_burst(A_SCALE_INV, 1);
    read_burst(A_IRQ_EN, 4);
    check_eq("IRQ_EN written after soft reset in one frame", rbuf[0], 32'h3);
    check_eq("SCALE_FWD written after soft reset in one frame", rbuf[2], 32'h0F0);
    check_eq("SCALE_INV written in the frame after soft reset", rbuf[3], 32'h00F);

    // soft reset and RST_N together, RST_N in each core cycle after the write
    for (int k = 0; k < 8; k++) begin
      int e0;
      reg_write(A_CONFIG, 32'h25);
      wbuf[0] = C_SOFT_RESET;
      e0 = spi_rises;
      fork
        write_burst(A_CONTROL, 1, 2.0);
        rst_after_rise(e0 + 48, k * core_ns * 1.03 + 0.5);
      join
      check_reset_values($sformatf("soft reset and RST_N, step %0d", k));
    end
    wbuf[0] = C_SOFT_RESET;
    write_burst(A_CONTROL, 1, 2.0);
    #(2.0);
    rst_pulse();
    check_reset_values("soft reset inside RST_N");
    fe_start();
    calibrate();
    quick_capture_check("capture after soft reset and RST_N");
  endtask

  // a one-word write whose last edge comes at time t
  task automatic t_write_at(input realtime t, input logic [11:0] addr, input logic [31:0] data);
    realtime start;
    start = t - (sclk_half + 47.0 * 2.0 * sclk_half);
    if (start > $realtime) #(start - $realtime);
    wbuf[0] = data;
    write_burst(addr, 1, 2.0);
  endtask

  // SPI: CS_N right after the last edge over the core clock phase, rates, partial words
  task automatic run_spi();
    power_up();
    for (int i = 0; i < 40; i++) begin
      logic [31:0] val;
      @(posedge CORE_CLK);
      #(i * core_ns / 40.0 + 0.05);
      val = $urandom & 32'h7FF;
      wbuf[0] = val;
      write_burst(A_SCALE_FWD + (i % 3), 1, (i % 13) * 1.0);
      expect_reg(A_SCALE_FWD + (i % 3), val, 32'hFFFF_FFFF, $sformatf("write with CS_N %0d ns after the last edge, phase %0d/40", i % 13, i));
    end
    // bursts with CS_N at once, then a frame one SCLK period later
    for (int i = 0; i < 8; i++) begin
      logic [31:0] a[6];
      for (int w = 0; w < 6; w++) begin
        a[w] = $urandom;
        wbuf[w] = a[w];
      end
      @(posedge CORE_CLK);
      #(i * core_ns / 8.0 + 0.3);
      write_burst(A_ASSIST + 8 * i, 6, 0.0);
      read_burst(A_ASSIST + 8 * i, 6);
      check_eq("burst word 2", rbuf[2], a[2]);
      check_eq("burst word 3", rbuf[3], a[3]);
      check_eq("burst word 4", rbuf[4], a[4]);
      check_eq("burst last word", rbuf[5], a[5] & 32'h3FFF);
    end
    // a partial word at the end of a frame is dropped
    reg_write(A_SCALE_INV, 32'h111);
    reg_write(A_SCALE_CODE, 32'h222);
    wbuf[0] = 32'h333;
    wbuf[1] = 32'h444;
    fork
      write_burst(A_SCALE_INV, 2, -1.0);
      begin
        int e0;
        e0 = spi_rises;
        while (spi_rises < e0 + 16 + 32 + 20) @(spi_rise);
        #(1.0);
        CS_N = 1'b1;
      end
    join_any
    disable fork;
    abort_frame();
    #(100.0);
    expect_reg(A_SCALE_INV, 32'h333, 32'hFFFF_FFFF, "word before a partial word");
    expect_reg(A_SCALE_CODE, 32'h222, 32'hFFFF_FFFF, "register behind a partial word");
    // a read frame stopped part-way has no effect, and the next frame is framed right
    fork
      read_burst(A_ID, 3);
      begin
        int e0;
        e0 = spi_rises;
        while (spi_rises < e0 + 40) @(spi_rise);
        #(2.0);
        CS_N = 1'b1;
      end
    join_any
    disable fork;
    abort_frame();
    #(60.0);
    read_burst(A_ID, 12);
    check_eq("ID after a cut read", rbuf[0], ID_VALUE);
    check_eq("SCALE_INV in a long read", rbuf[7], 32'h333);
    // other SCLK rates and minimum gaps
    for (int r = 0; r < 3; r++) begin
      real rates[3] = '{25.0, 40.0, 250.0};
      sclk_half = rates[r];
      for (int i = 0; i < 4; i++) begin
        logic [31:0] val;
        val = $urandom;
        wbuf[0] = val;
        write_burst(A_ASSIST + 2, 1, 0.0);
        read_burst(A_ASSIST + 2, 1);
        check_eq($sformatf("ASSIST at SCLK half period %0.0f ns", sclk_half), rbuf[0], val);
      end
      read_burst(A_ID, 1);
      check_eq("ID at another rate", rbuf[0], ID_VALUE);
    end
    sclk_half = 25.0;
    // a frame while RST_N is low is ignored
    RST_N = 1'b0;
    #(100.0);
    wbuf[0] = 32'h7;
    write_burst(A_IRQ_EN, 1);
    read_burst(A_ID, 1);
    check_eq("read while RST_N is low", rbuf[0], 32'h0);
    #(500.0);
    RST_N = 1'b1;
    #(100.0);
    expect_reg(A_IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN written while RST_N was low");
  endtask

  // every register and window
  task automatic run_registers();
    logic [31:0] s;
    int first;
    power_up();
    check_reset_values("power-up");
    // read-write fields
    reg_write(A_CONFIG, 32'hFFFF_FFFF);
    expect_reg(A_CONFIG, 32'h7F, 32'hFFFF_FFFF, "CONFIG all ones");
    reg_write(A_CONFIG, 32'h0001_0035);
    expect_reg(A_CONFIG, 32'h35, 32'hFFFF_FFFF, "CONFIG with FE_FORMAT");
    // CONFIG keeps its value through reads of it and accesses to other addresses
    reg_write(A_SCALE_INV, 32'h7F0);
    expect_reg(A_CONFIG, 32'h35, 32'hFFFF_FFFF, "CONFIG read after a SCALE_INV write");
    expect_reg(A_CONFIG, 32'h35, 32'hFFFF_FFFF, "CONFIG read again");
    reg_write(A_ASSIST + 1, 32'h0000_0070);
    reg_write(12'h011, 32'hFFFF_FFFF);
    read_burst(A_RESULT + 1, 1);
    expect_reg(A_CONFIG, 32'h35, 32'hFFFF_FFFF, "CONFIG after writes to 0x201 and 0x011");
    for (int i = 0; i < 3; i++) begin
      reg_write(A_SCALE_FWD + i, 32'hFFFF_FFFF);
      expect_reg(A_SCALE_FWD + i, 32'h7FF, 32'hFFFF_FFFF, "scale all ones");
      reg_write(A_SCALE_FWD + i, 32'h0000_0000);
      expect_reg(A_SCALE_FWD + i, 32'h0, 32'hFFFF_FFFF, "scale zero");
      reg_write(A_SCALE_FWD + i, 32'h5A5 + i);
    end
    reg_write(A_IRQ_EN, 32'hFFFF_FFFF);
    expect_reg(A_IRQ_EN, 32'hF, 32'hFFFF_FFFF, "IRQ_EN all ones");
    // SAT_DONE: its enable reads back, and a write of 1 clears and never sets
    reg_write(A_IRQ_EN, 32'h8);
    reg_write(A_IRQ_STATUS, 32'h8);
    read_burst(A_IRQ_EN, 2);
    check_eq("IRQ_EN written with SAT_DONE alone", rbuf[0], 32'h8);
    check_eq("IRQ_STATUS after writing 1 to SAT_DONE", rbuf[1], 32'h0);
    if (IRQ_N !== 1'b1) fail("IRQ_N low with SAT_DONE enabled and clear");
    reg_write(A_IRQ_EN, 32'h0);
    reg_write(A_FE_CTRL, 32'hFFFF_FFFE);
    expect_reg(A_FE_CTRL, 32'h0, 32'hFFFF_FFFF, "FE_CTRL upper bits");
    if (FE_EN !== 1'b0) fail("FE_EN high");
    // read-only registers ignore writes
    reg_write(A_ID, 32'h1234_5678);
    reg_write(A_BIN_CYCLES, 32'hFFFF);
    reg_write(A_CODE_CYCLES, 32'hFFFF);
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_write(A_CONTROL, 32'h0);
    read_burst(A_ID, 12);
    check_eq("ID after a write", rbuf[0], ID_VALUE);
    check_eq("CONTROL reads 0", rbuf[2], 32'h0);
    check_eq("STATUS after writing ones", rbuf[3], 32'h0);
    check_eq("BIN_CYCLES after a write", rbuf[10], 32'h0);
    check_eq("CODE_CYCLES after a write", rbuf[11], 32'h0);
    check_eq("SCALE_FWD in a burst", rbuf[6], 32'h5A5);
    check_eq("SCALE_INV in a burst", rbuf[7], 32'h5A6);
    check_eq("SCALE_CODE in a burst", rbuf[8], 32'h5A7);
    // unmapped addresses read 0 and ignore writes
    for (int i = 0; i < 12; i++) begin
      logic [11:0] a;
      logic [11:0] holes[12] = '{12'h00C, 12'h00F, 12'h0FF, 12'h206, 12'h207, 12'h23E, 12'h245, 12'h27F, 12'h280, 12'h4A1, 12'h7FF, 12'h010};
      a = holes[i];
      reg_write(a, 32'hFFFF_FFFF);
      expect_reg(a, 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped or reserved 0x%03h", a));
    end
    // twiddle window, every entry
    for (int k = 0; k < 256; k++) case_twid[k] = $urandom;
    write_twid(1'b1);
    read_burst(A_TWID, 256);
    for (int k = 0; k < 256; k++) check_eq($sformatf("TWID %0d", k), rbuf[k], case_twid[k]);
    reg_write(A_TWID + 255, 32'h3B20_3B21);
    reg_write(A_TWID, 32'h4000_0000);
    read_burst(A_TWID + 254, 2);
    check_eq("TWID 254", rbuf[0], case_twid[254]);
    check_eq("TWID 255", rbuf[1], 32'h3B20_3B21);
    expect_reg(A_TWID, 32'h4000_0000, 32'hFFFF_FFFF, "TWID 0");
    // assistance, with its field masks
    random_assist(8);
    for (int i = 0; i < 64; i++) wbuf[i] = $urandom;
    for (int i = 0; i < 64; i++) case_assist[i] = wbuf[i];
    write_burst(A_ASSIST, 64);
    read_burst(A_ASSIST, 64);
    for (int i = 0; i < 64; i++) begin
      logic [31:0] m;
      case (i % 8)
        0: m = 32'h9F;
        1: m = 32'h1FF_FFFF;
        5: m = 32'h3FFF;
        6, 7: m = 32'h0;
        default: m = 32'hFFFF_FFFF;
      endcase
      check_eq($sformatf("ASSIST satellite %0d word %0d", i / 8, i % 8), rbuf[i], case_assist[i] & m);
    end
    // result window is read-only
    for (int i = 0; i < 64; i++) wbuf[i] = 32'hFFFF_FFFF;
    write_burst(A_RESULT, 64);
    read_burst(A_RESULT, 64);
    for (int i = 0; i < 64; i++) check_eq($sformatf("RESULT word %0d after a write", i), rbuf[i], 32'h0);
    // refused capture and start, sticky flags and the ERROR interrupt
    reg_write(A_CONTROL, C_CAPTURE);
    reg_write(A_CONTROL, C_START);
    expect_reg(A_STATUS, status_bit(S_CAP_REFUSED) | status_bit(S_START_REFUSED), 32'hFFFF_FFFF, "capture and start refused");
    expect_reg(A_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "ERROR event");
    if (IRQ_N !== 1'b1) fail("IRQ_N low with IRQ_EN clear");
    reg_write(A_IRQ_EN, 32'h4);
    #(50.0);
    if (IRQ_N !== 1'b0) fail("IRQ_N high with ERROR enabled and set");
    reg_write(A_IRQ_EN, 32'h3);
    #(50.0);
    if (IRQ_N !== 1'b1) fail("IRQ_N low with ERROR masked");
    reg_write(A_IRQ_EN, 32'h4);
    reg_write(A_STATUS, status_bit(S_START_REFUSED) | 32'hFF);
    expect_reg(A_STATUS, status_bit(S_CAP_REFUSED), 32'hFFFF_FFFF, "write 1 clears START_REFUSED alone");
    reg_write(A_STATUS, 32'h0);
    expect_reg(A_STATUS, status_bit(S_CAP_REFUSED), 32'hFFFF_FFFF, "write 0 keeps CAP_REFUSED");
    reg_write(A_STATUS, status_bit(S_CAP_REFUSED));
    expect_reg(A_STATUS, 32'h0, 32'hFFFF_FFFF, "write 1 clears CAP_REFUSED");
    reg_write(A_IRQ_STATUS, 32'h3);
    expect_reg(A_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "IRQ_STATUS write 1 to other bits");
    if (IRQ_N !== 1'b0) fail("IRQ_N high before ERROR is cleared");
    reg_write(A_IRQ_STATUS, 32'h8);
    expect_reg(A_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "IRQ_STATUS, SAT_DONE cleared with ERROR set");
    reg_write(A_IRQ_EN, 32'h8);
    #(50.0);
    if (IRQ_N !== 1'b1) fail("IRQ_N low with ERROR set and SAT_DONE alone enabled");
    reg_write(A_IRQ_EN, 32'h4);
    #(50.0);
    if (IRQ_N !== 1'b0) fail("IRQ_N high with ERROR set and enabled again");
    reg_write(A_IRQ_STATUS, 32'h4);
    expect_reg(A_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS write 1 clears ERROR");
    if (IRQ_N !== 1'b1) fail("IRQ_N low after ERROR cleared");
    // CAP window refused during a capture; CAP_DONE event; CAP window readable after
    reg_write(A_IRQ_EN, 32'h2);
    reg_write(A_CONFIG, 32'h0);
    fe_start();
    if (FE_EN !== 1'b1) fail("FE_EN low with FE_CTRL.FE_EN set");
    calibrate();
    reg_write(A_CONTROL, C_CAPTURE);
    read_burst(A_CAP, 2);
    check_eq("CAP read during a capture", rbuf[0], 32'h0);
    read_status(s);
    if (s[S_WINDOW_REFUSED] !== 1'b1 || s[S_CAP_BUSY] !== 1'b1) fail($sformatf("STATUS after a CAP read during a capture: %h", s));
    // a second request during the capture is refused and the capture goes on
    reg_write(A_CONTROL, C_CAPTURE);
    read_status(s);
    if (s[S_CAP_REFUSED] !== 1'b1 || s[S_CAP_BUSY] !== 1'b1) fail($sformatf("STATUS after a capture request during a capture: %h", s));
    wait_irq(1500.0, "CAP_DONE");
    expect_reg(A_IRQ_STATUS, 32'h6, 32'hFFFF_FFFF, "CAP_DONE and ERROR events");
    expect_reg(A_STATUS, status_bit(S_CAP_VALID) | status_bit(S_FE_READY) | status_bit(S_CAP_REFUSED) | status_bit(S_WINDOW_REFUSED), 32'hFFFF_FFFF, "STATUS after the capture");
    reg_write(A_IRQ_STATUS, 32'h7);
    reg_write(A_STATUS, STICKY);
    read_burst(A_CAP + 12'd510, 4);
    if (rbuf[0] === 32'h0 && rbuf[1] === 32'h0) fail("CAP window reads 0 after the capture");
    // START with COH_MS over CAP_MS is refused
    reg_write(A_CONFIG, 32'h4);
    reg_write(A_CONTROL, C_START);
    expect_reg(A_STATUS, status_bit(S_START_REFUSED), status_bit(S_START_REFUSED) | status_bit(S_BUSY), "START with COH_MS over CAP_MS");
    reg_write(A_STATUS, STICKY);
    // counters after a search, and the CONTROL bits read 0 after being set
    std_twid();
    write_twid(1'b1);
    random_assist(1);
    for (int i = 0; i < 64; i++) wbuf[i] = case_assist[i];
    write_burst(A_ASSIST, 64);
    reg_write(A_CONFIG, 32'h0);
    search(1000.0, "search on pattern samples");
    expect_reg(A_IRQ_STATUS, 32'h8, 32'hFFFF_FFFF, "SAT_DONE left by the search");
    reg_write(A_IRQ_STATUS, 32'h8);
    read_burst(A_CONTROL, 1);
    check_eq("CONTROL after START", rbuf[0], 32'h0);
    read_burst(A_BIN_CYCLES, 2);
    if (rbuf[0] == 0 || rbuf[1] == 0) fail($sformatf("cycle counters %0d and %0d after a search", rbuf[0], rbuf[1]));
    reg_write(A_BIN_CYCLES, 32'h0);
    expect_reg(A_BIN_CYCLES, rbuf[0], 32'hFFFF_FFFF, "BIN_CYCLES after a write");
    read_burst(A_RESULT, 8);
    if (rbuf[0][31] !== 1'b1) fail("result 0 not valid after a search");
    if (rbuf[4][3:0] !== 4'd1) fail($sformatf("result 0 bins searched %0d", rbuf[4][3:0]));
    if (rbuf[0][26:24] !== 3'd0) fail("best bin of a one-bin search");
    if (rbuf[1] < rbuf[2]) fail("peak power below the second peak");
    read_burst(A_RESULT + 8, 56);
    for (int i = 0; i < 56; i++) if (rbuf[i] !== 32'h0) fail($sformatf("disabled satellite result word %0d: %h", 8 + i, rbuf[i]));
  endtask

  // FE_CLK stopped during and after RST_N, CAPTURE before FE_CLK starts (design review R8)
  task automatic run_fe_clock();
    logic [31:0] s;
    int first;
    power_up();
    fe_mode = 1;
    reg_write(A_FE_CTRL, 32'h1);
    expect_reg(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS with FE_CLK never started");
    CAPTURE = 1'b1;
    #(200.0);
    CAPTURE = 1'b0;
    #(200.0);
    expect_reg(A_STATUS, status_bit(S_CAP_REFUSED), 32'hFFFF_FFFF, "CAPTURE before FE_CLK starts");
    reg_write(A_CONTROL, C_CAPTURE);
    expect_reg(A_STATUS, status_bit(S_CAP_REFUSED), 32'hFFFF_FFFF, "CONTROL.CAPTURE before FE_CLK starts");
    reg_write(A_STATUS, STICKY);
    // FE_CLK starts: ready, then a full 1 ms capture
    fe_mode = 2;
    wait_status(status_bit(S_FE_READY), status_bit(S_FE_READY), 5.0, "FE_READY after FE_CLK starts");
    calibrate();
    reg_write(A_CONFIG, 32'h2);
    capture(3, 1'b0, first);
    check_capture(first, 0, 128, "3 ms capture after FE_CLK starts");
    check_capture(first, 1016, 16, "3 ms capture across CAP0 and CAP1");
    check_capture_spread(first, cap_words(3), 53, "3 ms capture");
    // FE_CLK stops, RST_N, FE_CLK stays stopped after it
    fe_mode = 1;
    #(2000.0);
    rst_pulse();
    expect_reg(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after RST_N with FE_CLK stopped");
    reg_write(A_FE_CTRL, 32'h1);
    #(3000.0);
    expect_reg(A_STATUS, 32'h0, 32'hFFFF_FFFF, "FE_READY with FE_CLK still stopped");
    CAPTURE = 1'b1;
    #(100.0);
    CAPTURE = 1'b0;
    expect_reg(A_STATUS, status_bit(S_CAP_REFUSED), 32'hFFFF_FFFF, "CAPTURE with FE_CLK stopped after RST_N");
    reg_write(A_STATUS, STICKY);
    // FE_CLK running into RST_N and stopped in the middle of it
    fe_mode = 2;
    wait_status(status_bit(S_FE_READY), status_bit(S_FE_READY), 5.0, "FE_READY");
    RST_N = 1'b0;
    #(500.0);
    fe_mode = 1;
    #(500.0);
    RST_N = 1'b1;
    #(100.0);
    expect_reg(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after FE_CLK stopped inside RST_N");
    reg_write(A_FE_CTRL, 32'h1);
    reg_write(A_CONTROL, C_CAPTURE);
    expect_reg(A_STATUS, status_bit(S_CAP_REFUSED), 32'hFFFF_FFFF, "capture request with the fe_clk domain in reset");
    reg_write(A_STATUS, STICKY);
    // the front-end follows FE_EN again
    fe_mode = 0;
    wait_status(status_bit(S_FE_READY), status_bit(S_FE_READY), 5.0, "FE_READY after FE_CLK restarts");
    calibrate();
    quick_capture_check("capture after FE_CLK restarts");
    // RST_N with the minimum length while FE_CLK runs, then a capture at once
    fe_mode = 2;
    rst_pulse();
    fe_start();
    calibrate();
    quick_capture_check("capture after minimum RST_N with FE_CLK running");
    capture_pin_levels();
    test_mode_capture();
  endtask

  // only a rising edge of CAPTURE requests a capture: not its high level, not its fall
  task automatic capture_pin_levels();
    logic [31:0] s;
    reg_write(A_CONFIG, 32'h0);
    reg_write(A_STATUS, STICKY);
    CAPTURE = 1'b1;
    #(3000.0);
    read_status(s);
    if (s[S_CAP_BUSY] !== 1'b1 || s[S_CAP_REFUSED] !== 1'b0) fail($sformatf("CAPTURE held high: STATUS %h", s));
    reg_write(A_CONTROL, C_ABORT);
    #(2000.0);
    read_status(s);
    if (s[S_CAP_BUSY] !== 1'b0 || s[S_CAP_REFUSED] !== 1'b0) fail($sformatf("CAPTURE still high after ABORT: STATUS %h", s));
    CAPTURE = 1'b0;
    #(200.0);
    read_status(s);
    if (s[S_CAP_BUSY] !== 1'b0 || s[S_CAP_REFUSED] !== 1'b0) fail($sformatf("CAPTURE falling: STATUS %h", s));
    CAPTURE = 1'b1;
    #(60.0);
    CAPTURE = 1'b0;
    #(100.0);
    read_status(s);
    if (s[S_CAP_BUSY] !== 1'b1 || s[S_CAP_REFUSED] !== 1'b0) fail($sformatf("CAPTURE pulse after a held level: STATUS %h", s));
    reg_write(A_CONTROL, C_ABORT);
    reg_write(A_STATUS, STICKY);
  endtask

  // TEST_MODE: the sclk and fe_clk registers run on CORE_CLK and every reset
  // comes from RST_N. A write frame shifted on CORE_CLK from RST_N's release
  // sets IRQ_EN.CAP_DONE and FE_EN, and a capture clocked by CORE_CLK must end
  // with CAP_DONE on IRQ_N.
  task automatic test_mode_capture();
    logic [31:0] words[9];
    logic [15:0] header;
    realtime t0;
    header = {4'b1000, A_CONFIG};
    words = '{32'h0, 32'h0, 32'h0, 32'h2, 32'h0, 32'h0, SCALE_INV_RESET, SCALE_CODE_RESET, 32'h1};
    RST_N = 1'b0;
    CS_N = 1'b0;
    SCLK = 1'b0;
    MOSI = 1'b0;
    TEST_MODE = 1'b1;
    #(1000.0);
    @(negedge CORE_CLK);
    RST_N = 1'b1;
    MOSI = header[15];
    for (int i = 1; i < 16 + 32 * 9; i++) begin
      @(negedge CORE_CLK);
      MOSI = i < 16 ? header[15 - i] : words[(i - 16) / 32][31 - ((i - 16) % 32)];
    end
    @(negedge CORE_CLK);
    MOSI = 1'b0;
    repeat (12) @(negedge CORE_CLK);
    if (FE_EN !== 1'b1) fail("test mode: FE_EN low after FE_CTRL was written on CORE_CLK");
    if (IRQ_N !== 1'b1) fail("test mode: IRQ_N low before a capture");
    CAPTURE = 1'b1;
    #(100.0);
    CAPTURE = 1'b0;
    t0 = $realtime;
    while (IRQ_N !== 1'b0 && $realtime - t0 < 60000.0) #(100.0);
    if (IRQ_N !== 1'b0) fail("test mode: no CAP_DONE on IRQ_N within 60 us of CAPTURE (512 words at one sample per CORE_CLK)");
    RST_N = 1'b0;
    #(10.0);
    TEST_MODE = 1'b0;
    CS_N = 1'b1;
    #(1000.0);
    RST_N = 1'b1;
    #(100.0);
  endtask

  // a 4 ms capture read back through the CAP window, and the model's saturation cases
  task automatic run_captures();
    int f4;
    bit ok;
    power_up();
    fe_start();
    calibrate();
    load_case({cases, "/saturation"}, ok);
    if (!ok) return;
    apply_case(1'b1);
    capture(4, 1'b1, f4);
    check_capture(f4, 0, 40, "4 ms capture start");
    check_capture(f4, 1016, 16, "4 ms capture across CAP0 and CAP1");
    check_capture_spread(f4, cap_words(4), 41, "4 ms capture");
    reg_write(A_STATUS, STICKY);
    search(search_limit_us(), "saturation case");
    check_results("saturation case");
    reg_write(A_STATUS, status_bit(S_FFT_OVF) | status_bit(S_CODE_SAT) | status_bit(S_COH_SAT));
    expect_reg(A_STATUS, 32'h0, STICKY, "flags cleared by writing 1");
    run_case({cases, "/coh_sat"}, 1'b0, 1'b1, ok);
    reg_write(A_STATUS, status_bit(S_COH_SAT));
    expect_reg(A_STATUS, 32'h0, STICKY, "COH_SAT cleared by writing 1");
  endtask

  // two satellites by five 4 ms bins
  task automatic run_multi();
    bit ok;
    power_up();
    fe_start();
    calibrate();
    run_case({cases, "/multi_5bins"}, 1'b1, 1'b1, ok);
  endtask

  // capture and search interlock
  task automatic run_interlock();
    bit ok;
    int first;
    logic [31:0] s;
    power_up();
    fe_start();
    calibrate();
    load_case({cases, "/bin_1ms"}, ok);
    if (!ok) return;
    apply_case(1'b1);
    measured_capture(case_cap_ms, 1'b1, first);
    // requests during a search
    reg_write(A_STATUS, STICKY);
    reg_write(A_IRQ_STATUS, 32'h7);
    reg_write(A_IRQ_EN, 32'h1);
    reg_write(A_CONTROL, C_START);
    CAPTURE = 1'b1;
    #(100.0);
    CAPTURE = 1'b0;
    read_status(s);
    if (s[S_BUSY] !== 1'b1 || s[S_CAP_BUSY] !== 1'b0 || s[S_CAP_REFUSED] !== 1'b1) fail($sformatf("CAPTURE during a search: STATUS %h", s));
    reg_write(A_CONTROL, C_CAPTURE);
    reg_write(A_CONTROL, C_START);
    read_burst(A_CAP, 2);
    check_eq("CAP read during a search", rbuf[0], 32'h0);
    read_burst(A_TWID + 3, 1);
    check_eq("TWID read during a search", rbuf[0], 32'h0);
    reg_write(A_TWID + 3, 32'h0);
    wbuf[0] = 32'h0;
    wbuf[1] = 32'h0;
    wbuf[2] = 32'h0;
    write_burst(A_SCALE_FWD, 3);
    for (int i = 0; i < 64; i++) wbuf[i] = 32'h0;
    write_burst(A_ASSIST, 64);
    reg_write(A_CONFIG, 32'h0);
    read_status(s);
    if (s[S_CAP_REFUSED] !== 1'b1 || s[S_START_REFUSED] !== 1'b1 || s[S_WINDOW_REFUSED] !== 1'b1 || s[S_BUSY] !== 1'b1) fail($sformatf("flags during a search: STATUS %h", s));
    wait_irq(search_limit_us(), "search with refused requests");
    reg_write(A_STATUS, status_bit(S_CAP_REFUSED) | status_bit(S_START_REFUSED) | status_bit(S_WINDOW_REFUSED));
    check_results("search with refused requests");
    expect_reg(A_TWID + 3, case_twid[3], 32'hFFFF_FFFF, "TWID written during a search");
    check_capture(drive_start, 0, 2, "capture kept through a refused request");
    // START during a capture waits for it
    apply_case(1'b0);
    reg_write(A_IRQ_STATUS, 32'h7);
    reg_write(A_STATUS, STICKY);
    fork
      capture(case_cap_ms, 1'b1, first);
      begin
        wait_fe_edge(fe_edge + 300);
        reg_write(A_CONTROL, C_START);
        read_status(s);
        if (s[S_START_PENDING] !== 1'b1 || s[S_CAP_BUSY] !== 1'b1 || s[S_BUSY] !== 1'b0) fail($sformatf("START during a capture: STATUS %h", s));
      end
    join
    wait_irq(search_limit_us(), "deferred search");
    reg_write(A_IRQ_STATUS, 32'h7);
    read_status(s);
    if (s[S_START_PENDING] !== 1'b0 || s[S_START_REFUSED] !== 1'b0) fail($sformatf("after the deferred search: STATUS %h", s));
    check_results("search started during a capture");
    // ABORT stops a search at once
    reg_write(A_CONTROL, C_START);
    #(5000.0);
    reg_write(A_CONTROL, C_ABORT);
    expect_reg(A_STATUS, 32'h0, status_bit(S_BUSY), "ABORT of a search");
    // RST_N in mid-search keeps the twiddles: the next search loads none and must match
    reg_write(A_STATUS, STICKY);
    reg_write(A_CONTROL, C_START);
    #(search_limit_us() * 400.0);
    expect_reg(A_STATUS, status_bit(S_BUSY), status_bit(S_BUSY), "search running before RST_N");
    rst_pulse();
    check_reset_values("RST_N in mid-search");
    read_burst(A_TWID, 16);
    for (int k = 0; k < 16; k++) if (rbuf[k] !== twid_loaded[k]) fail($sformatf("TWID %0d after RST_N in mid-search: %h", k, rbuf[k]));
    read_burst(A_TWID + 240, 16);
    for (int k = 0; k < 16; k++) if (rbuf[k] !== twid_loaded[240 + k]) fail($sformatf("TWID %0d after RST_N in mid-search: %h", 240 + k, rbuf[k]));
    fe_start();
    calibrate();
    run_case({cases, "/multi_1ms"}, 1'b0, 1'b1, ok);
    // requests in the cycles where a capture ends, an ABORT or a soft reset acts
    find_pin_lead();
    capture_end_requests();
    requests_in_clears();
  endtask

  // Search length. A host write is taken at the fourth CORE_CLK rise after its
  // last SCLK edge. From that rise a search takes SEARCH_LEAD cycles to reach
  // satellite 0. A satellite that is not enabled takes SKIPPED_SATELLITE, and an
  // enabled one SATELLITE_FILL, CODE_CYCLES and, for each bin, BIN_CYCLES and
  // BIN_FILL, ending with the rise that sets its valid bit. SEARCH_DONE is set
  // SEARCH_TAIL cycles after the last satellite, and IRQ_N falls at the next rise.
  localparam int WRITE_TAKEN = 4;
  localparam int SEARCH_LEAD = 1;
  localparam int SEARCH_TAIL = 2;
  localparam int SKIPPED_SATELLITE = 1;
  localparam int SATELLITE_FILL = 9;
  localparam int BIN_FILL = 1;
  localparam int CODE_CYCLES_EXACT = 12_304 + 5;
  localparam int BIN_1MS_CYCLES_EXACT = 1_024 + 11_280 + 1_024 + 11_280 + 30;

  // rise after the START word's last SCLK edge at which satellite k ends, or
  // for k = 8 at which SEARCH_DONE is set
  function automatic int search_rise(input logic [7:0] enables, input int k, input int nbins, input int bin_cycles);
    int r;
    r = WRITE_TAKEN + SEARCH_LEAD;
    for (int s = 0; s <= k && s < 8; s++) r += enables[s] ? SATELLITE_FILL + CODE_CYCLES_EXACT + nbins * (bin_cycles + BIN_FILL) : SKIPPED_SATELLITE;
    if (k >= 8) r += SEARCH_TAIL;
    return r;
  endfunction

  realtime start_edge;
  int rises;
  int irq_falls[$];
  bit counting;

  // The simulator rounds each half period to 1 ps, so timed writes far ahead
  // are placed from a recent rise with the period as it runs.
  realtime core_rise_time;
  real core_period;
  always @(posedge CORE_CLK) begin
    core_period = $realtime - core_rise_time;
    core_rise_time = $realtime;
  end

  // CORE_CLK rises after the START word's last SCLK edge, and the rises at which
  // IRQ_N falls. IRQ_N is sampled half a cycle after each rise to allow for the
  // pad.
  task automatic count_rises();
    logic irq_last;
    #(start_edge - $realtime);
    irq_last = IRQ_N;
    while (counting) begin
      @(posedge CORE_CLK);
      rises++;
      #(core_ns / 2.0);
      if (irq_last === 1'b1 && IRQ_N === 1'b0) irq_falls.push_back(rises);
      irq_last = IRQ_N;
    end
  endtask

  // one-word write taken at a given rise of count_rises, its last SCLK rise
  // half a cycle after rise r - WRITE_TAKEN
  task automatic write_at_rise(input int r, input logic [11:0] addr, input logic [31:0] data);
    int lead;
    realtime t;
    lead = $rtoi((100.0 + 47.0 * 2.0 * sclk_half + sclk_half) / core_ns) + 1;
    if (rises > r - WRITE_TAKEN - lead) fail($sformatf("bench: write for rise %0d planned in the past", r));
    wait (rises >= r - WRITE_TAKEN - lead);
    t = $realtime + (lead + 0.5) * core_period - (sclk_half + 47.0 * 2.0 * sclk_half);
    #(t - $realtime);
    if (rq_pending) fail($sformatf("bench: SPI busy at the write for rise %0d", r));
    wbuf[0] = data;
    write_burst(addr, 1);
  endtask

  // The START word's last SCLK rise is placed half a cycle after a CORE_CLK
  // rise, so that the crossing takes the same number of cycles every time.
  task automatic timed_start(input logic [7:0] enables);
    for (int s = 0; s < 8; s++) case_assist[8 * s][7] = enables[s];
    for (int i = 0; i < 64; i++) wbuf[i] = case_assist[i];
    write_burst(A_ASSIST, 64);
    @(posedge CORE_CLK);
    start_edge = $realtime + ($ceil((100.0 + 47.0 * 2.0 * sclk_half + sclk_half) / core_ns) + 0.5) * core_period;
    rises = 0;
    irq_falls.delete();
    counting = 1'b1;
    fork
      count_rises();
    join_none
    #(start_edge - (sclk_half + 47.0 * 2.0 * sclk_half) - $realtime);
    wbuf[0] = C_START;
    write_burst(A_CONTROL, 1);
  endtask

  // wait for the n-th fall of IRQ_N, at most until rise `limit`
  task automatic wait_irq_fall(input int n, input int limit, input string what);
    while (irq_falls.size() < n && rises < limit) @(posedge CORE_CLK);
    if (irq_falls.size() < n) fail($sformatf("%s: IRQ_N does not fall within %0d cycles", what, limit));
  endtask

  // Core cycles from the START word to IRQ_N falling
  task automatic timed_search(input logic [7:0] enables, output int cycles);
    reg_write(A_IRQ_STATUS, 32'hF);
    reg_write(A_IRQ_EN, 32'h1);
    timed_start(enables);
    wait_irq_fall(1, 2_000_000, "timed search");
    counting = 1'b0;
    cycles = irq_falls.size() > 0 ? irq_falls[0] : 0;
    expect_reg(A_IRQ_STATUS, 32'h9, 32'hFFFF_FFFF, "IRQ_STATUS after a timed search with SAT_DONE masked");
    reg_write(A_IRQ_STATUS, 32'hF);
  endtask

  // twiddles, assistance for all eight satellites and a 1 ms capture of the pattern
  task automatic timing_setup(input logic [31:0] config_word);
    int first;
    power_up();
    std_twid();
    write_twid(1'b1);
    for (int i = 0; i < 64; i++) case_assist[i] = 32'h0;
    for (int s = 0; s < 8; s++) begin
      case_assist[8 * s] = 3 * s + 2;
      case_assist[8 * s + 1] = 32'h1FF_8000;
      case_assist[8 * s + 2] = 32'h0100_0000 * s;
      case_assist[8 * s + 3] = 32'h0020_0000;
    end
    fe_start();
    calibrate();
    reg_write(A_CONFIG, config_word);
    capture(1, 1'b0, first);
  endtask

  // exact search length over one satellite and over three, each of two 1 ms bins
  task automatic run_search_time();
    int cycles;
    int want;
    logic [7:0] runs[2] = '{8'b0000_0100, 8'b0100_1001};
    timing_setup(32'h10);
    foreach (runs[r]) begin
      timed_search(runs[r], cycles);
      read_burst(A_BIN_CYCLES, 2);
      check_eq("BIN_CYCLES of a 1 ms bin", rbuf[0], BIN_1MS_CYCLES_EXACT);
      check_eq("CODE_CYCLES", rbuf[1], CODE_CYCLES_EXACT);
      want = search_rise(runs[r], 8, 2, BIN_1MS_CYCLES_EXACT) + 1;
      $display("search of satellites %b: IRQ_N after %0d cycles (expected %0d)", runs[r], cycles, want);
      if (cycles != want) fail($sformatf("search of satellites %b: IRQ_N fell %0d cycles after the START word, expected %0d", runs[r], cycles, want));
    end
  endtask

  // IRQ registers and IRQ_N against the model
  task automatic check_irq(input string what);
    read_burst(A_IRQ_EN, 2);
    check_eq({what, ": IRQ_EN"}, rbuf[0], {28'h0, irq_en_model});
    check_eq({what, ": IRQ_STATUS"}, rbuf[1], {28'h0, irq_status_model});
    if (IRQ_N !== ~|(irq_en_model & irq_status_model)) fail($sformatf("%s: IRQ_N %b, the model has IRQ_EN %h and IRQ_STATUS %h", what, IRQ_N, irq_en_model, irq_status_model));
  endtask

  // A valid bit that is new since the last look sets SAT_DONE in the model.
  task automatic observe_results(output logic [7:0] valid);
    logic [31:0] w;
    for (int s = 0; s < 8; s++) begin
      reg_read(A_RESULT + 8 * s, w);
      valid[s] = w[31];
    end
    if ((valid & ~valid_seen) != 8'h0) model_event(I_SAT_DONE);
    valid_seen = valid;
  endtask

  // a search that ends by itself sets SEARCH_DONE in the model
  task automatic observe_search_end(input string what);
    wait_status(status_bit(S_BUSY), 32'h0, 2000.0, what);
    model_event(I_SEARCH_DONE);
  endtask

  task automatic wait_rise(input int r);
    while (rises < r) @(posedge CORE_CLK);
  endtask

  task automatic check_falls(input int want[$], input string what);
    counting = 1'b0;
    if (irq_falls != want) fail($sformatf("%s: IRQ_N fell at rises %p, expected %p", what, irq_falls, want));
  endtask

  // one SAT_DONE for each enabled satellite, in the cycle of its valid bit, none
  // for a bin before the last or for a satellite not enabled, and IRQ_N with
  // SAT_DONE enabled and masked
  task automatic sat_done_events();
    logic [7:0] enables;
    logic [7:0] valid;
    logic [7:0] done;
    int r;
    int want[$];
    reg_write(A_IRQ_STATUS, 32'hF);
    reg_write(A_IRQ_EN, 32'h8);
    check_irq("SAT_DONE enabled alone");

    // enabled: an interrupt per satellite of two bins, served before the next one
    reg_write(A_CONFIG, 32'h10);
    enables = 8'b0010_0101;
    done = 8'h0;
    timed_start(enables);
    valid_seen = 8'h0;
    for (int k = 0; k < 8; k++) begin
      if (!enables[k]) continue;
      r = search_rise(enables, k, 2, BIN_1MS_CYCLES_EXACT);
      want.push_back(r + 1);
      wait_irq_fall(want.size(), r + 1000, $sformatf("SAT_DONE of satellite %0d", k));
      observe_results(valid);
      done[k] = 1'b1;
      if (valid !== done) fail($sformatf("after the interrupt of satellite %0d: valid bits %b, expected %b", k, valid, done));
      if (k == 5) observe_search_end("search with SAT_DONE enabled");
      check_irq($sformatf("satellite %0d finished", k));
      reg_write(A_IRQ_STATUS, 32'h8);
      check_irq($sformatf("SAT_DONE of satellite %0d cleared", k));
    end
    wait_rise(search_rise(enables, 8, 2, BIN_1MS_CYCLES_EXACT) + 2000);
    check_falls(want, "SAT_DONE enabled");
    check_irq("after the search with SAT_DONE enabled");

    // masked: IRQ_N falls for SEARCH_DONE alone and SAT_DONE waits in IRQ_STATUS
    reg_write(A_CONFIG, 32'h0);
    reg_write(A_IRQ_STATUS, 32'hF);
    reg_write(A_IRQ_EN, 32'h1);
    enables = 8'b1000_0010;
    timed_start(enables);
    valid_seen = 8'h0;
    r = search_rise(enables, 8, 1, BIN_1MS_CYCLES_EXACT);
    wait_irq_fall(1, r + 1000, "SEARCH_DONE with SAT_DONE masked");
    want = '{r + 1};
    check_falls(want, "SAT_DONE masked");
    observe_results(valid);
    if (valid !== enables) fail($sformatf("valid bits %b after a search of %b", valid, enables));
    observe_search_end("search with SAT_DONE masked");
    check_irq("search with SAT_DONE masked");
    reg_write(A_IRQ_STATUS, 32'h1);
    check_irq("SEARCH_DONE cleared, SAT_DONE masked");
    reg_write(A_IRQ_EN, 32'h8);
    check_irq("SAT_DONE enabled after the search");
    reg_write(A_IRQ_EN, 32'hF);
    check_irq("every interrupt enabled");
    reg_write(A_IRQ_STATUS, 32'h8);
    check_irq("SAT_DONE cleared");
  endtask

  // a clearing write one cycle before, in and one cycle after a SAT_DONE
  task automatic sat_done_clears();
    logic [7:0] enables;
    logic [7:0] valid;
    int r;
    int want[$];
    reg_write(A_CONFIG, 32'h0);
    reg_write(A_IRQ_STATUS, 32'hF);
    reg_write(A_IRQ_EN, 32'h8);
    enables = 8'b0000_1111;
    timed_start(enables);
    valid_seen = 8'h0;

    // satellite 0 sets SAT_DONE; writes of 0 and to the other bits keep it
    r = search_rise(enables, 0, 1, BIN_1MS_CYCLES_EXACT);
    want.push_back(r + 1);
    wait_irq_fall(1, r + 1000, "SAT_DONE of satellite 0");
    observe_results(valid);
    check_irq("satellite 0 finished");
    reg_write(A_IRQ_STATUS, 32'h7);
    reg_write(A_IRQ_STATUS, 32'h0);
    check_irq("SAT_DONE after writes of 0 to it");

    // cleared one cycle before satellite 1: IRQ_N rises for one cycle
    r = search_rise(enables, 1, 1, BIN_1MS_CYCLES_EXACT);
    write_at_rise(r - 1, A_IRQ_STATUS, 32'h8);
    model_satellite(1);
    want.push_back(r + 1);
    wait_rise(r + 20);
    check_irq("cleared one cycle before satellite 1");

    // cleared in the cycle of satellite 2: the event wins and IRQ_N stays low
    r = search_rise(enables, 2, 1, BIN_1MS_CYCLES_EXACT);
    write_at_rise(r, A_IRQ_STATUS, 32'h8);
    model_satellite(2);
    wait_rise(r + 20);
    check_irq("cleared in the cycle of satellite 2");

    // cleared one cycle after satellite 3: IRQ_N low for one cycle
    reg_write(A_IRQ_STATUS, 32'h8);
    check_irq("cleared before satellite 3");
    r = search_rise(enables, 3, 1, BIN_1MS_CYCLES_EXACT);
    model_satellite(3);
    write_at_rise(r + 1, A_IRQ_STATUS, 32'h8);
    want.push_back(r + 1);
    observe_search_end("search with clears");
    check_irq("cleared one cycle after satellite 3");
    wait_rise(search_rise(enables, 8, 1, BIN_1MS_CYCLES_EXACT) + 2000);
    check_falls(want, "clears around SAT_DONE");
    observe_results(valid);
    if (valid !== enables) fail($sformatf("valid bits %b after a search of %b", valid, enables));
    check_irq("after the search with clears");
  endtask

  // ABORT after a satellite has finished: its valid bit and SAT_DONE stay, and
  // the aborted satellite and the search set nothing
  task automatic sat_done_abort();
    logic [7:0] enables;
    logic [7:0] valid;
    int r;
    int want[$];
    reg_write(A_CONFIG, 32'h0);
    reg_write(A_IRQ_STATUS, 32'hF);
    reg_write(A_IRQ_EN, 32'h8);
    enables = 8'b0000_0011;
    timed_start(enables);
    valid_seen = 8'h0;
    r = search_rise(enables, 0, 1, BIN_1MS_CYCLES_EXACT);
    want.push_back(r + 1);
    wait_irq_fall(1, r + 1000, "SAT_DONE of satellite 0");
    observe_results(valid);
    check_eq("valid bits after satellite 0", {24'h0, valid}, 32'h1);
    write_at_rise(r + 15000, A_CONTROL, C_ABORT);
    expect_reg(A_STATUS, 32'h0, status_bit(S_BUSY), "BUSY after ABORT");
    check_irq("ABORT after satellite 0");
    reg_write(A_IRQ_STATUS, 32'h8);
    check_irq("SAT_DONE cleared after ABORT");
    wait_rise(search_rise(enables, 8, 1, BIN_1MS_CYCLES_EXACT) + 2000);
    check_falls(want, "aborted search");
    check_irq("past the end of the aborted search");
    observe_results(valid);
    check_eq("valid bits after the aborted search", {24'h0, valid}, 32'h1);

    // the next search runs whole
    reg_write(A_IRQ_EN, 32'h9);
    enables = 8'b0000_0010;
    timed_start(enables);
    valid_seen = 8'h0;
    r = search_rise(enables, 1, 1, BIN_1MS_CYCLES_EXACT);
    wait_irq_fall(1, r + 1000, "SAT_DONE of the search after ABORT");
    want = '{r + 1};
    check_falls(want, "search after ABORT");
    observe_results(valid);
    check_eq("valid bits of the search after ABORT", {24'h0, valid}, 32'h2);
    observe_search_end("search after ABORT");
    check_irq("search after ABORT");
  endtask

  // the soft reset in the cycles around a SAT_DONE and after a search, and RST_N
  task automatic sat_done_resets();
    logic [7:0] enables;
    logic [7:0] valid;
    int r;
    int offsets[5] = '{-3, -2, -1, 0, 1};
    reg_write(A_CONFIG, 32'h0);
    reg_write(A_IRQ_STATUS, 32'hF);
    reg_write(A_IRQ_EN, 32'hF);
    enables = 8'b0000_0001;
    r = search_rise(enables, 0, 1, BIN_1MS_CYCLES_EXACT);

    // The soft reset around a satellite's end: the search stops before it, the
    // event falls in the soft reset's cycles and is lost, or comes before it
    // and is cleared.
    foreach (offsets[i]) begin
      timed_start(enables);
      valid_seen = 8'h0;
      write_at_rise(r + offsets[i], A_CONTROL, C_SOFT_RESET);
      expect_reg(A_STATUS, 32'h0, status_bit(S_BUSY), "BUSY after the soft reset");
      check_irq($sformatf("soft reset %0d cycles from SAT_DONE", offsets[i]));
      wait_rise(r + 2000);
      counting = 1'b0;
      check_irq($sformatf("2,000 cycles after a soft reset %0d cycles from SAT_DONE", offsets[i]));
      observe_results(valid);
      $display("soft reset %0d cycles from SAT_DONE: valid bits %b, IRQ_N falls %0d", offsets[i], valid, irq_falls.size());
      valid_seen = 8'h0;
    end

    // soft reset after a whole search
    timed_start(enables);
    valid_seen = 8'h0;
    wait_irq_fall(1, r + 1000, "SAT_DONE with every interrupt enabled");
    observe_results(valid);
    observe_search_end("search with every interrupt enabled");
    check_irq("search with every interrupt enabled");
    reg_write(A_CONTROL, C_SOFT_RESET);
    check_irq("soft reset after a search");
    counting = 1'b0;

    // RST_N with SAT_DONE set and IRQ_N low
    timed_start(enables);
    valid_seen = 8'h0;
    wait_irq_fall(1, r + 1000, "SAT_DONE before RST_N");
    observe_results(valid);
    observe_search_end("search before RST_N");
    check_irq("search before RST_N");
    counting = 1'b0;
    rst_pulse();
    check_irq("after RST_N");
    check_reset_values("RST_N after SAT_DONE");
  endtask

  // SAT_DONE in a search, against host clears, and through ABORT, the soft
  // reset and RST_N
  task automatic run_sat_done();
    timing_setup(32'h0);
    sat_done_events();
    sat_done_clears();
    timing_setup(32'h0);
    sat_done_abort();
    sat_done_resets();
  endtask

  // ---------------------------------------------------------------- requests that meet

  // count_rises from the next CORE_CLK rise, with no START
  task automatic count_from_now();
    counting = 1'b0;
    repeat (2) @(posedge CORE_CLK);
    start_edge = $realtime;
    rises = 0;
    irq_falls.delete();
    counting = 1'b1;
    fork
      count_rises();
    join_none
  endtask

  // count_rises rise that first follows time t
  task automatic rise_after(input realtime t, output int r);
    @(posedge CORE_CLK);
    #(1.0);
    r = rises + $rtoi($floor((t - core_rise_time) / core_period)) + 1;
  endtask

  // time of FE edge e, recorded or predicted from the mean of the last 255 periods
  function automatic realtime fe_time(input int e);
    real period;
    if (e <= fe_edge) return fe_edge_times[e % 256];
    period = (fe_edge_time - fe_edge_times[(fe_edge + 1) % 256]) / 255.0;
    return fe_edge_time + (e - fe_edge) * period;
  endfunction

  // CAPTURE pulse rising half a cycle after rise r
  task automatic capture_pulse_at(input int r);
    if (rises >= r) fail($sformatf("bench: CAPTURE pulse for rise %0d planned in the past", r));
    wait (rises >= r);
    #(core_period / 2.0);
    CAPTURE = 1'b1;
    #(100.0);
    CAPTURE = 1'b0;
  endtask

  // Rises from the FE edge of a capture's last sample to IRQ_STATUS.CAP_DONE,
  // counted from the first rise after that edge.
  int cap_done_lag;

  task automatic measured_capture(input int ms, input bit use_case, output int first);
    int last;
    reg_write(A_IRQ_STATUS, 32'hF);
    reg_write(A_IRQ_EN, 32'h2);
    count_from_now();
    capture(ms, use_case, first);
    wait_irq_fall(1, rises + 1000, "CAP_DONE of a timed capture");
    rise_after(fe_time(first + 8 * cap_words(ms) - 1), last);
    counting = 1'b0;
    cap_done_lag = irq_falls.size() > 0 ? irq_falls[0] - 1 - last : 0;
    $display("CAP_DONE is set %0d rises after the FE edge of a capture's last sample", cap_done_lag);
  endtask

  // Rise of CAP_DONE for a 1 ms capture from FE edge `first`. It is known 12
  // FE edges before the last sample, about 300 rises ahead, which leaves room
  // for a write to be placed before it.
  task automatic cap_done_rise(input int first, output int r);
    int last;
    last = first + 8 * cap_words(1) - 1;
    wait_fe_edge(last - 12);
    rise_after(fe_time(last), r);
    r += cap_done_lag;
  endtask

  task automatic check_cap_done_rise(input int r, input string what);
    wait_irq_fall(1, r + 200, what);
    if (irq_falls.size() > 0 && irq_falls[0] != r + 1) fail($sformatf("bench: %s: CAP_DONE at rise %0d, planned for %0d", what, irq_falls[0] - 1, r));
  endtask

  // CAPTURE pulse placement. A pulse raised half a cycle after rise L - pin_lead
  // requests in the cycle of a CONTROL write taken at rise L. It is found
  // against CONTROL.CAPTURE, because two requests in one cycle start one
  // capture with no flag, while in different cycles one of them is refused.
  int pin_lead;

  task automatic find_pin_lead();
    logic [31:0] s;
    int hits[$];
    count_from_now();
    for (int k = 0; k <= 5; k++) begin
      int land;
      land = rises + 300;
      fork
        write_at_rise(land, A_CONTROL, C_CAPTURE);
        capture_pulse_at(land - k);
      join
      read_status(s);
      if (s[S_CAP_BUSY] !== 1'b1) fail($sformatf("bench: CAPTURE pulse %0d rises before a CONTROL.CAPTURE write: STATUS %h", k, s));
      if (s[S_CAP_REFUSED] === 1'b0) hits.push_back(k);
      reg_write(A_CONTROL, C_ABORT);
      reg_write(A_STATUS, STICKY);
      reg_write(A_IRQ_STATUS, 32'hF);
    end
    if (hits.size() == 1) begin
      pin_lead = hits[0];
    end else begin
      fail($sformatf("bench: CAPTURE pulses meet a CONTROL.CAPTURE write at leads %p, expected one", hits));
      pin_lead = 2;
    end
    $display("a CAPTURE pulse half a cycle after rise L - %0d requests in the cycle of a write taken at rise L", pin_lead);
  endtask

  // Writes taken at rise E - 1, where E sets CAP_DONE of a 1 ms capture, and
  // CAPTURE in the cycle of an ABORT with nothing running
  task automatic capture_end_requests();
    logic [31:0] s;
    int r;
    int p;
    int first;
    int e;
    string what;

    // one satellite, two 1 ms bins
    reg_write(A_CONFIG, 32'h10);
    wbuf[0] = 32'h82;
    wbuf[1] = 32'h1FF_8000;
    wbuf[2] = 32'h0;
    wbuf[3] = 32'h0020_0000;
    wbuf[4] = 32'h0;
    wbuf[5] = 32'h0;
    write_burst(A_ASSIST, 6);
    for (int sat = 1; sat < 8; sat++) reg_write(A_ASSIST + 8 * sat, 32'h0);
    reg_write(A_IRQ_EN, 32'h2);
    reg_write(A_IRQ_STATUS, 32'hF);
    reg_write(A_STATUS, STICKY);
    count_from_now();

    // START with CAPTURE at E - 1: capture refused, search started at the end
    what = "START with CAPTURE taken 1 rise before CAP_DONE";
    r = edge_in_slot(fe_edge + 16, 4);
    first = r + cap_lead;
    raise_capture_at(r);
    cap_done_rise(first, e);
    write_at_rise(e - 1, A_CONTROL, C_START | C_CAPTURE);
    check_cap_done_rise(e, what);
    read_burst(A_STATUS, 3);
    $display("%s: STATUS %h, IRQ_STATUS %h", what, rbuf[0], rbuf[2]);
    check_eq({what, ": STATUS"}, rbuf[0], status_bit(S_BUSY) | status_bit(S_CAP_VALID) | status_bit(S_FE_READY) | status_bit(S_CAP_REFUSED));
    check_eq({what, ": IRQ_STATUS"}, rbuf[2], 32'h6);
    if (rbuf[0][S_BUSY]) reg_write(A_CONTROL, C_ABORT);
    reg_write(A_STATUS, STICKY);
    reg_write(A_IRQ_STATUS, 32'hF);

    // ABORT with nothing running meets a CAPTURE pulse: the capture is taken
    what = "CAPTURE in the cycle of an ABORT with nothing running";
    irq_falls.delete();
    r = edge_in_slot(fe_edge + 16, 4);
    rise_after(fe_time(r) + 20.0, p);
    fork
      write_at_rise(p + pin_lead, A_CONTROL, C_ABORT);
      capture_pulse_at(p);
    join
    read_burst(A_STATUS, 3);
    $display("%s: STATUS %h, IRQ_STATUS %h", what, rbuf[0], rbuf[2]);
    check_eq({what, ": STATUS"}, rbuf[0], status_bit(S_CAP_BUSY) | status_bit(S_FE_READY));
    check_eq({what, ": IRQ_STATUS"}, rbuf[2], 32'h0);
    if (rbuf[0][S_CAP_BUSY] !== 1'b1) begin
      r = edge_in_slot(fe_edge + 16, 4);
      raise_capture_at(r);
    end
    first = r + cap_lead;

    // START at E - 1: held, and the search runs to SEARCH_DONE
    what = "START taken 1 rise before CAP_DONE";
    cap_done_rise(first, e);
    write_at_rise(e - 1, A_CONTROL, C_START);
    check_cap_done_rise(e, what);
    read_status(s);
    check_eq({what, ": STATUS"}, s, status_bit(S_BUSY) | status_bit(S_CAP_VALID) | status_bit(S_FE_READY));
    if (s[S_BUSY]) begin
      wait_status(status_bit(S_BUSY), 32'h0, 1000.0, {what, ": search end"});
      read_burst(A_STATUS, 3);
      $display("%s: STATUS %h as the capture ends, IRQ_STATUS %h after the search", what, s, rbuf[2]);
      check_eq({what, ": IRQ_STATUS after the search"}, rbuf[2], 32'hB);
      expect_reg(A_RESULT, 32'h8000_0000, 32'h8000_0000, {what, ": result 0 valid"});
    end else begin
      $display("%s: STATUS %h as the capture ends", what, s);
    end
    reg_write(A_IRQ_STATUS, 32'hF);

    // ABORT at E - 1 with a START held: the capture ends whole and no search runs
    what = "ABORT taken 1 rise before CAP_DONE with a START held";
    irq_falls.delete();
    r = edge_in_slot(fe_edge + 16, 4);
    first = r + cap_lead;
    raise_capture_at(r);
    reg_write(A_CONTROL, C_START);
    read_status(s);
    if (s[S_START_PENDING] !== 1'b1 || s[S_CAP_BUSY] !== 1'b1) fail($sformatf("%s: STATUS %h before the ABORT", what, s));
    cap_done_rise(first, e);
    write_at_rise(e - 1, A_CONTROL, C_ABORT);
    check_cap_done_rise(e, what);
    read_burst(A_STATUS, 3);
    s = rbuf[0];
    check_eq({what, ": STATUS"}, s, status_bit(S_CAP_VALID) | status_bit(S_FE_READY));
    check_eq({what, ": IRQ_STATUS"}, rbuf[2], 32'h2);
    $display("%s: STATUS %h, IRQ_STATUS %h", what, s, rbuf[2]);
    expect_reg(A_RESULT, 32'h8000_0000, 32'h8000_0000, {what, ": result 0 still valid"});
    if (s[S_BUSY]) reg_write(A_CONTROL, C_ABORT);
    reg_write(A_STATUS, STICKY);
    reg_write(A_IRQ_STATUS, 32'hF);
  endtask

  // STATUS and IRQ_STATUS after a CAPTURE pulse placed c cycles from the
  // command cycle of a CONTROL write
  task automatic pulse_with_write(input int c, input logic [31:0] data, output logic [31:0] status, output logic [31:0] irq);
    int land;
    land = rises + 300;
    fork
      write_at_rise(land, A_CONTROL, data);
      capture_pulse_at(land - pin_lead + c);
    join
    read_burst(A_STATUS, 3);
    status = rbuf[0];
    irq = rbuf[2];
    reg_write(A_STATUS, STICKY);
    reg_write(A_IRQ_STATUS, 32'hF);
  endtask

  // CAPTURE requests in the cycle of an ABORT and in the command and clear
  // cycles of a soft reset; c counts cycles from the command cycle
  task automatic requests_in_clears();
    logic [31:0] s;
    logic [31:0] irq;
    logic [31:0] refused;
    string what;
    refused = status_bit(S_CAP_VALID) | status_bit(S_FE_READY) | status_bit(S_CAP_REFUSED);

    // ABORT of a search
    for (int c = -1; c <= 0; c++) begin
      reg_write(A_CONTROL, C_START);
      pulse_with_write(c, C_ABORT, s, irq);
      what = $sformatf("CAPTURE %0d cycles from an ABORT of a search", c);
      $display("%s: STATUS %h, IRQ_STATUS %h", what, s, irq);
      check_eq({what, ": STATUS"}, s, refused);
      check_eq({what, ": IRQ_STATUS"}, irq, 32'h4);
    end

    // soft reset with a stored capture: refused, flagged once it is over
    for (int c = 0; c <= 4; c++) begin
      pulse_with_write(c, C_SOFT_RESET, s, irq);
      what = $sformatf("CAPTURE %0d cycles into a soft reset", c);
      $display("%s: STATUS %h, IRQ_STATUS %h", what, s, irq);
      check_eq({what, ": STATUS"}, s, refused);
      check_eq({what, ": IRQ_STATUS"}, irq, 32'h4);
    end
    reg_write(A_CONTROL, C_SOFT_RESET | C_CAPTURE);
    read_burst(A_STATUS, 3);
    what = "CONTROL.CAPTURE with SOFT_RESET";
    $display("%s: STATUS %h, IRQ_STATUS %h", what, rbuf[0], rbuf[2]);
    check_eq({what, ": STATUS"}, rbuf[0], refused);
    check_eq({what, ": IRQ_STATUS"}, rbuf[2], 32'h4);
    reg_write(A_STATUS, STICKY);
    reg_write(A_IRQ_STATUS, 32'hF);

    // one cycle before the soft reset: refused, or taken and stopped
    pulse_with_write(-1, C_SOFT_RESET, s, irq);
    $display("CAPTURE 1 cycle before a soft reset: STATUS %h, IRQ_STATUS %h", s, irq);
    if (!(s === refused && irq === 32'h4) && !(s === status_bit(S_FE_READY) && irq === 32'h0)) fail($sformatf("CAPTURE 1 cycle before a soft reset: STATUS %h, IRQ_STATUS %h, neither refused nor taken and stopped", s, irq));

    // ABORT of a capture: the request is refused and the capture stops
    reg_write(A_CONTROL, C_CAPTURE);
    pulse_with_write(0, C_ABORT, s, irq);
    what = "CAPTURE in the cycle of an ABORT of a capture";
    $display("%s: STATUS %h, IRQ_STATUS %h", what, s, irq);
    check_eq({what, ": STATUS"}, s, status_bit(S_FE_READY) | status_bit(S_CAP_REFUSED));
    check_eq({what, ": IRQ_STATUS"}, irq, 32'h4);
    counting = 1'b0;
  endtask

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us)) limit_us = 30000.0;
    #(limit_us * 1000.0);
    fail("watchdog: run did not finish");
    $finish;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", core_ns)) core_ns = 9.775;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    void'($urandom(seed));
    fe_ns = 244.379;
    sclk_half = 25.0;
    mosi_delay = 4.0;
    errors = 0;
    fe_mode = 0;
    drive_on = 1'b0;
    spi_rises = 0;
    cs_high_since = 0.0;
    TEST_MODE = 1'b0;
    SCAN_EN = 1'b0;
    SCAN_IN = 4'b0000;
    RST_N = 1'b0;
    CAPTURE = 1'b0;
    SCLK = 1'b0;
    CS_N = 1'b1;
    MOSI = 1'b0;
    case (test_name)
      "workload": run_workload();
      "bins": run_bins();
      "rst": run_rst();
      "soft": run_soft();
      "spi": run_spi();
      "registers": run_registers();
      "fe_clock": run_fe_clock();
      "captures": run_captures();
      "interlock": run_interlock();
      "multi": run_multi();
      "search_time": run_search_time();
      "sat_done": run_sat_done();
      default: fail({"unknown test ", test_name});
    endcase
    #(1000.0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
