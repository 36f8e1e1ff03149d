Per-satellite interrupt: IRQ_STATUS[3] SAT_DONE, set in the cycle that a
satellite's result valid bit is set, and IRQ_EN[3] to enable it into IRQ_N.
RTL, documents and testbench runs; make metal-eco-src applies it to a copy.

diff --git a/designs/oderzo.json b/designs/oderzo.json
--- a/designs/oderzo.json
+++ b/designs/oderzo.json
@@ -72,7 +72,9 @@
       "+test=fe_clock",
       "+test=captures",
       "+test=interlock",
-      "+test=search_time"
+      "+test=search_time",
+      "+test=sat_done",
+      "+test=sat_done_resets"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -207,7 +207,7 @@
 ~~~~~~
 
 A bit that no field below names reads 0, and writes to it are ignored, as for
-bits 31:3 of IRQ_EN and IRQ_STATUS.
+bits 31:4 of IRQ_EN and IRQ_STATUS.
 
 .. list-table::
    :header-rows: 1
@@ -329,6 +329,11 @@
      - ERROR
      - 0
      - a capture, start or window access was refused
+   * - IRQ_EN, IRQ_STATUS
+     - 3
+     - SAT_DONE
+     - 0
+     - a satellite's result has become valid
    * - SCALE_FWD
      - 10:0
      - stage bits
@@ -350,7 +355,19 @@
      - 0
      - drives the FE_EN pin
 
-IRQ_N is low while any bit of IRQ_STATUS that IRQ_EN enables is set.
+IRQ_N is low while any bit of IRQ_STATUS that IRQ_EN enables is set, and it
+follows a change of either register one core cycle later. Writing 1 to a bit of
+IRQ_STATUS clears it and writing 0 leaves it alone. If an event comes in the
+cycle of the clearing write, the event wins and the bit stays set. RST_N clears
+both registers. The soft reset clears IRQ_STATUS and keeps IRQ_EN, and an event
+during its four core cycles is lost.
+
+SAT_DONE is set in the same cycle as a satellite's valid bit (RESULT word 0,
+bit 31), at the end of the satellite's last bin, so the host can read each
+satellite while the search goes on. The bit is shared by the eight satellites
+and does not count them. After an interrupt the host clears it and reads the
+valid bits to learn which satellites have finished. Each enabled satellite
+that the search finishes sets it once, the last one before SEARCH_DONE is set.
 
 Twiddles
 ~~~~~~~~
diff --git a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -44,7 +44,11 @@
 each enabled satellite the chip transforms the satellite's Gold code once,
 then runs each Doppler bin through the resampler, forward FFT, product unit,
 inverse FFT and search, and keeps the best bin. When the last satellite is
-done the chip raises IRQ_N (if enabled) and the host reads the results.
+done the chip raises IRQ_N (if enabled) and the host reads the results. The
+register file has four interrupt sources in IRQ_STATUS (SEARCH_DONE, CAP_DONE,
+ERROR and SAT_DONE), and SAT_DONE is set as each satellite's result becomes
+valid, so a host that enables it can read the satellites one at a time during
+the search.
 
 Units
 -----
@@ -822,7 +826,7 @@
      - closed, results kept
      - once at the START and at each storing or last bin of the satellite
    * - register file, ``u_gate_config``
-     - CONFIG fields, SCALE_FWD, SCALE_INV, SCALE_CODE, FE_EN, IRQ_EN (44)
+     - CONFIG fields, SCALE_FWD, SCALE_INV, SCALE_CODE, FE_EN, IRQ_EN (45)
      - a host write to 0x000 to 0x00F
      - closed, kept
      - on host writes only
diff --git a/rtl/core/oderzo_core.v b/rtl/core/oderzo_core.v
--- a/rtl/core/oderzo_core.v
+++ b/rtl/core/oderzo_core.v
@@ -119,6 +119,7 @@
   wire        cap_refused_event;
   wire        start_refused_event;
   wire        search_done_event;
+  wire        sat_done_event;
   wire [19:0] bin_cycles;
   wire [19:0] code_cycles;
   wire        soft_clear;
