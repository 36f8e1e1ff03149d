// Steps the butterfly counter through the eleven stages of one transform.
// A start pulse begins stage 0 with counter 0 in the next cycle and takes the
// direction. The counter advances every active cycle, and the stage after the
// diagonal stage (forward) or before it (inverse) begins only after 8 idle
// cycles. The pair bit is kept beside the stage to save a subtraction later.
module fft_sequencer (
  input            clk,
  input            rst_n,
  input            clear,
  input            start,
  input            inverse,
  output reg       active,
  output reg [9:0] count,
  output reg [3:0] stage,
  output reg [3:0] pair_bit
);

  reg       backward;
  reg       waiting;
  reg [2:0] wait_count;

  wire stage_end = active && (count == 10'd1023);
  wire last_stage = (stage == 4'd10);
  wire diagonal_boundary = backward ? (stage == 4'd9) : (stage == 4'd0);
  wire wait_end = waiting && (wait_count == 3'd7);

  // active flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (clear) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (stage_end && (last_stage || diagonal_boundary)) begin
      active <= 1'b0;
    end else if (wait_end) begin
      active <= 1'b1;
    end
  end

  // diagonal boundary wait
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= 3'd0;
    end else if (clear || start) begin
      waiting <= 1'b0;
      wait_count <= 3'd0;
    end else if (stage_end && diagonal_boundary) begin
      waiting <= 1'b1;
      wait_count <= 3'd0;
    end else if (waiting) begin
      waiting <= !wait_end;
      wait_count <= wait_count + 3'd1;
    end
  end

  // counter, stage and pair bit
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward <= 1'b0;
      count <= 10'd0;
      stage <= 4'd0;
      pair_bit <= 4'd10;
    end else if (clear) begin
      count <= 10'd0;
      stage <= 4'd0;
    end else if (start) begin
      backward <= inverse;
      count <= 10'd0;
      stage <= 4'd0;
      pair_bit <= inverse ? 4'd0 : 4'd10;
    end else if (active) begin
      count <= count + 10'd1;
      if (stage_end && !last_stage) begin
        stage <= stage + 4'd1;
        pair_bit <= backward ? pair_bit + 4'd1 : pair_bit - 4'd1;
      end
    end
  end

endmodule
