`timescale 1ns/1ps

// Four-state reset check of the chip at its pins. Every register starts
// unknown. RST_N is held low for the specification's minimum of 1 us with
// CORE_CLK and FE_CLK running, the host idle and the test inputs low, then
// released. From 20 core cycles after the release, IRQ_N, FE_EN, MISO and
// SCAN_OUT are sampled at every CORE_CLK edge for 2 us (8 FE_CLK cycles) and
// must never be X or Z.
module reset_x_tb;

  reg        core_clk = 1'b0;
  reg        fe_clk = 1'b0;
  reg        rst_n = 1'b0;
  reg  [1:0] fe_i = 2'b00;
  reg  [1:0] fe_q = 2'b00;
  reg  [3:0] scan_in = 4'b0000;
  wire       fe_en;
  wire       miso;
  wire       irq_n;
  wire [3:0] scan_out;

  oderzo dut (
    .FE_I      (fe_i),
    .FE_Q      (fe_q),
    .FE_CLK    (fe_clk),
    .FE_EN     (fe_en),
    .RST_N     (rst_n),
    .CAPTURE   (1'b0),
    .SCLK      (1'b0),
    .CS_N      (1'b1),
    .MOSI      (1'b0),
    .MISO      (miso),
    .IRQ_N     (irq_n),
    .CORE_CLK  (core_clk),
    .TEST_MODE (1'b0),
    .SCAN_EN   (1'b0),
    .SCAN_IN   (scan_in),
    .SCAN_OUT  (scan_out)
  );

  // clocks at the specification's periods
  always #4.8875 core_clk = ~core_clk;
  always #122.1895 fe_clk = ~fe_clk;

  // first unknown sample of each output, 0 while none
  real irq_n_x = 0.0;
  real fe_en_x = 0.0;
  real miso_x = 0.0;
  real scan_out_x = 0.0;
  reg  sampling = 1'b0;
  integer samples = 0;

  always @(posedge core_clk) begin
    if (sampling) begin
      samples = samples + 1;
      if (^irq_n === 1'bx && irq_n_x == 0.0) irq_n_x = $realtime;
      if (^fe_en === 1'bx && fe_en_x == 0.0) fe_en_x = $realtime;
      if (^miso === 1'bx && miso_x == 0.0) miso_x = $realtime;
      if (^scan_out === 1'bx && scan_out_x == 0.0) scan_out_x = $realtime;
    end
  end

  integer passed = 0;
  integer failed = 0;

  // run name in the items, from +run=NAME
  string run = "chip";

  task automatic report(input string name, input real first_x);
    if (first_x == 0.0) begin
      passed = passed + 1;
      $display("PASS %s/%s: known in all %0d samples after reset", run, name, samples);
    end else begin
      failed = failed + 1;
      $display("FAIL %s/%s: unknown at %0.3f ns, %0.3f ns after RST_N rose", run, name, first_x, first_x - 1000.0);
    end
  endtask

  initial begin
    void'($value$plusargs("run=%s", run));
    #1000.0;
    rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    sampling = 1'b1;
    #2000.0;
    sampling = 1'b0;
    report("IRQ_N", irq_n_x);
    report("FE_EN", fe_en_x);
    report("MISO", miso_x);
    report("SCAN_OUT", scan_out_x);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || samples == 0) begin
      $error("outputs unknown after reset");
    end
    $finish;
  end

endmodule
