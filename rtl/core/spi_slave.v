// SPI mode 0 slave and its handshake into core_clk. The sclk side frames the
// header, dummy bits and data words and hands every write word or read address
// to core_clk through a holding register and a request toggle. Read data comes
// back under an acknowledge toggle into a buffer that the falling-edge shift
// register loads at each word boundary. The holding register, the toggles and
// the read buffer are reset by RST_N alone, so CS_N rising right after a
// frame's last edge loses nothing.
module spi_slave (
  input             sclk,
  input             cs_n,
  input             mosi,
  output            miso,
  input             spi_rst_n,
  input             test_mode,

  input             clk,
  input             rst_n,
  output reg        host_req,
  output reg        host_write,
  output reg [11:0] host_addr,
  output reg [31:0] host_wdata,
  input             host_rvalid,
  input      [31:0] host_rdata
);

  localparam PHASE_HEADER = 2'd0;
  localparam PHASE_DUMMY  = 2'd1;
  localparam PHASE_DATA   = 2'd2;

  // Frame logic is held in reset while CS_N is high, except in test mode,
  // where RST_N alone must control every flop for scan.
  wire frame_rst_n = spi_rst_n & (test_mode | ~cs_n);

  // frame state, sclk rising
  reg  [1:0]  phase;
  reg  [4:0]  bit_count;
  reg  [30:0] rx_shift;
  reg         frame_write;
  reg  [11:0] word_addr;

  wire header_end = (phase == PHASE_HEADER) & (bit_count == 5'd15);
  wire dummy_end  = (phase == PHASE_DUMMY) & (bit_count == 5'd7);
  wire word_first = (phase == PHASE_DATA) & (bit_count == 5'd0);
  wire word_last  = (phase == PHASE_DATA) & (bit_count == 5'd31);
  wire header_write = rx_shift[14];
  wire [11:0] header_addr = {rx_shift[10:0], mosi};

  always @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      phase <= PHASE_HEADER;
      bit_count <= 5'd0;
      rx_shift <= 31'd0;
      frame_write <= 1'b0;
      word_addr <= 12'd0;
    end else begin
      rx_shift <= {rx_shift[29:0], mosi};
      bit_count <= bit_count + 5'd1;

      if (header_end) begin
        bit_count <= 5'd0;
        frame_write <= header_write;
        word_addr <= header_addr;
        if (header_write)
          phase <= PHASE_DATA;
        else
          phase <= PHASE_DUMMY;
      end

      if (dummy_end) begin
        bit_count <= 5'd0;
        phase <= PHASE_DATA;
      end

      if (word_last & frame_write)
        word_addr <= word_addr + 12'd1;

      if (word_first & ~frame_write)
        word_addr <= word_addr + 12'd1;
    end
  end

  // holding register and request toggle
  reg        req_toggle;
  reg        hold_write;
  reg [11:0] hold_addr;
  reg [31:0] hold_data;

  wire write_word = word_last & frame_write;
  wire read_header = header_end & ~header_write;
  wire read_next = word_first & ~frame_write;

  always @(posedge sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      req_toggle <= 1'b0;
      hold_write <= 1'b0;
      hold_addr <= 12'd0;
      hold_data <= 32'd0;
    end else begin
      if (write_word) begin
        req_toggle <= ~req_toggle;
        hold_write <= 1'b1;
        hold_addr <= word_addr;
        hold_data <= {rx_shift, mosi};
      end

      if (read_header) begin
        req_toggle <= ~req_toggle;
        hold_write <= 1'b0;
        hold_addr <= header_addr;
      end

      if (read_next) begin
        req_toggle <= ~req_toggle;
        hold_write <= 1'b0;
        hold_addr <= word_addr + 12'd1;
      end
    end
  end

  // read data into sclk
  reg        ack_toggle;
  wire       ack_sync;
  reg        ack_seen;
  reg [31:0] rd_buffer;

  sync2 u_ack_sync (
    .clk   (sclk),
    .rst_n (spi_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  wire ack_new = ack_sync ^ ack_seen;

  always @(posedge sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      ack_seen <= 1'b0;
      rd_buffer <= 32'd0;
    end else begin
      ack_seen <= ack_sync;
      if (ack_new)
        rd_buffer <= host_rdata;
    end
  end

  // MISO shift register, sclk falling
  reg [31:0] tx_shift;

  always @(negedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n)
      tx_shift <= 32'd0;
    else if (word_first & ~frame_write)
      tx_shift <= rd_buffer;
    else
      tx_shift <= {tx_shift[30:0], 1'b0};
  end

  assign miso = tx_shift[31];

  // request into core_clk
  wire req_sync;
  reg  req_seen;

  sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  wire req_new = req_sync ^ req_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      host_req <= 1'b0;
      host_write <= 1'b0;
      host_addr <= 12'd0;
      host_wdata <= 32'd0;
    end else begin
      req_seen <= req_sync;
      host_req <= req_new;
      if (req_new) begin
        host_write <= hold_write;
        host_addr <= hold_addr;
        host_wdata <= hold_data;
      end
    end
  end

  // Read data stays in the register file's output register until the next
  // request, so only the acknowledge toggle is kept here.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ack_toggle <= 1'b0;
    else if (host_rvalid)
      ack_toggle <= ~ack_toggle;
  end

endmodule
