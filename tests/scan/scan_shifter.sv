`timescale 1ns/1ps

// Drives the scan clock and inputs of four chains and checks their outputs.
// Chain k gets its own pseudo-random sequence, and after each shift edge t its
// output must equal the bit shifted in at edge t - length_k (inverted where the
// chain inverts), from the edge where the first bit arrives to the end.
module scan_shifter #(
  parameter real PERIOD_NS = 40.0,
  parameter int MARGIN = 100
) (
  output logic       clk,
  output logic [3:0] scan_in,
  input  logic [3:0] scan_out
);

  localparam int MAX_BITS = 16384;

  int length [4];
  int inverted [4];
  bit pattern [4][MAX_BITS];
  int wrong [4];
  int compared [4];
  int first_wrong [4];
  logic first_got [4];
  int total;
  int failures;

  // xorshift32, one seed a chain
  function automatic void fill(int chain);
    logic [31:0] state;
    state = 32'h9E37_79B9 * (chain + 1) ^ 32'h1234_5678;
    for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      pattern[chain][bit_index] = state[7];
    end
  endfunction

  // output after `edges` shift edges
  function automatic void check(int edges);
    logic expected;
    for (int chain = 0; chain < 4; chain++) begin
      if (edges >= length[chain]) begin
        expected = pattern[chain][edges - length[chain]] ^ inverted[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] == 0) begin
            first_wrong[chain] = edges;
            first_got[chain] = scan_out[chain];
          end
          wrong[chain]++;
        end
      end
    end
  endfunction

  initial begin
    total = 0;
    failures = 0;
    for (int chain = 0; chain < 4; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan shift: +length%0d is missing", chain);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        inverted[chain] = 0;
      end
      if (length[chain] + MARGIN >= MAX_BITS) begin
        $fatal(1, "scan shift: chain %0d of %0d flops is longer than the bench allows", chain, length[chain]);
      end
      if (length[chain] > total) begin
        total = length[chain];
      end
      fill(chain);
      wrong[chain] = 0;
      compared[chain] = 0;
    end
    total = total + MARGIN;

    clk = 1'b0;
    for (int chain = 0; chain < 4; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    #(PERIOD_NS * 0.75);
    check(0);
    #(PERIOD_NS * 0.25);

    // input 10 ns after the rising edge, output strobed 10 ns before the next
    for (int edges = 1; edges <= total; edges++) begin
      clk = 1'b1;
      #(PERIOD_NS * 0.25);
      for (int chain = 0; chain < 4; chain++) begin
        scan_in[chain] = pattern[chain][edges];
      end
      #(PERIOD_NS * 0.25);
      clk = 1'b0;
      #(PERIOD_NS * 0.25);
      check(edges);
      #(PERIOD_NS * 0.25);
    end

    for (int chain = 0; chain < 4; chain++) begin
      if (wrong[chain] == 0 && compared[chain] > 0) begin
        $display("scan chain %0d: PASS, %0d bits out after exactly %0d shifts", chain, compared[chain], length[chain]);
      end else if (compared[chain] == 0) begin
        $display("scan chain %0d: FAIL, no bit compared", chain);
        failures++;
      end else begin
        $display("scan chain %0d: FAIL, %0d of %0d bits wrong for %0d shifts, first after shift %0d (got %b)", chain,
                 wrong[chain], compared[chain], length[chain], first_wrong[chain], first_got[chain]);
        failures++;
      end
    end
    if (failures > 0) begin
      $error("scan shift: %0d chains failed", failures);
    end
    $display("scan shift: end");
    $finish;
  end

endmodule