@@ -184,6 +185,7 @@
     .code_sat_event      (code_sat),
     .search_done_event   (search_done_event),
     .cap_done_event      (cap_done),
+    .sat_done_event      (sat_done_event),
     .bin_cycles          (bin_cycles),
     .code_cycles         (code_cycles),
     .sat_enable          (sat_enable),
@@ -518,6 +520,10 @@
     .rd_data       (result_rd_data)
   );
 
+  // The result file sets a satellite's valid bit on its last bin's end, with
+  // or without a store.
+  assign sat_done_event = result_bin_end & result_last_bin;
+
   // load port: one source at a time, each gated by its own enables
   wire [1:0]         ld_en = rs_ld_en | code_ld_en | prod_ld_en;
   wire [10:0]        ld_addr0 = ({11{rs_ld_en[0]}} & rs_ld_addr0)
diff --git a/rtl/core/reg_file.v b/rtl/core/reg_file.v
--- a/rtl/core/reg_file.v
+++ b/rtl/core/reg_file.v
@@ -47,6 +47,7 @@
   input             code_sat_event,
   input             search_done_event,
   input             cap_done_event,
+  input             sat_done_event,
   input      [19:0] bin_cycles,
   input      [19:0] code_cycles,
 
@@ -125,7 +126,7 @@
   // the one of host_rdata stay open while rst_n is low, so that a reset that is
   // already low at power-up, with no falling edge, still clears their banks at
   // a clock edge.
-  reg  [2:0] irq_enable;
+  reg  [3:0] irq_enable;
   wire       config_load = reg_wr | ~rst_n;
   wire       config_clk;
 
@@ -140,7 +141,7 @@
       scale_inv <= 11'h7E0;
       scale_code <= 11'h007;
       fe_en <= 1'b0;
-      irq_enable <= 3'd0;
+      irq_enable <= 4'd0;
     end else begin
       case (host_addr[3:0])
         4'h1: begin
@@ -148,7 +149,7 @@
           coh_ms_m1 <= host_wdata[3:2];
           nbins_m1 <= host_wdata[6:4];
         end
-        4'h4: irq_enable <= host_wdata[2:0];
+        4'h4: irq_enable <= host_wdata[3:0];
         4'h6: scale_fwd <= host_wdata[10:0];
         4'h7: scale_inv <= host_wdata[10:0];
         4'h8: scale_code <= host_wdata[10:0];
@@ -184,19 +185,19 @@
                              fft_ovf_event, start_refused_event, cap_refused_event};
   wire [5:0] sticky_clear = status_wr ? host_wdata[13:8] : 6'd0;
 
-  reg  [2:0] irq_status;
+  reg  [3:0] irq_status;
   reg        irq_active;
   wire error_event = cap_refused_event | start_refused_event | window_refused_event;
-  wire [2:0] irq_event = {error_event, cap_done_event, search_done_event};
-  wire [2:0] irq_clear = irq_status_wr ? host_wdata[2:0] : 3'd0;
+  wire [3:0] irq_event = {sat_done_event, error_event, cap_done_event, search_done_event};
+  wire [3:0] irq_clear = irq_status_wr ? host_wdata[3:0] : 4'd0;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sticky <= 6'd0;
-      irq_status <= 3'd0;
+      irq_status <= 4'd0;
     end else if (clear) begin
       sticky <= 6'd0;
-      irq_status <= 3'd0;
+      irq_status <= 4'd0;
     end else begin
       sticky <= (sticky & ~sticky_clear) | sticky_event;
       irq_status <= (irq_status & ~irq_clear) | irq_event;
@@ -333,8 +334,8 @@
       4'h0: reg_value = CHIP_ID;
       4'h1: reg_value = {25'd0, nbins_m1, coh_ms_m1, cap_ms_m1};
       4'h3: reg_value = {18'd0, sticky, 3'd0, fe_ready, start_pending, cap_valid, cap_busy, busy};
