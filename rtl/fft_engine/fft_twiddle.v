// Twiddle table pins, the host's twiddle port and the octant unit. During a
// transform the table is read in the same cycle as the butterfly's data, and
// two cycles later the octant unit swaps and negates the entry into the
// multiplier's twiddle, 17 bits wide so that a negated table value stays exact.
// Entries 256 and 768 use the constant 11585 in place of the table.
module fft_twiddle (
  input                    clk,
  input                    datapath_clk,
  input                    rst_n,
  input                    clear,
  input                    inverse,
  input                    busy,
  // butterfly's table read
  input                    read_valid,
  input  [7:0]             table_address,
  input                    cos_negate,
  input                    swap,
  input                    diagonal_constant,
  // twiddle port
  input                    tw_write,
  input                    tw_read,
  input  [7:0]             tw_addr,
  input  [31:0]            tw_wdata,
  output                   tw_rvalid,
  output [31:0]            tw_rdata,
  // table pins
  output reg               men,
  output reg               wen,
  output reg               ren,
  output reg [7:0]         addr,
  output reg [31:0]        din,
  input  [31:0]            dout,
  // multiplier twiddle
  output reg signed [16:0] twiddle_re,
  output reg signed [16:0] twiddle_im
);

  localparam signed [15:0] COS45 = 16'sd11585;

  // port requests, dropped during a transform
  wire port_write = tw_write && !busy;
  wire port_read = tw_read && !tw_write && !busy;

  // control pins
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
    end else begin
      men <= read_valid || port_write || port_read;
      wen <= port_write;
      ren <= read_valid || port_read;
    end
  end

  // address and data pins
  always @(posedge clk) begin
    addr <= read_valid ? table_address : tw_addr;
    din <= tw_wdata;
  end

  // table output register
  reg [31:0] table_word;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_word <= 32'd0;
    end else begin
      table_word <= dout;
    end
  end

  // port read valid
  reg [2:0] port_valid;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 3'd0;
    end else if (clear) begin
      port_valid <= 3'd0;
    end else begin
      port_valid <= {port_valid[1:0], port_read};
    end
  end

  assign tw_rvalid = port_valid[2];
  assign tw_rdata = table_word;

  // octant selection delay
  reg [2:0] negate_delay;
  reg [2:0] swap_delay;
  reg [2:0] constant_delay;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negate_delay <= 3'd0;
      swap_delay <= 3'd0;
      constant_delay <= 3'd0;
    end else begin
      negate_delay <= {negate_delay[1:0], cos_negate};
      swap_delay <= {swap_delay[1:0], swap};
      constant_delay <= {constant_delay[1:0], diagonal_constant};
    end
  end

  // octant unit
  wire signed [15:0] table_cos = table_word[31:16];
  wire signed [15:0] table_sin = table_word[15:0];
  wire signed [15:0] first = constant_delay[2] ? COS45 : (swap_delay[2] ? table_sin : table_cos);
  wire signed [15:0] second = constant_delay[2] ? COS45 : (swap_delay[2] ? table_cos : table_sin);
  wire signed [16:0] first_wide = {first[15], first};
  wire signed [16:0] second_wide = {second[15], second};

  always @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_re <= 17'sd0;
      twiddle_im <= 17'sd0;
    end else begin
      twiddle_re <= negate_delay[2] ? -first_wide : first_wide;
      twiddle_im <= inverse ? second_wide : -second_wide;
    end
  end

endmodule
