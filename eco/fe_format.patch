Second-source front-end format: CONFIG.FE_FORMAT selects offset-binary samples
with I and Q swapped, decoded between the capture read register and the
resampler. RTL, documents and testbench runs; make eco-src applies it to a copy.

diff --git a/designs/oderzo.json b/designs/oderzo.json
index 568180d..a98d588 100644
--- a/designs/oderzo.json
+++ b/designs/oderzo.json
@@ -73,7 +73,8 @@
       "+test=captures",
       "+test=interlock",
       "+test=search_time",
-      "+test=sat_done"
+      "+test=sat_done",
+      "+test=fe_format"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index 0e8cc6e..36654c8 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -31,8 +31,8 @@ Pins
    * - FE_I[1:0], FE_Q[1:0]
      - in
      - west
-     - samples, sign (bit 1) and magnitude (bit 0), valid 2 ns to 110 ns after
-       FE_CLK rises
+     - samples in the format that CONFIG.FE_FORMAT selects, valid 2 ns to
+       110 ns after FE_CLK rises
    * - FE_EN
      - out
      - west
@@ -148,7 +148,7 @@ ignores writes.
    * - 0x001
      - CONFIG
      - read, write
-     - capture length, coherent length, bins; FE_FORMAT reserved
+     - capture length, coherent length, bins, front-end format
    * - 0x002
      - CONTROL
      - write, reads 0
@@ -239,7 +239,8 @@ bits 31:4 of IRQ_EN and IRQ_STATUS.
      - 16
      - FE_FORMAT
      - 0
-     - reserved, reads 0, writes ignored
+     - front-end sample format, 0 for sign and magnitude, 1 for the second
+       source; cleared by the soft reset
    * - CONTROL
      - 0
      - START
@@ -372,6 +373,44 @@ and does not count them. After an interrupt the host clears it and reads the
 valid bits to learn which satellites have finished. Each enabled satellite
 that the search finishes sets it once, the last one before SEARCH_DONE is set.
 
+Front-end format
+~~~~~~~~~~~~~~~~
+
+Two front-ends can drive FE_I and FE_Q, and CONFIG.FE_FORMAT tells the chip
+which one is fitted. The present front-end (FE_FORMAT 0) gives each of I and Q
+as sign (bit 1) and magnitude (bit 0). The second-source front-end
+(FE_FORMAT 1) gives offset binary, and its I and Q are swapped at the pins, so
+its I arrives on FE_Q and its Q on FE_I.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Pin bits [1:0]
+     - Value with FE_FORMAT 0
+     - Value with FE_FORMAT 1
+   * - 00
+     - +1
+     - -3
+   * - 01
+     - +3
+     - -1
+   * - 10
+     - -1
+     - +1
+   * - 11
+     - -3
+     - +3
+
+The capture stores the pins as they are in either format, and a read of CAP
+returns these raw words. The search converts the samples as it reads them, so
+one capture can be searched with either setting. FE_FORMAT is latched at START
+together with the other CONFIG fields, also when the start is held behind a
+capture. A held start keeps the value that was latched when START was written,
+unless START is written again. A write to CONFIG during a search is taken and
+reads back at once, and the new FE_FORMAT applies from the next START.
+FE_FORMAT is the only CONFIG field that the soft reset clears. For example, a
+write of 0xFFFFFFFF to CONFIG reads back as 0x0001007F.
+
 Twiddles
 ~~~~~~~~
 
@@ -491,7 +530,8 @@ Where requests meet
    * - Host read of TWID during a search, or of CAP during a capture or search
      - returns 0, STATUS.WINDOW_REFUSED set
    * - Host write to CONFIG or a scale register during a search