-      4'h4: reg_value = {29'd0, irq_enable};
-      4'h5: reg_value = {29'd0, irq_status};
+      4'h4: reg_value = {28'd0, irq_enable};
+      4'h5: reg_value = {28'd0, irq_status};
       4'h6: reg_value = {21'd0, scale_fwd};
       4'h7: reg_value = {21'd0, scale_inv};
       4'h8: reg_value = {21'd0, scale_code};
diff --git a/tb/oderzo_tb.sv b/tb/oderzo_tb.sv
--- a/tb/oderzo_tb.sv
+++ b/tb/oderzo_tb.sv
@@ -54,6 +54,7 @@
   localparam int I_SEARCH_DONE = 0;
   localparam int I_CAP_DONE = 1;
   localparam int I_ERROR = 2;
+  localparam int I_SAT_DONE = 3;
 
   real core_ns;
   real fe_ns;
@@ -222,6 +223,38 @@
     rq_abort = 1'b0;
   endtask
 
+  // IRQ model: IRQ_EN and IRQ_STATUS as the host has written them and as the
+  // events that the bench has seen have set them
+  logic [3:0] irq_en_model;
+  logic [3:0] irq_status_model;
+  logic [7:0] valid_seen;
+  bit frame_reset;
+
+  always @(negedge RST_N) begin
+    irq_en_model = 4'h0;
+    irq_status_model = 4'h0;
+    frame_reset = 1'b1;
+  end
+
+  task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
+    case (addr)
+      A_IRQ_EN: irq_en_model = data[3:0];
+      A_IRQ_STATUS: irq_status_model &= ~data[3:0];
+      A_CONTROL: if (data[2]) irq_status_model = 4'h0;
+      default: ;
+    endcase
+  endtask
+
+  task automatic model_event(input int b);
+    irq_status_model[b] = 1'b1;
+  endtask
+
+  // satellite k's valid bit, known from the timing before it can be read
+  task automatic model_satellite(input int k);
+    model_event(I_SAT_DONE);
+    valid_seen[k] = 1'b1;
+  endtask
+
   // header, then wbuf words (write) or 8 dummy bits and words into rbuf (read)
   initial begin : spi_host
     int nbits;
@@ -236,6 +269,7 @@
       skip = rq_read ? 24 : nbits;
       CS_N = 1'b0;
       MOSI = rq_header[15];
+      frame_reset = 1'b0;
       #(sclk_half);
       for (int i = 0; i < nbits && !rq_abort; i++) begin
         SCLK = 1'b1;
@@ -263,6 +297,7 @@
       SCLK = 1'b0;
       MOSI = 1'b0;
       #(2.0 * sclk_half);
+      if (!rq_read && !rq_abort && !frame_reset) for (int w = 0; w < rq_words; w++) model_write(rq_header[11:0] + w[11:0], wbuf[w]);
       rq_pending = 1'b0;
     end
   end
