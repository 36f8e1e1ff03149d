// Maps the butterfly counter and stage to the two word addresses, their banks
// and the twiddle table entry, and registers them. The low address has the
// pair bit clear and the high address has it set. On the diagonal stage bit 3
// of the counter is replaced by its parity, on a row stage counter bit 3 picks
// the row and the other bits fill the address around the pair bit.
module fft_address (
  input            clk,
  input            rst_n,
  input            clear,
  input            valid,
  input      [9:0] count,
  input      [3:0] stage,
  input      [3:0] pair_bit,
  input            inverse,
  output reg       valid_out,
  output reg       last_out,
  output reg       last_stage_out,
  output reg [9:0] index_out,
  output reg [1:0] low_bank,
  output reg [1:0] high_bank,
  output reg [8:0] low_word,
  output reg [8:0] high_word,
  output reg [7:0] table_address,
  output reg       cos_negate,
  output reg       swap,
  output reg       diagonal_constant
);

  wire diagonal = (pair_bit == 4'd10);

  // row stage address
  wire [8:0] rest = {count[9:4], count[2:0]};
  wire [9:0] pair_mask = 10'd1 << pair_bit;
  wire [9:0] below_mask = pair_mask - 10'd1;
  wire [9:0] above_mask = ~(below_mask | pair_mask);
  wire [9:0] row_address = ({1'b0, rest} & below_mask) | ({rest, 1'b0} & above_mask);

  // low and high address
  wire [9:0]  diagonal_address = {count[9:4], ^count, count[2:0]};
  wire [10:0] low_address = diagonal ? {1'b0, diagonal_address} : {count[3], row_address};
  wire [10:0] span = 11'd1 << pair_bit;
  wire [10:0] high_address = low_address | span;

  // twiddle index: low address mod span, to the top of 10 bits
  wire [18:0] twiddle_shift = {rest, 10'd0} >> pair_bit;
  wire [9:0]  twiddle_index = diagonal ? diagonal_address : twiddle_shift[9:0];
  wire [7:0]  table_entry = twiddle_index[8] ? (8'd0 - twiddle_index[7:0]) : twiddle_index[7:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      last_out <= 1'b0;
    end else if (clear) begin
      valid_out <= 1'b0;
      last_out <= 1'b0;
    end else begin
      valid_out <= valid;
      last_out <= valid && (count == 10'd1023) && (stage == 4'd10);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_stage_out <= 1'b0;
      index_out <= 10'd0;
      low_bank <= 2'd0;
      high_bank <= 2'd0;
      low_word <= 9'd0;
      high_word <= 9'd0;
      table_address <= 8'd0;
      cos_negate <= 1'b0;
      swap <= 1'b0;
      diagonal_constant <= 1'b0;
    end else begin
      last_stage_out <= (stage == 4'd10);
      index_out <= inverse ? low_address[9:0] : low_address[10:1];
      low_bank <= {^low_address, low_address[10]};
      high_bank <= {^high_address, high_address[10]};
      low_word <= low_address[9:1];
      high_word <= high_address[9:1];
      table_address <= table_entry;
      cos_negate <= twiddle_index[9];
      swap <= twiddle_index[9] ^ twiddle_index[8];
      diagonal_constant <= twiddle_index[8] && (twiddle_index[7:0] == 8'd0);
    end
  end

endmodule