-     - taken; the running search keeps the values latched at START
+     - taken and read back at once; the running search keeps the values
+       latched at START, FE_FORMAT included
    * - Host write to ASSIST during a search
      - taken; a satellite reads its six words when its turn starts, so the
        write reaches the satellites not yet started (the EN bits are latched at
diff --git a/doc/specification.rst b/doc/specification.rst
index cc87298..8c0ba67 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -37,18 +37,18 @@ Normal operation
 ----------------
 
 At boot the host loads the 256 octant twiddles, then writes the assistance
-for up to eight satellites and sets the capture length, the coherent length
-and the number of bins in CONFIG. It sets FE_EN, waits for STATUS.FE_READY,
-and raises CAPTURE (or writes CONTROL.CAPTURE). The capture unit stores the
-next CAP_MS milliseconds of samples. The host then writes CONTROL.START. For
-each enabled satellite the chip transforms the satellite's Gold code once,
-then runs each Doppler bin through the resampler, forward FFT, product unit,
-inverse FFT and search, and keeps the best bin. When the last satellite is
-done the chip raises IRQ_N (if enabled) and the host reads the results. The
-register file has four interrupt sources in IRQ_STATUS (SEARCH_DONE, CAP_DONE,
-ERROR and SAT_DONE), and SAT_DONE is set as each satellite's result becomes
-valid, so a host that enables it can read the satellites one at a time during
-the search.
+for up to eight satellites and sets the capture length, the coherent length,
+the number of bins and the front-end format in CONFIG. It sets FE_EN, waits
+for STATUS.FE_READY, and raises CAPTURE (or writes CONTROL.CAPTURE). The
+capture unit stores the next CAP_MS milliseconds of samples. The host then
+writes CONTROL.START. For each enabled satellite the chip transforms the
+satellite's Gold code once, then runs each Doppler bin through the resampler,
+forward FFT, product unit, inverse FFT and search, and keeps the best bin. When
+the last satellite is done the chip raises IRQ_N (if enabled) and the host
+reads the results. The register file has four interrupt sources in IRQ_STATUS
+(SEARCH_DONE, CAP_DONE, ERROR and SAT_DONE), and SAT_DONE is set as each
+satellite's result becomes valid, so a host that enables it can read the
+satellites one at a time during the search.
 
 Units
 -----
@@ -65,8 +65,9 @@ Units
        toggle synchronizer, written to CAP0 then CAP1
    * - resampler
      - top
-     - code-phase NCO that gives the capture word address, carrier NCO with
-       frequency and rate, wipe-off, 2 output points per cycle
+     - code-phase NCO that gives the capture word address, conversion of
+       second-source samples, carrier NCO with frequency and rate, wipe-off,
+       2 output points per cycle
    * - fft_engine
      - partition
      - radix-2 2048-point FFT, one butterfly per cycle, in place in four banks,
@@ -108,12 +109,16 @@ saturation that changes a value sets a sticky flag.
 
    * - Quantity
      - Format
-   * - Front-end sample
-     - I and Q, each sign (bit 1) and magnitude (bit 0): 00, 01, 10, 11 mean
-       +1, +3, -1, -3
+   * - Front-end sample, FE_FORMAT 0
+     - I on FE_I and Q on FE_Q, each sign (bit 1) and magnitude (bit 0): 00,
+       01, 10, 11 mean +1, +3, -1, -3
+   * - Front-end sample, FE_FORMAT 1 (second source)
+     - Q on FE_I and I on FE_Q, each offset binary: 00, 01, 10, 11 mean -3,
+       -1, +1, +3
    * - Capture word
      - sample ``j`` of a word (0 first in time) in bits ``[4j+3:4j]`` as
-       {I1, I0, Q1, Q0}
+       {FE_I[1], FE_I[0], FE_Q[1], FE_Q[0]}, that is {I1, I0, Q1, Q0} of the
+       present format, stored raw in either format
    * - FFT bank word
      - real part in bits ``[16+FFT_W-1:16]``, imaginary part in
        ``[FFT_W-1:0]``, other bits 0
@@ -335,6 +340,23 @@ captured samples: ``START + COH_MS x 2048 x STEP`` must not exceed
 not write, and the result is undefined. With COH_MS equal to CAP_MS this means
 a START of 0.
 
+Capture words reach the resampler's two-word sample window through a
+conversion that depends on FE_FORMAT as latched at START. With FE_FORMAT 0 the
+words pass unchanged. With FE_FORMAT 1 every sample is turned into the present
+format: its I is taken from the raw Q bits and its Q from the raw I bits, and
+each offset-binary pair ``b1 b0`` becomes sign ``~b1`` and magnitude
+``~(b1 ^ b0)``. For raw sample bits {r3, r2, r1, r0} the window receives
+
+``{~r1, ~(r1 ^ r0), ~r3, ~(r3 ^ r2)}``
+
+so, for example, a raw sample 1110 (second-source Q = +3 on FE_I and I = +1 on
+FE_Q) enters the window as 0001 (I = +1, Q = +3). The conversion sits between
+the capture read register and the window register, in the same cycle, which
+the 1.0 ns of slack kept on that path allows (see Engineering change).
+Everything after the window is the same in both formats. The capture memories
+and the host's CAP window keep the raw samples, so one capture can be searched
+in either format.
+
 The carrier NCO starts each bin with phase 0 and frequency ``F0 + b x DF`` for
 bin ``b`` (cycles per point times 2^32). Each point adds the frequency to the
 phase and the rate to the 48-bit frequency, both from the point's own values:
@@ -450,13 +472,14 @@ peak power is strictly greater, and bin 0 is always kept.
 Sequencer and cycle budget
 --------------------------
 
-CONTROL.START latches CONFIG, the scale settings and the assistance, clears
-every result's valid bit and runs the satellites with EN set in order 0 to 7.
-A start is refused (STATUS.START_REFUSED) during a search, when no capture is
-valid, or when COH_MS is longer than the last accepted capture. A start during
-a capture is held (STATUS.START_PENDING) and runs when the capture ends. A
-capture request during a search is refused, so a search never reads samples
-that a capture is still writing.
+CONTROL.START latches CONFIG (FE_FORMAT included), the scale settings and the
+assistance, clears every result's valid bit and runs the satellites with EN set
+in order 0 to 7. A start is refused (STATUS.START_REFUSED) during a search,
+when no capture is valid, or when COH_MS is longer than the last accepted
+capture. A start during a capture is held (STATUS.START_PENDING) and runs when
+the capture ends, with the settings latched when START was written. A capture
+request during a search is refused, so a search never reads samples that a
+capture is still writing.
 
 .. list-table::
    :header-rows: 1
@@ -557,11 +580,12 @@ Resets
    * - soft reset (CONTROL.SOFT_RESET)
      - 4 core cycles, generated inside
      - clears the sequencer and datapath in ``core_clk`` synchronously and stops
-       any capture or search; CONFIG, the scale settings, FE_CTRL, IRQ_EN, the
-       assistance, TWID and the results are kept; STATUS flags, IRQ_STATUS and
-       the cycle counters are cleared, and a capture request refused during it
-       sets CAP_REFUSED and ERROR once it ends; the ``fe_clk`` and ``sclk``
-       domains are not touched
+       any capture or search; CONFIG apart from FE_FORMAT, the scale settings,
+       FE_CTRL, IRQ_EN, the assistance, TWID and the results are kept;
+       CONFIG.FE_FORMAT (the register and its copy latched at START), STATUS
+       flags, IRQ_STATUS and the cycle counters are cleared, and a capture
+       request refused during it sets CAP_REFUSED and ERROR once it ends; the
+       ``fe_clk`` and ``sclk`` domains are not touched
    * - CS_N high
      - one SCLK period between frames
      - holds the SPI bit counter and shift register in reset; the holding
@@ -979,14 +1003,16 @@ the only other bank that holds through its workload (the transform settings, 13
 flops) would save about 0.06 mW, while a second gate made the tree builder split
 the datapath gate's clusters and cost 0.26 mW of clock tree.
 
-Engineering change provision
-----------------------------
+Engineering change
+------------------
 
-CONFIG[16] (FE_FORMAT) is reserved and reads 0. A later engineering change will
-decode offset-binary samples with I and Q swapped between the capture read
-register and the resampler's unpacker. Every path from the capture read
-register keeps at least 1.0 ns of setup slack, and free rows are left next to
-it, so that the patch of about 60 cells stays under 2% of instances.
+CONFIG[16] (FE_FORMAT) was reserved at sign-off and was added afterwards as an
+engineering change, so that the chip can take samples from a second-source
+front-end. The change is the register bit, its copy latched at START and the
+conversion between the capture read register and the resampler's window, with
+no register added on the data path. Every path from the capture read register
+was given at least 1.0 ns of setup slack, and free rows were left next to it,
+so that the change stays well under 2% of the instances.
 ``make eco-room LEVEL=oderzo`` reports both on the routed chip, at the slow
 corner with the flow's parasitics: the slack of the paths from each of the 64
 read register flops, and the free sites within 100 um of any of them, with fill
diff --git a/rtl/core/oderzo_core.v b/rtl/core/oderzo_core.v
index b3631c7..7c4ad69 100644
--- a/rtl/core/oderzo_core.v
+++ b/rtl/core/oderzo_core.v
@@ -99,6 +99,7 @@ module oderzo_core #(
   wire [1:0]  cfg_cap_ms_m1;
   wire [1:0]  cfg_coh_ms_m1;
   wire [2:0]  cfg_nbins_m1;
+  wire        cfg_fe_format;
   wire [10:0] cfg_scale_fwd;
   wire [10:0] cfg_scale_inv;
   wire [10:0] cfg_scale_code;
@@ -162,6 +163,7 @@ module oderzo_core #(
     .cap_ms_m1           (cfg_cap_ms_m1),
     .coh_ms_m1           (cfg_coh_ms_m1),
     .nbins_m1            (cfg_nbins_m1),
+    .fe_format           (cfg_fe_format),
     .scale_fwd           (cfg_scale_fwd),
     .scale_inv           (cfg_scale_inv),
     .scale_code          (cfg_scale_code),
@@ -222,6 +224,7 @@ module oderzo_core #(
   wire [13:0] rs_start_pos;
   wire [31:0] rs_freq0;
   wire [31:0] rs_rate;
+  wire        rs_fe_format;
   wire        rs_done;
   wire        rs_cap_rd_en;
   wire        code_start;
@@ -263,6 +266,7 @@ module oderzo_core #(
     .cap_ms_m1            (cfg_cap_ms_m1),
     .coh_ms_m1            (cfg_coh_ms_m1),
     .nbins_m1             (cfg_nbins_m1),
+    .fe_format            (cfg_fe_format),
     .scale_fwd            (cfg_scale_fwd),
     .scale_inv            (cfg_scale_inv),
     .scale_code           (cfg_scale_code),
@@ -302,6 +306,7 @@ module oderzo_core #(
     .rs_start_pos         (rs_start_pos),
     .rs_freq0             (rs_freq0),
     .rs_rate              (rs_rate),
+    .rs_fe_format         (rs_fe_format),
     .rs_done              (rs_done),
     .rs_cap_rd_en         (rs_cap_rd_en),
     .code_start           (code_start),
@@ -375,6 +380,7 @@ module oderzo_core #(
     .start_pos   (rs_start_pos),
     .freq0       (rs_freq0),
     .rate        (rs_rate),
+    .fe_format   (rs_fe_format),
     .busy        (),
     .done        (rs_done),
     .cap_rd_en   (rs_cap_rd_en),
diff --git a/rtl/core/reg_file.v b/rtl/core/reg_file.v
index 85721b5..0d2eada 100644
--- a/rtl/core/reg_file.v
+++ b/rtl/core/reg_file.v
@@ -22,6 +22,7 @@ module reg_file (
   output reg [1:0]  cap_ms_m1,
   output reg [1:0]  coh_ms_m1,
   output reg [2:0]  nbins_m1,
+  output reg        fe_format,
   output reg [10:0] scale_fwd,
   output reg [10:0] scale_inv,
   output reg [10:0] scale_code,
@@ -159,6 +160,18 @@ module reg_file (
     end
   end
 
+  // FE_FORMAT is the one CONFIG field that the soft reset clears
+  wire config_wr = reg_wr & (host_addr[3:0] == 4'h1);
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      fe_format <= 1'b0;
+    else if (clear)
+      fe_format <= 1'b0;
+    else if (config_wr)
+      fe_format <= host_wdata[16];
+  end
+
   // CONTROL: soft reset wins over abort, abort over start and capture. A
   // capture written with the soft reset goes on to the sequencer, which
   // refuses it as it does any request during the soft reset.
@@ -334,7 +347,7 @@ module reg_file (
   always @* begin
     case (host_addr[3:0])
       4'h0: reg_value = CHIP_ID;
-      4'h1: reg_value = {25'd0, nbins_m1, coh_ms_m1, cap_ms_m1};
+      4'h1: reg_value = {15'd0, fe_format, 9'd0, nbins_m1, coh_ms_m1, cap_ms_m1};
       4'h3: reg_value = {18'd0, sticky, 3'd0, fe_ready, start_pending, cap_valid, cap_busy, busy};
       4'h4: reg_value = {28'd0, irq_enable};
       4'h5: reg_value = {28'd0, irq_status};
diff --git a/rtl/core/resampler.v b/rtl/core/resampler.v
index 87abaa4..5ab966a 100644
--- a/rtl/core/resampler.v
+++ b/rtl/core/resampler.v
@@ -16,6 +16,7 @@ module resampler #(
   input      [13:0]        start_pos,
   input      [31:0]        freq0,
   input      [31:0]        rate,
+  input                    fe_format,
   output reg               busy,
   output reg               done,
   output                   cap_rd_en,
@@ -175,6 +176,21 @@ module resampler #(
     end
   end
 
+  // Second-source samples are offset binary with I and Q swapped at the pins.
+  // Each is turned into sign and magnitude here, ahead of the window register,
+  // so that the capture keeps raw samples and no pipeline stage is added.
+  wire [31:0] word_in;
+
+  genvar j;
+  generate
+    for (j = 0; j < 8; j = j + 1) begin : g_sample
+      wire [3:0] raw = cap_rd_data[4*j+3:4*j];
+      wire [3:0] converted = {~raw[1], ~(raw[1] ^ raw[0]), ~raw[3], ~(raw[3] ^ raw[2])};
+
+      assign word_in[4*j+3:4*j] = fe_format ? converted : raw;
+    end
+  endgenerate
+
   // two-word sample window
   reg [31:0] word_prev;
   reg [31:0] word_cur;
@@ -189,7 +205,7 @@ module resampler #(
       word_cur <= 32'd0;
     end else begin
       word_prev <= word_cur;
-      word_cur <= cap_rd_data;
+      word_cur <= word_in;
     end
   end
 
diff --git a/rtl/core/sequencer.v b/rtl/core/sequencer.v
index 821e33f..5cf5381 100644
--- a/rtl/core/sequencer.v
+++ b/rtl/core/sequencer.v
@@ -18,6 +18,7 @@ module sequencer (
   input      [1:0]  cap_ms_m1,
   input      [1:0]  coh_ms_m1,
   input      [2:0]  nbins_m1,
+  input             fe_format,
   input      [10:0] scale_fwd,
   input      [10:0] scale_inv,
   input      [10:0] scale_code,
@@ -67,6 +68,7 @@ module sequencer (
   output reg [13:0] rs_start_pos,
   output reg [31:0] rs_freq0,
   output reg [31:0] rs_rate,
+  output reg        rs_fe_format,
   input             rs_done,
   input             rs_cap_rd_en,
 
@@ -259,6 +261,17 @@ module sequencer (
     end
   end
 
+  // FE_FORMAT is latched with the other settings but, unlike them, cleared by
+  // the soft reset
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      rs_fe_format <= 1'b0;
+    else if (soft_clear)
+      rs_fe_format <= 1'b0;
+    else if (start_cmd & ~start_refuse)
+      rs_fe_format <= fe_format;
+  end
+
   // search state
   reg [3:0]  state;
   reg [2:0]  sat;
diff --git a/tb/oderzo_tb.sv b/tb/oderzo_tb.sv
index 4a83947..b884214 100644
--- a/tb/oderzo_tb.sv
+++ b/tb/oderzo_tb.sv
@@ -26,6 +26,7 @@ module oderzo_tb;
 
   localparam logic [31:0] ID_VALUE = 32'h0DE2_0001;
   localparam logic [31:0] CONFIG_RESET = 32'h0000_004F;
+  localparam logic [31:0] FE_FORMAT = 32'h0001_0000;
   localparam logic [31:0] SCALE_FWD_RESET = 32'h000;
   localparam logic [31:0] SCALE_INV_RESET = 32'h7E0;
   localparam logic [31:0] SCALE_CODE_RESET = 32'h007;
@@ -600,11 +601,13 @@ module oderzo_tb;
 
   int last_bin_cycles;
   int last_code_cycles;
+  logic [31:0] last_results[64];
 
   // compare the result file and the sticky flags with the case
   task automatic check_results(input string what);
     logic [31:0] s;
     read_burst(A_RESULT, 64);
+    for (int i = 0; i < 64; i++) last_results[i] = rbuf[i];
     for (int i = 0; i < 64; i++) begin
       if (case_assist[8 * (i / 8)][7] == 1'b0) begin
         // a start clears only the valid bit of a satellite that is not searched
@@ -1132,17 +1135,17 @@ module oderzo_tb;
     check_reset_values("power-up");
     // read-write fields
     reg_write(A_CONFIG, 32'hFFFF_FFFF);
-    expect_reg(A_CONFIG, 32'h7F, 32'hFFFF_FFFF, "CONFIG all ones");
+    expect_reg(A_CONFIG, 32'h0001_007F, 32'hFFFF_FFFF, "CONFIG all ones");
     reg_write(A_CONFIG, 32'h0001_0035);
-    expect_reg(A_CONFIG, 32'h35, 32'hFFFF_FFFF, "CONFIG with FE_FORMAT");
+    expect_reg(A_CONFIG, 32'h0001_0035, 32'hFFFF_FFFF, "CONFIG with FE_FORMAT");
     // CONFIG keeps its value through reads of it and accesses to other addresses
     reg_write(A_SCALE_INV, 32'h7F0);
-    expect_reg(A_CONFIG, 32'h35, 32'hFFFF_FFFF, "CONFIG read after a SCALE_INV write");
-    expect_reg(A_CONFIG, 32'h35, 32'hFFFF_FFFF, "CONFIG read again");
+    expect_reg(A_CONFIG, 32'h0001_0035, 32'hFFFF_FFFF, "CONFIG read after a SCALE_INV write");
+    expect_reg(A_CONFIG, 32'h0001_0035, 32'hFFFF_FFFF, "CONFIG read again");
     reg_write(A_ASSIST + 1, 32'h0000_0070);
     reg_write(12'h011, 32'hFFFF_FFFF);
     read_burst(A_RESULT + 1, 1);
-    expect_reg(A_CONFIG, 32'h35, 32'hFFFF_FFFF, "CONFIG after writes to 0x201 and 0x011");
+    expect_reg(A_CONFIG, 32'h0001_0035, 32'hFFFF_FFFF, "CONFIG after writes to 0x201 and 0x011");
     for (int i = 0; i < 3; i++) begin
       reg_write(A_SCALE_FWD + i, 32'hFFFF_FFFF);
       expect_reg(A_SCALE_FWD + i, 32'h7FF, 32'hFFFF_FFFF, "scale all ones");
@@ -2234,6 +2237,142 @@ module oderzo_tb;
     counting = 1'b0;
   endtask
 
+  // front-end format
+  logic [31:0] kept_cap[2048];
+  logic [31:0] kept_results[64];
+
+  task automatic keep_capture();
+    for (int i = 0; i < 2048; i++) kept_cap[i] = case_cap[i];
+  endtask
+
+  // a case that searches the capture already in the memories
+  task automatic load_kept_case(input string dir, output bit ok);
+    load_case(dir, ok);
+    if (!ok) return;
+    for (int i = 0; i < cap_words(case_cap_ms); i++) begin
+      if (case_cap[i] !== kept_cap[i]) begin
+        fail($sformatf("%s: capture word %0d is %h, the capture in the memories holds %h", dir, i, case_cap[i], kept_cap[i]));
+        ok = 1'b0;
+        return;
+      end
+    end
+  endtask
+
+  task automatic compare_results(input string what, input bit same);
+    int differ;
+    differ = 0;
+    for (int i = 0; i < 64; i++) begin
+      if (last_results[i] !== kept_results[i]) begin
+        if (same && differ < 5) fail($sformatf("%s: result word 0x%03h is %h, was %h", what, A_RESULT + i, last_results[i], kept_results[i]));
+        differ++;
+      end
+    end
+    if (!same && differ == 0) fail({what, ": results equal those of the other format"});
+  endtask
+
+  // START, then a CONFIG write that the running search must not see
+  task automatic search_with_config_write(input logic [31:0] config_word, input string what);
+    logic [31:0] s;
+    reg_write(A_IRQ_STATUS, 32'h7);
+    reg_write(A_IRQ_EN, 32'h1);
+    reg_write(A_CONTROL, C_START);
+    reg_write(A_CONFIG, config_word);
+    expect_reg(A_CONFIG, config_word, 32'hFFFF_FFFF, {what, ": CONFIG written during the search"});
+    read_status(s);
+    if (s[S_BUSY] !== 1'b1) fail($sformatf("%s: STATUS %h, the search was not running when CONFIG was written", what, s));
+    wait_irq(search_limit_us(), what);
+    expect_reg(A_IRQ_STATUS, 32'h1, 32'h1, {what, ": IRQ_STATUS.SEARCH_DONE"});
+    reg_write(A_IRQ_STATUS, 32'h7);
+  endtask
+
+  // one signal from each front-end gives one result file; the second source's
+  // capture searched with FE_FORMAT 0 gives the model's other results
+  task automatic run_fe_format();
+    bit ok;
+    power_up();
+    fe_start();
+    calibrate();
+    run_case({cases, "/bin_1ms"}, 1'b1, 1'b1, ok);
+    if (!ok) return;
+    kept_results = last_results;
+    run_case({cases, "/second_source_1ms"}, 1'b0, 1'b1, ok);
+    if (!ok) return;
+    expect_reg(A_CONFIG, case_regs[0], 32'hFFFF_FFFF, "CONFIG of second_source_1ms");
+    compare_results("second source against the present front-end", 1'b1);
+    kept_results = last_results;
+    keep_capture();
+
+    load_kept_case({cases, "/second_source_as_present"}, ok);
+    if (!ok) return;
+    apply_case(1'b0);
+    expect_reg(A_CONFIG, case_regs[0], 32'hFFFF_FFFF, "CONFIG of second_source_as_present");
+    reg_write(A_STATUS, STICKY);
+    search(search_limit_us(), "second_source_as_present");
+    check_results("second_source_as_present");
+    compare_results("second source searched with FE_FORMAT 0", 1'b0);
+  endtask
+
+  // FE_FORMAT is latched at START, also by a held start, and RST_N and the soft reset clear it
+  task automatic run_fe_format_latch();
+    bit ok;
+    int first;
+    logic [31:0] s;
+    power_up();
+    reg_write(A_CONFIG, FE_FORMAT | 32'h10);
+    expect_reg(A_CONFIG, FE_FORMAT | 32'h10, 32'hFFFF_FFFF, "CONFIG with FE_FORMAT set");
+    rst_pulse();
+    check_reset_values("RST_N with FE_FORMAT set");
+
+    // a start held behind the capture keeps FE_FORMAT 0 when 1 is written after it
+    fe_start();
+    calibrate();
+    load_case({cases, "/bin_1ms"}, ok);
+    if (!ok) return;
+    apply_case(1'b1);
+    reg_write(A_STATUS, STICKY);
+    reg_write(A_IRQ_STATUS, 32'h7);
+    reg_write(A_IRQ_EN, 32'h1);
+    fork
+      capture(case_cap_ms, 1'b1, first);
+      begin
+        wait_fe_edge(fe_edge + 300);
+        reg_write(A_CONTROL, C_START);
+        reg_write(A_CONFIG, case_regs[0] | FE_FORMAT);
+        read_status(s);
+        if (s[S_START_PENDING] !== 1'b1 || s[S_CAP_BUSY] !== 1'b1) fail($sformatf("START during a capture: STATUS %h", s));
+        expect_reg(A_CONFIG, case_regs[0] | FE_FORMAT, 32'hFFFF_FFFF, "FE_FORMAT written behind a held start");
+      end
+    join
+    wait_irq(search_limit_us(), "held start");
+    reg_write(A_IRQ_STATUS, 32'h7);
+    check_results("bin_1ms from a start held while FE_FORMAT was set");
+    keep_capture();
+
+    // set at START, cleared during the search: this search decodes offset binary, the next one not
+    load_kept_case({cases, "/present_as_second_source"}, ok);
+    if (!ok) return;
+    expect_reg(A_CONFIG, case_regs[0], 32'hFFFF_FFFF, "CONFIG before present_as_second_source");
+    reg_write(A_STATUS, STICKY);
+    search_with_config_write(case_regs[0] & ~FE_FORMAT, "present_as_second_source");
+    check_results("present_as_second_source, FE_FORMAT cleared during the search");
+    load_kept_case({cases, "/bin_1ms"}, ok);
+    if (!ok) return;
+    reg_write(A_STATUS, STICKY);
+    search(search_limit_us(), "search after FE_FORMAT was cleared");
+    check_results("bin_1ms, the search after FE_FORMAT was cleared");
+
+    // soft reset: FE_FORMAT alone is cleared, and the next search decodes the present format
+    reg_write(A_CONFIG, FE_FORMAT | 32'h35);
+    reg_write(A_CONTROL, C_SOFT_RESET);
+    expect_reg(A_CONFIG, 32'h35, 32'hFFFF_FFFF, "CONFIG after a soft reset");
+    reg_write(A_CONFIG, case_regs[0] | FE_FORMAT);
+    reg_write(A_CONTROL, C_SOFT_RESET);
+    expect_reg(A_CONFIG, case_regs[0], 32'hFFFF_FFFF, "CONFIG of bin_1ms after a soft reset");
+    expect_reg(A_STATUS, status_bit(S_CAP_VALID), status_bit(S_CAP_VALID), "capture kept by the soft reset");
+    search(search_limit_us(), "search after a soft reset");
+    check_results("bin_1ms, the search after a soft reset");
+  endtask
+
   // watchdog
   initial begin
     real limit_us;
@@ -2278,6 +2417,10 @@ module oderzo_tb;
       "multi": run_multi();
       "search_time": run_search_time();
       "sat_done": run_sat_done();
+      "fe_format": begin
+        run_fe_format();
+        run_fe_format_latch();
+      end
       default: fail({"unknown test ", test_name});
     endcase
     #(1000.0);
