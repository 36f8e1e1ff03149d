// Pin registers of one data bank. Each cycle the bank takes at most one of the
// butterfly's two reads, its two write-backs, the two load lanes and the two
// read-port lanes, picked by the bank number that each request carries. The
// control pins are cleared synchronously by reset and by the engine clear,
// and no pin register has an asynchronous reset.
module fft_bank_port #(
  parameter FFT_W = 13,
  parameter BANK = 0
) (
  input                clk,
  input                rst_n,
  input                clear,
  // butterfly reads
  input                read_valid,
  input  [1:0]         read_low_bank,
  input  [1:0]         read_high_bank,
  input  [8:0]         read_low_word,
  input  [8:0]         read_high_word,
  // butterfly write-back
  input                write_valid,
  input  [1:0]         write_low_bank,
  input  [1:0]         write_high_bank,
  input  [8:0]         write_low_word,
  input  [8:0]         write_high_word,
  input  [2*FFT_W-1:0] write_low_data,
  input  [2*FFT_W-1:0] write_high_data,
  // load port
  input  [1:0]         load_en,
  input  [1:0]         load_bank0,
  input  [1:0]         load_bank1,
  input  [8:0]         load_word0,
  input  [8:0]         load_word1,
  input  [2*FFT_W-1:0] load_data0,
  input  [2*FFT_W-1:0] load_data1,
  // read port
  input  [1:0]         fetch_en,
  input  [1:0]         fetch_bank0,
  input  [1:0]         fetch_bank1,
  input  [8:0]         fetch_word0,
  input  [8:0]         fetch_word1,
  // pins
  output reg           men,
  output reg           wen,
  output reg           ren,
  output reg [8:0]     addr,
  output reg [31:0]    din
);

  localparam [1:0] ID = BANK;

  // request selects
  wire read_low = read_valid && (read_low_bank == ID);
  wire read_high = read_valid && (read_high_bank == ID);
  wire write_low = write_valid && (write_low_bank == ID);
  wire write_high = write_valid && (write_high_bank == ID);
  wire load0 = load_en[0] && (load_bank0 == ID);
  wire load1 = load_en[1] && (load_bank1 == ID);
  wire fetch0 = fetch_en[0] && (fetch_bank0 == ID);
  wire fetch1 = fetch_en[1] && (fetch_bank1 == ID);

  wire any_write = write_low || write_high || load0 || load1;
  wire any_read = read_low || read_high || fetch0 || fetch1;

  // address select
  wire [8:0] next_addr = ({9{read_low}} & read_low_word)
                       | ({9{read_high}} & read_high_word)
                       | ({9{write_low}} & write_low_word)
                       | ({9{write_high}} & write_high_word)
                       | ({9{load0}} & load_word0)
                       | ({9{load1}} & load_word1)
                       | ({9{fetch0}} & fetch_word0)
                       | ({9{fetch1}} & fetch_word1);

  // data select
  wire [2*FFT_W-1:0] next_data = ({2*FFT_W{write_low}} & write_low_data)
                               | ({2*FFT_W{write_high}} & write_high_data)
                               | ({2*FFT_W{load0}} & load_data0)
                               | ({2*FFT_W{load1}} & load_data1);

  // bank word layout
  reg [31:0] next_din;
  always @(*) begin
    next_din = 32'd0;
    next_din[16 +: FFT_W] = next_data[FFT_W +: FFT_W];
    next_din[0 +: FFT_W] = next_data[0 +: FFT_W];
  end

  // control pins
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
    end else begin
      men <= any_write || any_read;
      wen <= any_write;
      ren <= any_read;
    end
  end

  // address and data pins
  always @(posedge clk) begin
    addr <= next_addr;
    din <= next_din;
  end

  // one access per bank and cycle, from the first reset on
  reg rules_armed = 1'b0;
  always @(negedge rst_n) begin
    rules_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (rules_armed && rst_n && !clear) begin
      assert ($onehot0({read_low, read_high, write_low, write_high, load0, load1, fetch0, fetch1}))
        else $error("bank %0d: two accesses in one cycle", BANK);
    end
  end

endmodule
