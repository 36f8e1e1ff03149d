`timescale 1ns/1ps

// Reset check of fft_engine at its ports, as at power-on: rst_n is low from
// the start with the clock running, so every register starts unknown (four
// states) or at a random value (two states) and only the reset brings it to a
// known one. rst_n is held low for 5 cycles and released after a falling
// edge, with every input idle and the test inputs low, and 40 idle cycles
// follow. From the falling edge after the first rising edge in reset to the
// end, each output is sampled at every falling edge, and must be known; with
// no request since reset, the valid bits, fft_busy, fft_done and fft_ovf must
// be low and the read and stream data 0, as the specification's port table
// and its rule for data beside a low valid bit require. Two outputs are left
// out: scan_out, which in functional mode carries the last register of each
// chain, and tw_rdata, which carries the twiddle memory's output register; the
// specification defines neither while idle, and tw_rdata is unknown until the
// first twiddle read.
module partition_reset_tb;

  localparam int DW = 26;  // 2 * FFT_W, with the chip's FFT_W of 13

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  wire [3:0]    scan_out;
  wire          fft_busy;
  wire          fft_done;
  wire          fft_ovf;
  wire [1:0]    rd_valid;
  wire [DW-1:0] rd_data0;
  wire [DW-1:0] rd_data1;
  wire          fo_valid;
  wire [9:0]    fo_index;
  wire [DW-1:0] fo_data0;
  wire [DW-1:0] fo_data1;
  wire          tw_rvalid;
  wire [31:0]   tw_rdata;  // not sampled

  fft_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .fft_clear    (1'b0),
    .fft_start    (1'b0),
    .fft_inverse  (1'b0),
    .fft_stream   (1'b0),
    .fft_scale    (11'd0),
    .fft_busy     (fft_busy),
    .fft_done     (fft_done),
    .fft_ovf      (fft_ovf),
    .fft_ovf_clear(1'b0),
    .ld_en        (2'd0),
    .ld_addr0     (11'd0),
    .ld_addr1     (11'd0),
    .ld_data0     ({DW{1'b0}}),
    .ld_data1     ({DW{1'b0}}),
    .rd_en        (2'd0),
    .rd_addr0     (11'd0),
    .rd_addr1     (11'd0),
    .rd_valid     (rd_valid),
    .rd_data0     (rd_data0),
    .rd_data1     (rd_data1),
    .fo_valid     (fo_valid),
    .fo_index     (fo_index),
    .fo_data0     (fo_data0),
    .fo_data1     (fo_data1),
    .tw_write     (1'b0),
    .tw_read      (1'b0),
    .tw_addr      (8'd0),
    .tw_wdata     (32'd0),
    .tw_rvalid    (tw_rvalid),
    .tw_rdata     (tw_rdata)
  );

  // the specification's CORE_CLK period
  always #4.8875 clk = ~clk;

  localparam int OUTPUTS = 11;
  string names[OUTPUTS] = '{"fft_busy", "fft_done", "fft_ovf", "rd_valid", "rd_data0",
                            "rd_data1", "fo_valid", "fo_index", "fo_data0", "fo_data1",
                            "tw_rvalid"};
  // outputs held low while idle; fo_index need only be known
  bit idle_low[OUTPUTS] = '{1, 1, 1, 1, 1, 1, 1, 0, 1, 1, 1};

  real first_bad[OUTPUTS];
  string first_value[OUTPUTS];
  reg sampling = 1'b0;
  integer samples = 0;
  real release_time = 0.0;

  function automatic logic [63:0] value_of(input int i);
    case (i)
      0: return {63'd0, fft_busy};
      1: return {63'd0, fft_done};
      2: return {63'd0, fft_ovf};
      3: return {62'd0, rd_valid};
      4: return {{(64 - DW){1'b0}}, rd_data0};
      5: return {{(64 - DW){1'b0}}, rd_data1};
      6: return {63'd0, fo_valid};
      7: return {54'd0, fo_index};
      8: return {{(64 - DW){1'b0}}, fo_data0};
      9: return {{(64 - DW){1'b0}}, fo_data1};
      10: return {63'd0, tw_rvalid};
      default: return 64'd0;
    endcase
  endfunction

  always @(negedge clk) begin
    if (sampling) begin
      samples = samples + 1;
      for (int i = 0; i < OUTPUTS; i++) begin
        logic [63:0] v;
        v = value_of(i);
        if (first_bad[i] == 0.0 && ($isunknown(v) || (idle_low[i] && v != 64'd0))) begin
          first_bad[i] = $realtime;
          first_value[i] = $sformatf("%h", v);
        end
      end
    end
  end

  integer passed = 0;
  integer failed = 0;
  string run = "rtl";

  task automatic report(input int i);
    if (first_bad[i] == 0.0) begin
      passed = passed + 1;
      $display("PASS %s/%s: known%s in all %0d samples from reset", run, names[i],
               idle_low[i] ? " and low" : "", samples);
    end else begin
      failed = failed + 1;
      $display("FAIL %s/%s: %s at %0.3f ns, %0.3f ns after rst_n rose", run, names[i],
               first_value[i], first_bad[i], first_bad[i] - release_time);
    end
  endtask

  initial begin
    void'($value$plusargs("run=%s", run));
    for (int i = 0; i < OUTPUTS; i++) first_bad[i] = 0.0;
    @(posedge clk);
    @(negedge clk);
    sampling = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    #1.0 rst_n = 1'b1;
    release_time = $realtime;
    repeat (40) @(posedge clk);
    @(negedge clk);
    sampling = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) report(i);
    if (samples == 0) begin
      failed = failed + 1;
      $display("FAIL %s/samples: no sample taken", run);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("fft_engine outputs unknown or active after reset");
    $finish;
  end

endmodule
