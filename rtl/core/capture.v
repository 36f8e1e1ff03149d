// Capture memory CAP0/CAP1 with its write sequencing and two read ports.
// Each packed word from the fe_clk domain is announced by a toggle that passes a
// two-flop synchronizer; while a capture runs, every announced word is written at the
// next word index, CAP0 first, until the capture length is reached. Reads from the
// resampler take priority over host window reads, which return 0 when refused.
module capture (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             clear,
  input             fe_clk,
  input             fe_rst_n,
  input      [1:0]  fe_i,
  input      [1:0]  fe_q,
  output            fe_ready,
  input             cap_start,
  input      [1:0]  cap_ms_m1,
  input             cap_abort,
  output reg        cap_busy,
  output reg        cap_done,
  input             rs_rd_en,
  input      [10:0] rs_rd_addr,
  output     [31:0] rs_rd_data,
  input             host_rd_en,
  input      [10:0] host_rd_addr,
  output            host_rd_valid,
  output     [31:0] host_rd_data
);

  wire [31:0] fe_word;
  wire        fe_word_toggle;
  wire        fe_alive;

  fe_sampler u_fe_sampler (
    .fe_clk      (fe_clk),
    .fe_rst_n    (fe_rst_n),
    .fe_i        (fe_i),
    .fe_q        (fe_q),
    .word        (fe_word),
    .word_toggle (fe_word_toggle),
    .fe_alive    (fe_alive)
  );

  // clock domain crossings
  wire toggle_sync;

  sync2 u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fe_alive),
    .q     (fe_ready)
  );

  sync2 u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fe_word_toggle),
    .q     (toggle_sync)
  );

  // The edge detector keeps its state through the soft reset, so that the clear
  // cannot make up a word.
  reg toggle_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  wire word_ready = toggle_sync ^ toggle_seen;

  // write sequencing
  reg  [10:0] word_count;
  reg  [1:0]  ms_m1;
  reg  [10:0] last_word;

  wire accept = cap_start & fe_ready & ~cap_busy;
  wire write_now = cap_busy & word_ready;
  wire write_last = write_now & (word_count == last_word);

  always @(*) begin
    case (ms_m1)
      2'd0:    last_word = 11'd511;
      2'd1:    last_word = 11'd1022;
      2'd2:    last_word = 11'd1534;
      default: last_word = 11'd2045;
    endcase
  end

  // Word counter bank. Its gate stays open while rst_n is low, so that a reset
  // that is already low at power-up, with no falling edge, still clears it at a
  // clock edge.
  wire count_clear = clear | cap_abort;
  wire count_load = ~rst_n | count_clear | accept | write_now;
  wire count_clk;

  clock_gate u_gate_count (.clk(clk), .enable(count_load), .test_enable(scan_en), .gated_clk(count_clk));

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_busy <= 1'b0;
      word_count <= 11'd0;
      ms_m1 <= 2'd0;
    end else if (count_clear) begin
      cap_busy <= 1'b0;
      word_count <= 11'd0;
    end else if (accept) begin
      cap_busy <= 1'b1;
      word_count <= 11'd0;
      ms_m1 <= cap_ms_m1;
    end else begin
      cap_busy <= ~write_last;
      word_count <= word_count + 11'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cap_done <= 1'b0;
    else if (count_clear)
      cap_done <= 1'b0;
    else
      cap_done <= write_last;
  end

  // read arbitration
  wire        host_take = host_rd_en & ~rs_rd_en & ~cap_busy;
  wire        read_now = ~write_now & (rs_rd_en | host_take);
  wire [10:0] read_addr = rs_rd_en ? rs_rd_addr : host_rd_addr;

  // SRAM pin registers, cleared synchronously
  reg        cap0_men;
  reg        cap1_men;
  reg        cap_wen;
  reg        cap_ren;
  reg [9:0]  cap_addr;
  reg [31:0] cap_din;

  wire pin_clear = ~rst_n | clear;
  wire pin_high = write_now ? word_count[10] : read_addr[10];

  always @(posedge clk) begin
    if (pin_clear) begin
      cap0_men <= 1'b0;
      cap1_men <= 1'b0;
      cap_wen <= 1'b0;
      cap_ren <= 1'b0;
      cap_addr <= 10'd0;
      cap_din <= 32'd0;
    end else begin
      cap0_men <= (write_now | read_now) & ~pin_high;
      cap1_men <= (write_now | read_now) & pin_high;
      cap_wen <= write_now;
      cap_ren <= read_now;
      cap_addr <= write_now ? word_count[9:0] : read_addr[9:0];
      cap_din <= write_now ? fe_word : 32'd0;
    end
  end

  wire [31:0] cap0_dout;
  wire [31:0] cap1_dout;

  sram_1024x32 u_cap0 (
    .clk  (clk),
    .men  (cap0_men),
    .wen  (cap_wen),
    .ren  (cap_ren),
    .addr (cap_addr),
    .din  (cap_din),
    .dout (cap0_dout)
  );

  sram_1024x32 u_cap1 (
    .clk  (clk),
    .men  (cap1_men),
    .wen  (cap_wen),
    .ren  (cap_ren),
    .addr (cap_addr),
    .din  (cap_din),
    .dout (cap1_dout)
  );

  // read registers at the macro outputs
  reg [31:0] cap0_q;
  reg [31:0] cap1_q;

  // A macro's output changes only at an edge that reads it, so the read
  // registers are clocked only in the cycle after a read. macro_read is set in
  // reset, which keeps them clocked through reset and at the first edge after.
  reg  macro_read;
  wire read_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      macro_read <= 1'b1;
    else
      macro_read <= cap_ren;
  end

  clock_gate u_gate_read (.clk(clk), .enable(macro_read), .test_enable(scan_en), .gated_clk(read_clk));

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap0_q <= 32'd0;
      cap1_q <= 32'd0;
    end else begin
      cap0_q <= cap0_dout;
      cap1_q <= cap1_dout;
    end
  end

  // read select and host valid pipeline
  reg [2:0] high_pipe;
  reg [2:0] host_req_pipe;
  reg [2:0] host_take_pipe;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_pipe <= 3'd0;
      host_req_pipe <= 3'd0;
      host_take_pipe <= 3'd0;
    end else begin
      high_pipe <= {high_pipe[1:0], read_addr[10]};
      host_req_pipe <= {host_req_pipe[1:0], host_rd_en};
      host_take_pipe <= {host_take_pipe[1:0], host_take};
    end
  end

  assign rs_rd_data = high_pipe[2] ? cap1_q : cap0_q;
  assign host_rd_valid = host_req_pipe[2];
  assign host_rd_data = host_take_pipe[2] ? rs_rd_data : 32'd0;

  // A resampler read that meets a capture write would be lost.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(rs_rd_en && write_now)) else $error("capture: read during a capture write");
    end
  end

endmodule
