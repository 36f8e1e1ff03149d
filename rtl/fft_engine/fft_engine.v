// 2048-point radix-2 FFT, one butterfly per cycle, in place in four 512x32
// banks with the octant twiddles in a 256x32 table. A read sequencer issues
// the butterflies of all eleven stages, and a write sequencer follows it 8
// cycles later to write the results back, or in stream mode to send the last
// stage out on fo_. The load, read and twiddle ports reach the memories only
// while no transform runs.
module fft_engine #(
  parameter FFT_W = 13
) (
  input                    clk,
  input                    rst_n,
  input                    test_mode,
  input                    scan_en,
  input  [3:0]             scan_in,
  output [3:0]             scan_out,
  // control and status
  input                    fft_clear,
  input                    fft_start,
  input                    fft_inverse,
  input                    fft_stream,
  input  [10:0]            fft_scale,
  output                   fft_busy,
  output                   fft_done,
  output                   fft_ovf,
  input                    fft_ovf_clear,
  // load port
  input  [1:0]             ld_en,
  input  [10:0]            ld_addr0,
  input  [10:0]            ld_addr1,
  input  [2*FFT_W-1:0]     ld_data0,
  input  [2*FFT_W-1:0]     ld_data1,
  // read port
  input  [1:0]             rd_en,
  input  [10:0]            rd_addr0,
  input  [10:0]            rd_addr1,
  output [1:0]             rd_valid,
  output [2*FFT_W-1:0]     rd_data0,
  output [2*FFT_W-1:0]     rd_data1,
  // last-stage stream
  output                   fo_valid,
  output [9:0]             fo_index,
  output [2*FFT_W-1:0]     fo_data0,
  output [2*FFT_W-1:0]     fo_data1,
  // twiddle port
  input                    tw_write,
  input                    tw_read,
  input  [7:0]             tw_addr,
  input  [31:0]            tw_wdata,
  output                   tw_rvalid,
  output [31:0]            tw_rdata
);

  assign scan_out = 4'd0;

  reg busy;
  reg done;
  reg overflow;
  reg inverse;
  reg stream;
  reg [10:0] scale;

  wire start = fft_start && !busy && !fft_clear;

  // transform settings
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse <= 1'b0;
      stream <= 1'b0;
      scale <= 11'd0;
    end else if (start) begin
      inverse <= fft_inverse;
      stream <= fft_stream;
      scale <= fft_scale;
    end
  end

  // read sequence
  wire       read_active;
  wire [9:0] read_count;
  wire [3:0] read_stage;
  wire [3:0] read_pair_bit;

  fft_sequencer u_read_sequence (
    .clk(clk),
    .rst_n(rst_n),
    .clear(fft_clear),
    .start(start),
    .inverse(fft_inverse),
    .active(read_active),
    .count(read_count),
    .stage(read_stage),
    .pair_bit(read_pair_bit)
  );

  wire       read_valid;
  wire [1:0] read_low_bank;
  wire [1:0] read_high_bank;
  wire [8:0] read_low_word;
  wire [8:0] read_high_word;
  wire [7:0] table_address;
  wire       cos_negate;
  wire       swap;
  wire       diagonal_constant;

  fft_address u_read_address (
    .clk(clk),
    .rst_n(rst_n),
    .clear(fft_clear),
    .valid(read_active),
    .count(read_count),
    .stage(read_stage),
    .pair_bit(read_pair_bit),
    .inverse(inverse),
    .valid_out(read_valid),
    .last_out(),
    .last_stage_out(),
    .index_out(),
    .low_bank(read_low_bank),
    .high_bank(read_high_bank),
    .low_word(read_low_word),
    .high_word(read_high_word),
    .table_address(table_address),
    .cos_negate(cos_negate),
    .swap(swap),
    .diagonal_constant(diagonal_constant)
  );

  // write sequence, 8 cycles behind
  wire       write_start = read_active && (read_stage == 4'd0) && (read_count == 10'd7);
  wire       write_active;
  wire [9:0] write_count;
  wire [3:0] write_stage;
  wire [3:0] write_pair_bit;

  fft_sequencer u_write_sequence (
    .clk(clk),
    .rst_n(rst_n),
    .clear(fft_clear),
    .start(write_start),
    .inverse(inverse),
    .active(write_active),
    .count(write_count),
    .stage(write_stage),
    .pair_bit(write_pair_bit)
  );

  wire       write_valid;
  wire       write_last;
  wire       write_last_stage;
  wire [9:0] write_index;
  wire [1:0] write_low_bank;
  wire [1:0] write_high_bank;
  wire [8:0] write_low_word;
  wire [8:0] write_high_word;

  fft_address u_write_address (
    .clk(clk),
    .rst_n(rst_n),
    .clear(fft_clear),
    .valid(write_active),
    .count(write_count),
    .stage(write_stage),
    .pair_bit(write_pair_bit),
    .inverse(inverse),
    .valid_out(write_valid),
    .last_out(write_last),
    .last_stage_out(write_last_stage),
    .index_out(write_index),
    .low_bank(write_low_bank),
    .high_bank(write_high_bank),
    .low_word(write_low_word),
    .high_word(write_high_word),
    .table_address(),
    .cos_negate(),
    .swap(),
    .diagonal_constant()
  );

  wire write_back = write_valid && !(stream && write_last_stage);

  // busy, done and overflow
  wire saturated;
  reg  write_end;
  reg  stream_out;
  wire finish = (write_last && stream) || write_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      write_end <= 1'b0;
      stream_out <= 1'b0;
    end else if (fft_clear) begin
      busy <= 1'b0;
      done <= 1'b0;
      write_end <= 1'b0;
      stream_out <= 1'b0;
    end else begin
      busy <= start || (busy && !finish);
      done <= finish;
      write_end <= write_last && !stream;
      stream_out <= write_active && (write_stage == 4'd10) && stream;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (fft_clear) begin
      overflow <= 1'b0;
    end else begin
      overflow <= (write_active && saturated) || (overflow && !fft_ovf_clear);
    end
  end

  assign fft_busy = busy;
  assign fft_done = done;
  assign fft_ovf = overflow;

  // load port register
  reg [1:0]         load_en;
  reg [10:0]        load_addr0;
  reg [10:0]        load_addr1;
  reg [2*FFT_W-1:0] load_data0;
  reg [2*FFT_W-1:0] load_data1;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_en <= 2'd0;
      load_addr0 <= 11'd0;
      load_addr1 <= 11'd0;
      load_data0 <= {2*FFT_W{1'b0}};
      load_data1 <= {2*FFT_W{1'b0}};
    end else begin
      load_en <= (fft_clear || busy) ? 2'd0 : ld_en;
      load_addr0 <= ld_addr0;
      load_addr1 <= ld_addr1;
      load_data0 <= ld_data0;
      load_data1 <= ld_data1;
    end
  end

  wire [1:0] load_bank0 = {^load_addr0, load_addr0[10]};
  wire [1:0] load_bank1 = {^load_addr1, load_addr1[10]};

  // read port register
  reg [1:0]  fetch_en;
  reg [10:0] fetch_addr0;
  reg [10:0] fetch_addr1;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_en <= 2'd0;
      fetch_addr0 <= 11'd0;
      fetch_addr1 <= 11'd0;
    end else begin
      fetch_en <= (fft_clear || busy) ? 2'd0 : rd_en;
      fetch_addr0 <= rd_addr0;
      fetch_addr1 <= rd_addr1;
    end
  end

  wire [1:0] fetch_bank0 = {^fetch_addr0, fetch_addr0[10]};
  wire [1:0] fetch_bank1 = {^fetch_addr1, fetch_addr1[10]};

  // read port lanes: pins, array, data register
  reg [1:0] lane_en_pin;
  reg [1:0] lane_en_array;
  reg [1:0] lane_en_out;
  reg [1:0] lane0_bank_pin;
  reg [1:0] lane0_bank_array;
  reg [1:0] lane0_bank_out;
  reg [1:0] lane1_bank_pin;
  reg [1:0] lane1_bank_array;
  reg [1:0] lane1_bank_out;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_en_pin <= 2'd0;
      lane_en_array <= 2'd0;
      lane_en_out <= 2'd0;
      lane0_bank_pin <= 2'd0;
      lane0_bank_array <= 2'd0;
      lane0_bank_out <= 2'd0;
      lane1_bank_pin <= 2'd0;
      lane1_bank_array <= 2'd0;
      lane1_bank_out <= 2'd0;
    end else if (fft_clear) begin
      lane_en_pin <= 2'd0;
      lane_en_array <= 2'd0;
      lane_en_out <= 2'd0;
    end else begin
      lane_en_pin <= fetch_en;
      lane_en_array <= lane_en_pin;
      lane_en_out <= lane_en_array;
      lane0_bank_pin <= fetch_bank0;
      lane0_bank_array <= lane0_bank_pin;
      lane0_bank_out <= lane0_bank_array;
      lane1_bank_pin <= fetch_bank1;
      lane1_bank_array <= lane1_bank_pin;
      lane1_bank_out <= lane1_bank_array;
    end
  end

  // butterfly results
  wire [2*FFT_W-1:0] low_result;
  wire [2*FFT_W-1:0] high_result;

  // bank pins
  wire        bank0_men;
  wire        bank0_wen;
  wire        bank0_ren;
  wire [8:0]  bank0_addr;
  wire [31:0] bank0_din;
  wire [31:0] bank0_dout;
  wire        bank1_men;
  wire        bank1_wen;
  wire        bank1_ren;
  wire [8:0]  bank1_addr;
  wire [31:0] bank1_din;
  wire [31:0] bank1_dout;
  wire        bank2_men;
  wire        bank2_wen;
  wire        bank2_ren;
  wire [8:0]  bank2_addr;
  wire [31:0] bank2_din;
  wire [31:0] bank2_dout;
  wire        bank3_men;
  wire        bank3_wen;
  wire        bank3_ren;
  wire [8:0]  bank3_addr;
  wire [31:0] bank3_din;
  wire [31:0] bank3_dout;

  fft_bank_port #(.FFT_W(FFT_W), .BANK(0)) u_port0 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(fft_clear),
    .read_valid(read_valid),
    .read_low_bank(read_low_bank),
    .read_high_bank(read_high_bank),
    .read_low_word(read_low_word),
    .read_high_word(read_high_word),
    .write_valid(write_back),
    .write_low_bank(write_low_bank),
    .write_high_bank(write_high_bank),
    .write_low_word(write_low_word),
    .write_high_word(write_high_word),
    .write_low_data(low_result),
    .write_high_data(high_result),
    .load_en(load_en),
    .load_bank0(load_bank0),
    .load_bank1(load_bank1),
    .load_word0(load_addr0[9:1]),
    .load_word1(load_addr1[9:1]),
    .load_data0(load_data0),
    .load_data1(load_data1),
    .fetch_en(fetch_en),
    .fetch_bank0(fetch_bank0),
    .fetch_bank1(fetch_bank1),
    .fetch_word0(fetch_addr0[9:1]),
    .fetch_word1(fetch_addr1[9:1]),
    .men(bank0_men),
    .wen(bank0_wen),
    .ren(bank0_ren),
    .addr(bank0_addr),
    .din(bank0_din)
  );

  fft_bank_port #(.FFT_W(FFT_W), .BANK(1)) u_port1 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(fft_clear),
    .read_valid(read_valid),
    .read_low_bank(read_low_bank),
    .read_high_bank(read_high_bank),
    .read_low_word(read_low_word),
    .read_high_word(read_high_word),
    .write_valid(write_back),
    .write_low_bank(write_low_bank),
    .write_high_bank(write_high_bank),
    .write_low_word(write_low_word),
    .write_high_word(write_high_word),
    .write_low_data(low_result),
    .write_high_data(high_result),
    .load_en(load_en),
    .load_bank0(load_bank0),
    .load_bank1(load_bank1),
    .load_word0(load_addr0[9:1]),
    .load_word1(load_addr1[9:1]),
    .load_data0(load_data0),
    .load_data1(load_data1),
    .fetch_en(fetch_en),
    .fetch_bank0(fetch_bank0),
    .fetch_bank1(fetch_bank1),
    .fetch_word0(fetch_addr0[9:1]),
    .fetch_word1(fetch_addr1[9:1]),
    .men(bank1_men),
    .wen(bank1_wen),
    .ren(bank1_ren),
    .addr(bank1_addr),
    .din(bank1_din)
  );

  fft_bank_port #(.FFT_W(FFT_W), .BANK(2)) u_port2 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(fft_clear),
    .read_valid(read_valid),
    .read_low_bank(read_low_bank),
    .read_high_bank(read_high_bank),
    .read_low_word(read_low_word),
    .read_high_word(read_high_word),
    .write_valid(write_back),
    .write_low_bank(write_low_bank),
    .write_high_bank(write_high_bank),
    .write_low_word(write_low_word),
    .write_high_word(write_high_word),
    .write_low_data(low_result),
    .write_high_data(high_result),
    .load_en(load_en),
    .load_bank0(load_bank0),
    .load_bank1(load_bank1),
    .load_word0(load_addr0[9:1]),
    .load_word1(load_addr1[9:1]),
    .load_data0(load_data0),
    .load_data1(load_data1),
    .fetch_en(fetch_en),
    .fetch_bank0(fetch_bank0),
    .fetch_bank1(fetch_bank1),
    .fetch_word0(fetch_addr0[9:1]),
    .fetch_word1(fetch_addr1[9:1]),
    .men(bank2_men),
    .wen(bank2_wen),
    .ren(bank2_ren),
    .addr(bank2_addr),
    .din(bank2_din)
  );

  fft_bank_port #(.FFT_W(FFT_W), .BANK(3)) u_port3 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(fft_clear),
    .read_valid(read_valid),
    .read_low_bank(read_low_bank),
    .read_high_bank(read_high_bank),
    .read_low_word(read_low_word),
    .read_high_word(read_high_word),
    .write_valid(write_back),
    .write_low_bank(write_low_bank),
    .write_high_bank(write_high_bank),
    .write_low_word(write_low_word),
    .write_high_word(write_high_word),
    .write_low_data(low_result),
    .write_high_data(high_result),
    .load_en(load_en),
    .load_bank0(load_bank0),
    .load_bank1(load_bank1),
    .load_word0(load_addr0[9:1]),
    .load_word1(load_addr1[9:1]),
    .load_data0(load_data0),
    .load_data1(load_data1),
    .fetch_en(fetch_en),
    .fetch_bank0(fetch_bank0),
    .fetch_bank1(fetch_bank1),
    .fetch_word0(fetch_addr0[9:1]),
    .fetch_word1(fetch_addr1[9:1]),
    .men(bank3_men),
    .wen(bank3_wen),
    .ren(bank3_ren),
    .addr(bank3_addr),
    .din(bank3_din)
  );

  // data banks
  sram_512x32 u_bank0 (
    .clk(clk),
    .men(bank0_men),
    .wen(bank0_wen),
    .ren(bank0_ren),
    .addr(bank0_addr),
    .din(bank0_din),
    .dout(bank0_dout)
  );

  sram_512x32 u_bank1 (
    .clk(clk),
    .men(bank1_men),
    .wen(bank1_wen),
    .ren(bank1_ren),
    .addr(bank1_addr),
    .din(bank1_din),
    .dout(bank1_dout)
  );

  sram_512x32 u_bank2 (
    .clk(clk),
    .men(bank2_men),
    .wen(bank2_wen),
    .ren(bank2_ren),
    .addr(bank2_addr),
    .din(bank2_din),
    .dout(bank2_dout)
  );

  sram_512x32 u_bank3 (
    .clk(clk),
    .men(bank3_men),
    .wen(bank3_wen),
    .ren(bank3_ren),
    .addr(bank3_addr),
    .din(bank3_din),
    .dout(bank3_dout)
  );

  // bank output registers
  reg [2*FFT_W-1:0] bank0_word;
  reg [2*FFT_W-1:0] bank1_word;
  reg [2*FFT_W-1:0] bank2_word;
  reg [2*FFT_W-1:0] bank3_word;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_word <= {2*FFT_W{1'b0}};
      bank1_word <= {2*FFT_W{1'b0}};
      bank2_word <= {2*FFT_W{1'b0}};
      bank3_word <= {2*FFT_W{1'b0}};
    end else begin
      bank0_word <= {bank0_dout[16 +: FFT_W], bank0_dout[0 +: FFT_W]};
      bank1_word <= {bank1_dout[16 +: FFT_W], bank1_dout[0 +: FFT_W]};
      bank2_word <= {bank2_dout[16 +: FFT_W], bank2_dout[0 +: FFT_W]};
      bank3_word <= {bank3_dout[16 +: FFT_W], bank3_dout[0 +: FFT_W]};
    end
  end

  wire [8*FFT_W-1:0] bank_words = {bank3_word, bank2_word, bank1_word, bank0_word};

  // read port data
  wire [3:0] lane0_select = {4{lane_en_out[0]}} & (4'd1 << lane0_bank_out);
  wire [3:0] lane1_select = {4{lane_en_out[1]}} & (4'd1 << lane1_bank_out);

  assign rd_valid = lane_en_out;
  assign rd_data0 = ({2*FFT_W{lane0_select[0]}} & bank0_word)
                  | ({2*FFT_W{lane0_select[1]}} & bank1_word)
                  | ({2*FFT_W{lane0_select[2]}} & bank2_word)
                  | ({2*FFT_W{lane0_select[3]}} & bank3_word);
  assign rd_data1 = ({2*FFT_W{lane1_select[0]}} & bank0_word)
                  | ({2*FFT_W{lane1_select[1]}} & bank1_word)
                  | ({2*FFT_W{lane1_select[2]}} & bank2_word)
                  | ({2*FFT_W{lane1_select[3]}} & bank3_word);

  // butterfly operand banks: pins, array, data register
  reg [1:0] low_bank_pin;
  reg [1:0] low_bank_array;
  reg [1:0] low_bank_data;
  reg [1:0] high_bank_pin;
  reg [1:0] high_bank_array;
  reg [1:0] high_bank_data;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_bank_pin <= 2'd0;
      low_bank_array <= 2'd0;
      low_bank_data <= 2'd0;
      high_bank_pin <= 2'd0;
      high_bank_array <= 2'd0;
      high_bank_data <= 2'd0;
    end else begin
      low_bank_pin <= read_low_bank;
      low_bank_array <= low_bank_pin;
      low_bank_data <= low_bank_array;
      high_bank_pin <= read_high_bank;
      high_bank_array <= high_bank_pin;
      high_bank_data <= high_bank_array;
    end
  end

  // datapath clock, running during a transform
  wire datapath_clk;

  clock_gate u_datapath_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // twiddle table and octant unit
  wire        twid_men;
  wire        twid_wen;
  wire        twid_ren;
  wire [7:0]  twid_addr;
  wire [31:0] twid_din;
  wire [31:0] twid_dout;
  wire signed [16:0] twiddle_re;
  wire signed [16:0] twiddle_im;

  fft_twiddle u_twiddle (
    .clk(clk),
    .datapath_clk(datapath_clk),
    .rst_n(rst_n),
    .clear(fft_clear),
    .inverse(inverse),
    .busy(busy),
    .read_valid(read_valid),
    .table_address(table_address),
    .cos_negate(cos_negate),
    .swap(swap),
    .diagonal_constant(diagonal_constant),
    .tw_write(tw_write),
    .tw_read(tw_read),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata),
    .tw_rvalid(tw_rvalid),
    .tw_rdata(tw_rdata),
    .men(twid_men),
    .wen(twid_wen),
    .ren(twid_ren),
    .addr(twid_addr),
    .din(twid_din),
    .dout(twid_dout),
    .twiddle_re(twiddle_re),
    .twiddle_im(twiddle_im)
  );

  sram_256x32 u_twid (
    .clk(clk),
    .men(twid_men),
    .wen(twid_wen),
    .ren(twid_ren),
    .addr(twid_addr),
    .din(twid_din),
    .dout(twid_dout)
  );

  // butterfly
  wire [15:0] stage_scale = {5'd0, scale};

  fft_butterfly #(.FFT_W(FFT_W)) u_butterfly (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .inverse(inverse),
    .bank_words(bank_words),
    .low_bank(low_bank_data),
    .high_bank(high_bank_data),
    .twiddle_re(twiddle_re),
    .twiddle_im(twiddle_im),
    .scale(stage_scale[write_stage]),
    .low_result(low_result),
    .high_result(high_result),
    .saturated(saturated)
  );

  // last-stage stream
  assign fo_valid = stream_out;
  assign fo_index = write_index;
  assign fo_data0 = {2*FFT_W{stream_out}} & low_result;
  assign fo_data1 = {2*FFT_W{stream_out}} & high_result;

  // port use rules, from the first reset on
  reg rules_armed = 1'b0;
  always @(negedge rst_n) begin
    rules_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (rules_armed && rst_n && !fft_clear) begin
      assert (!(busy && fft_start))
        else $error("fft_start while busy");
      assert (!(busy && (ld_en != 2'd0)))
        else $error("ld_en while busy");
      assert (!(busy && (rd_en != 2'd0)))
        else $error("rd_en while busy");
      assert (!(busy && (tw_read || tw_write)))
        else $error("twiddle access while busy");
      assert (!(tw_read && tw_write))
        else $error("tw_read and tw_write together");
      assert (!((ld_en == 2'b11) && (({^ld_addr0, ld_addr0[10]}) == ({^ld_addr1, ld_addr1[10]}))))
        else $error("ld_ lanes in one bank");
      assert (!((rd_en == 2'b11) && (({^rd_addr0, rd_addr0[10]}) == ({^rd_addr1, rd_addr1[10]}))))
        else $error("rd_ lanes in one bank");
    end
  end

endmodule