@@ -1091,14 +1126,14 @@
       reg_write(A_SCALE_FWD + i, 32'h5A5 + i);
     end
     reg_write(A_IRQ_EN, 32'hFFFF_FFFF);
-    expect_reg(A_IRQ_EN, 32'h7, 32'hFFFF_FFFF, "IRQ_EN all ones");
-    // bit 3 of IRQ_EN and IRQ_STATUS is not used
+    expect_reg(A_IRQ_EN, 32'hF, 32'hFFFF_FFFF, "IRQ_EN all ones");
+    // SAT_DONE: its enable reads back, and a write of 1 clears and never sets
     reg_write(A_IRQ_EN, 32'h8);
     reg_write(A_IRQ_STATUS, 32'h8);
     read_burst(A_IRQ_EN, 2);
-    check_eq("IRQ_EN written with bit 3 alone", rbuf[0], 32'h0);
-    check_eq("IRQ_STATUS written with bit 3", rbuf[1], 32'h0);
-    if (IRQ_N !== 1'b1) fail("IRQ_N low after writes to bit 3 of IRQ_EN and IRQ_STATUS");
+    check_eq("IRQ_EN written with SAT_DONE alone", rbuf[0], 32'h8);
+    check_eq("IRQ_STATUS after writing 1 to SAT_DONE", rbuf[1], 32'h0);
+    if (IRQ_N !== 1'b1) fail("IRQ_N low with SAT_DONE enabled and clear");
     reg_write(A_IRQ_EN, 32'h0);
     reg_write(A_FE_CTRL, 32'hFFFF_FFFE);
     expect_reg(A_FE_CTRL, 32'h0, 32'hFFFF_FFFF, "FE_CTRL upper bits");
@@ -1182,10 +1217,10 @@
     expect_reg(A_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "IRQ_STATUS write 1 to other bits");
     if (IRQ_N !== 1'b0) fail("IRQ_N high before ERROR is cleared");
     reg_write(A_IRQ_STATUS, 32'h8);
-    expect_reg(A_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "IRQ_STATUS bit 3 written with ERROR set");
+    expect_reg(A_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "IRQ_STATUS, SAT_DONE cleared with ERROR set");
     reg_write(A_IRQ_EN, 32'h8);
     #(50.0);
-    if (IRQ_N !== 1'b1) fail("IRQ_N low with ERROR set and only bit 3 of IRQ_EN written");
+    if (IRQ_N !== 1'b1) fail("IRQ_N low with ERROR set and SAT_DONE alone enabled");
     reg_write(A_IRQ_EN, 32'h4);
     #(50.0);
     if (IRQ_N !== 1'b0) fail("IRQ_N high with ERROR set and enabled again");
@@ -1227,6 +1262,8 @@
     write_burst(A_ASSIST, 64);
     reg_write(A_CONFIG, 32'h0);
     search(1000.0, "search on pattern samples");
+    expect_reg(A_IRQ_STATUS, 32'h8, 32'hFFFF_FFFF, "SAT_DONE left by the search");
+    reg_write(A_IRQ_STATUS, 32'h8);
     read_burst(A_CONTROL, 1);
     check_eq("CONTROL after START", rbuf[0], 32'h0);
     read_burst(A_BIN_CYCLES, 2);
@@ -1592,14 +1629,13 @@
   // Core cycles from the START word to IRQ_N falling
   task automatic timed_search(input logic [7:0] enables, output int cycles);
     reg_write(A_IRQ_STATUS, 32'hF);
-    reg_write(A_IRQ_EN, 32'h9);
-    expect_reg(A_IRQ_EN, 32'h1, 32'hFFFF_FFFF, "IRQ_EN written with bit 3");
+    reg_write(A_IRQ_EN, 32'h1);
     timed_start(enables);
     wait_irq_fall(1, 2_000_000, "timed search");
     counting = 1'b0;
     cycles = irq_falls.size() > 0 ? irq_falls[0] : 0;
-    expect_reg(A_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after a timed search");
-    reg_write(A_IRQ_STATUS, 32'h7);
+    expect_reg(A_IRQ_STATUS, 32'h9, 32'hFFFF_FFFF, "IRQ_STATUS after a timed search with SAT_DONE masked");
+    reg_write(A_IRQ_STATUS, 32'hF);
   endtask
 
   // twiddles, assistance for all eight satellites and a 1 ms capture of the pattern
@@ -1638,6 +1674,266 @@
     end
   endtask
 
+  // IRQ registers and IRQ_N against the model
+  task automatic check_irq(input string what);
+    read_burst(A_IRQ_EN, 2);
+    check_eq({what, ": IRQ_EN"}, rbuf[0], {28'h0, irq_en_model});
+    check_eq({what, ": IRQ_STATUS"}, rbuf[1], {28'h0, irq_status_model});
+    if (IRQ_N !== ~|(irq_en_model & irq_status_model)) fail($sformatf("%s: IRQ_N %b, the model has IRQ_EN %h and IRQ_STATUS %h", what, IRQ_N, irq_en_model, irq_status_model));
+  endtask
+
+  // A valid bit that is new since the last look sets SAT_DONE in the model.
+  task automatic observe_results(output logic [7:0] valid);
+    logic [31:0] w;
+    for (int s = 0; s < 8; s++) begin
+      reg_read(A_RESULT + 8 * s, w);
+      valid[s] = w[31];
+    end
+    if ((valid & ~valid_seen) != 8'h0) model_event(I_SAT_DONE);
+    valid_seen = valid;
+  endtask
+
+  // a search that ends by itself sets SEARCH_DONE in the model
+  task automatic observe_search_end(input string what);
+    wait_status(status_bit(S_BUSY), 32'h0, 2000.0, what);
+    model_event(I_SEARCH_DONE);
+  endtask
+
+  task automatic wait_rise(input int r);
+    while (rises < r) @(posedge CORE_CLK);
+  endtask
+
+  task automatic check_falls(input int want[$], input string what);
+    counting = 1'b0;
+    if (irq_falls != want) fail($sformatf("%s: IRQ_N fell at rises %p, expected %p", what, irq_falls, want));
+  endtask
+
+  // one SAT_DONE for each enabled satellite, in the cycle of its valid bit, none
+  // for a bin before the last or for a satellite not enabled, and IRQ_N with
+  // SAT_DONE enabled and masked
+  task automatic sat_done_events();
+    logic [7:0] enables;
+    logic [7:0] valid;
+    logic [7:0] done;
+    int r;
+    int want[$];
+    reg_write(A_IRQ_STATUS, 32'hF);
+    reg_write(A_IRQ_EN, 32'h8);
+    check_irq("SAT_DONE enabled alone");
+
+    // enabled: an interrupt per satellite of two bins, served before the next one
+    reg_write(A_CONFIG, 32'h10);
+    enables = 8'b0010_0101;
+    done = 8'h0;
+    timed_start(enables);
+    valid_seen = 8'h0;
+    for (int k = 0; k < 8; k++) begin
+      if (!enables[k]) continue;
+      r = search_rise(enables, k, 2, BIN_1MS_CYCLES_EXACT);
+      want.push_back(r + 1);
+      wait_irq_fall(want.size(), r + 1000, $sformatf("SAT_DONE of satellite %0d", k));
+      observe_results(valid);
+      done[k] = 1'b1;
+      if (valid !== done) fail($sformatf("after the interrupt of satellite %0d: valid bits %b, expected %b", k, valid, done));
+      if (k == 5) observe_search_end("search with SAT_DONE enabled");
+      check_irq($sformatf("satellite %0d finished", k));
+      reg_write(A_IRQ_STATUS, 32'h8);
+      check_irq($sformatf("SAT_DONE of satellite %0d cleared", k));
+    end
+    wait_rise(search_rise(enables, 8, 2, BIN_1MS_CYCLES_EXACT) + 2000);
+    check_falls(want, "SAT_DONE enabled");
+    check_irq("after the search with SAT_DONE enabled");
+
+    // masked: IRQ_N falls for SEARCH_DONE alone and SAT_DONE waits in IRQ_STATUS
+    reg_write(A_CONFIG, 32'h0);
+    reg_write(A_IRQ_STATUS, 32'hF);
+    reg_write(A_IRQ_EN, 32'h1);
+    enables = 8'b1000_0010;
+    timed_start(enables);
+    valid_seen = 8'h0;
+    r = search_rise(enables, 8, 1, BIN_1MS_CYCLES_EXACT);
+    wait_irq_fall(1, r + 1000, "SEARCH_DONE with SAT_DONE masked");
+    want = '{r + 1};
+    check_falls(want, "SAT_DONE masked");
+    observe_results(valid);
+    if (valid !== enables) fail($sformatf("valid bits %b after a search of %b", valid, enables));
+    observe_search_end("search with SAT_DONE masked");
+    check_irq("search with SAT_DONE masked");
+    reg_write(A_IRQ_STATUS, 32'h1);
+    check_irq("SEARCH_DONE cleared, SAT_DONE masked");
+    reg_write(A_IRQ_EN, 32'h8);
+    check_irq("SAT_DONE enabled after the search");
+    reg_write(A_IRQ_EN, 32'hF);
+    check_irq("every interrupt enabled");
+    reg_write(A_IRQ_STATUS, 32'h8);
+    check_irq("SAT_DONE cleared");
+  endtask
+
+  // a clearing write one cycle before, in and one cycle after a SAT_DONE
+  task automatic sat_done_clears();
+    logic [7:0] enables;
+    logic [7:0] valid;
+    int r;
+    int want[$];
+    reg_write(A_CONFIG, 32'h0);
+    reg_write(A_IRQ_STATUS, 32'hF);
+    reg_write(A_IRQ_EN, 32'h8);
+    enables = 8'b0000_1111;
+    timed_start(enables);
+    valid_seen = 8'h0;
+
+    // satellite 0 sets SAT_DONE; writes of 0 and to the other bits keep it
+    r = search_rise(enables, 0, 1, BIN_1MS_CYCLES_EXACT);
+    want.push_back(r + 1);
+    wait_irq_fall(1, r + 1000, "SAT_DONE of satellite 0");
+    observe_results(valid);
+    check_irq("satellite 0 finished");
+    reg_write(A_IRQ_STATUS, 32'h7);
+    reg_write(A_IRQ_STATUS, 32'h0);
+    check_irq("SAT_DONE after writes of 0 to it");
+
+    // cleared one cycle before satellite 1: IRQ_N rises for one cycle
+    r = search_rise(enables, 1, 1, BIN_1MS_CYCLES_EXACT);
+    write_at_rise(r - 1, A_IRQ_STATUS, 32'h8);
+    model_satellite(1);
+    want.push_back(r + 1);
+    wait_rise(r + 20);
+    check_irq("cleared one cycle before satellite 1");
+
+    // cleared in the cycle of satellite 2: the event wins and IRQ_N stays low
+    r = search_rise(enables, 2, 1, BIN_1MS_CYCLES_EXACT);
+    write_at_rise(r, A_IRQ_STATUS, 32'h8);
+    model_satellite(2);
+    wait_rise(r + 20);
+    check_irq("cleared in the cycle of satellite 2");
+
+    // cleared one cycle after satellite 3: IRQ_N low for one cycle
+    reg_write(A_IRQ_STATUS, 32'h8);
+    check_irq("cleared before satellite 3");
+    r = search_rise(enables, 3, 1, BIN_1MS_CYCLES_EXACT);
+    model_satellite(3);
+    write_at_rise(r + 1, A_IRQ_STATUS, 32'h8);
+    want.push_back(r + 1);
+    observe_search_end("search with clears");
+    check_irq("cleared one cycle after satellite 3");
+    wait_rise(search_rise(enables, 8, 1, BIN_1MS_CYCLES_EXACT) + 2000);
+    check_falls(want, "clears around SAT_DONE");
+    observe_results(valid);
+    if (valid !== enables) fail($sformatf("valid bits %b after a search of %b", valid, enables));
+    check_irq("after the search with clears");
+  endtask
+
+  // ABORT after a satellite has finished: its valid bit and SAT_DONE stay, and
+  // the aborted satellite and the search set nothing
+  task automatic sat_done_abort();
+    logic [7:0] enables;
+    logic [7:0] valid;
+    int r;
+    int want[$];
+    reg_write(A_CONFIG, 32'h0);
+    reg_write(A_IRQ_STATUS, 32'hF);
+    reg_write(A_IRQ_EN, 32'h8);
+    enables = 8'b0000_0011;
+    timed_start(enables);
+    valid_seen = 8'h0;
+    r = search_rise(enables, 0, 1, BIN_1MS_CYCLES_EXACT);
+    want.push_back(r + 1);
+    wait_irq_fall(1, r + 1000, "SAT_DONE of satellite 0");
+    observe_results(valid);
+    check_eq("valid bits after satellite 0", {24'h0, valid}, 32'h1);
+    write_at_rise(r + 15000, A_CONTROL, C_ABORT);
+    expect_reg(A_STATUS, 32'h0, status_bit(S_BUSY), "BUSY after ABORT");
+    check_irq("ABORT after satellite 0");
+    reg_write(A_IRQ_STATUS, 32'h8);
+    check_irq("SAT_DONE cleared after ABORT");
+    wait_rise(search_rise(enables, 8, 1, BIN_1MS_CYCLES_EXACT) + 2000);
+    check_falls(want, "aborted search");
+    check_irq("past the end of the aborted search");
+    observe_results(valid);
+    check_eq("valid bits after the aborted search", {24'h0, valid}, 32'h1);
+
+    // the next search runs whole
+    reg_write(A_IRQ_EN, 32'h9);
+    enables = 8'b0000_0010;
+    timed_start(enables);
+    valid_seen = 8'h0;
+    r = search_rise(enables, 1, 1, BIN_1MS_CYCLES_EXACT);
+    wait_irq_fall(1, r + 1000, "SAT_DONE of the search after ABORT");
+    want = '{r + 1};
+    check_falls(want, "search after ABORT");
+    observe_results(valid);
+    check_eq("valid bits of the search after ABORT", {24'h0, valid}, 32'h2);
+    observe_search_end("search after ABORT");
+    check_irq("search after ABORT");
+  endtask
+
+  // the soft reset in the cycles around a SAT_DONE and after a search, and RST_N
+  task automatic sat_done_resets();
+    logic [7:0] enables;
+    logic [7:0] valid;
+    int r;
+    int offsets[5] = '{-3, -2, -1, 0, 1};
+    reg_write(A_CONFIG, 32'h0);
+    reg_write(A_IRQ_STATUS, 32'hF);
+    reg_write(A_IRQ_EN, 32'hF);
+    enables = 8'b0000_0001;
+    r = search_rise(enables, 0, 1, BIN_1MS_CYCLES_EXACT);
+
+    // The soft reset around a satellite's end: the search stops before it, the
+    // event falls in the soft reset's cycles and is lost, or comes before it
+    // and is cleared.
+    foreach (offsets[i]) begin
+      timed_start(enables);
+      valid_seen = 8'h0;
+      write_at_rise(r + offsets[i], A_CONTROL, C_SOFT_RESET);
+      expect_reg(A_STATUS, 32'h0, status_bit(S_BUSY), "BUSY after the soft reset");
+      check_irq($sformatf("soft reset %0d cycles from SAT_DONE", offsets[i]));
+      wait_rise(r + 2000);
+      counting = 1'b0;
+      check_irq($sformatf("2,000 cycles after a soft reset %0d cycles from SAT_DONE", offsets[i]));
+      observe_results(valid);
+      $display("soft reset %0d cycles from SAT_DONE: valid bits %b, IRQ_N falls %0d", offsets[i], valid, irq_falls.size());
+      valid_seen = 8'h0;
+    end
+
+    // soft reset after a whole search
+    timed_start(enables);
+    valid_seen = 8'h0;
+    wait_irq_fall(1, r + 1000, "SAT_DONE with every interrupt enabled");
+    observe_results(valid);
+    observe_search_end("search with every interrupt enabled");
+    check_irq("search with every interrupt enabled");
+    reg_write(A_CONTROL, C_SOFT_RESET);
+    check_irq("soft reset after a search");
+    counting = 1'b0;
+
+    // RST_N with SAT_DONE set and IRQ_N low
+    timed_start(enables);
+    valid_seen = 8'h0;
+    wait_irq_fall(1, r + 1000, "SAT_DONE before RST_N");
+    observe_results(valid);
+    observe_search_end("search before RST_N");
+    check_irq("search before RST_N");
+    counting = 1'b0;
+    rst_pulse();
+    check_irq("after RST_N");
+    check_reset_values("RST_N after SAT_DONE");
+  endtask
+
+  // SAT_DONE in a search and against host clears
+  task automatic run_sat_done();
+    timing_setup(32'h0);
+    sat_done_events();
+    sat_done_clears();
+  endtask
+
+  // SAT_DONE through ABORT, the soft reset and RST_N
+  task automatic run_sat_done_resets();
+    timing_setup(32'h0);
+    sat_done_abort();
+    sat_done_resets();
+  endtask
+
   // watchdog
   initial begin
     real limit_us;
@@ -1681,6 +1977,8 @@
       "interlock": run_interlock();
       "multi": run_multi();
       "search_time": run_search_time();
+      "sat_done": run_sat_done();
+      "sat_done_resets": run_sat_done_resets();
       default: fail({"unknown test ", test_name});
     endcase
     #(1000.0);
