// Keeps the best bin of each of the eight satellites for the host. At the end
// of a bin its search results replace the kept ones when the bin is the
// satellite's first or its peak power is strictly greater; the last bin of a
// satellite also sets the valid bit. Powers are stored at their full width of
// 2*FFT_W bits and read with zeros above.
module result_file #(
  parameter FFT_W = 13
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             clear,
  input             clear_valid,
  input             bin_end,
  input      [2:0]  sat,
  input      [2:0]  bin,
  input             first_bin,
  input             last_bin,
  input      [2:0]  flags,
  input      [3:0]  bins_searched,
  input      [10:0] peak_index,
  input      [31:0] peak_power,
  input      [10:0] second_index,
  input      [31:0] second_power,
  input      [31:0] noise,
  input      [5:0]  rd_addr,
  output reg [31:0] rd_data
);

  localparam POW_W = 2 * FFT_W;

  function [31:0] widen;
    input [POW_W-1:0] value;
    begin
      widen = 32'd0;
      widen[POW_W-1:0] = value;
    end
  endfunction

  reg  [7:0]       valid;
  reg  [2:0]       seen        [0:7];
  reg  [2:0]       best_bin    [0:7];
  reg  [10:0]      code_phase  [0:7];
  reg  [POW_W-1:0] best_power  [0:7];
  reg  [POW_W-1:0] next_power  [0:7];
  reg  [POW_W-1:0] mean_power  [0:7];
  reg  [10:0]      next_phase  [0:7];
  reg  [3:0]       bins_count  [0:7];

  // Store decision
  wire [POW_W-1:0] kept_power = best_power[sat];
  wire             better     = first_bin | (peak_power[POW_W-1:0] > kept_power);
  wire             store      = bin_end & better;
  wire             finish     = bin_end & ~better & last_bin;

  wire             write_any  = store | finish;

  // Entry banks, one per satellite. Every gate in this file stays open while
  // rst_n is low, so that a reset that is already low at power-up, with no
  // falling edge, still clears its bank at a clock edge.
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_entry
      wire entry_write = write_any & (sat == s);
      wire entry_store = store & (sat == s);
      wire entry_load  = entry_write | clear_valid | ~rst_n;
      wire entry_clk;

      clock_gate u_gate_entry (.clk(clk), .enable(entry_load), .test_enable(scan_en), .gated_clk(entry_clk));

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          valid[s] <= 1'b0;
          seen[s] <= 3'd0;
          bins_count[s] <= 4'd0;
        end else if (entry_write) begin
          valid[s] <= last_bin;
          seen[s] <= flags;
          bins_count[s] <= bins_searched;
        end else begin
          valid[s] <= 1'b0;
        end
      end

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          best_bin[s] <= 3'd0;
          code_phase[s] <= 11'd0;
          best_power[s] <= {POW_W{1'b0}};
          next_power[s] <= {POW_W{1'b0}};
          mean_power[s] <= {POW_W{1'b0}};
          next_phase[s] <= 11'd0;
        end else if (entry_store) begin
          best_bin[s] <= bin;
          code_phase[s] <= peak_index;
          best_power[s] <= peak_power[POW_W-1:0];
          next_power[s] <= second_power[POW_W-1:0];
          mean_power[s] <= noise[POW_W-1:0];
          next_phase[s] <= second_index;
        end
      end
    end
  endgenerate

  // Host read, one cycle
  wire [2:0]  rd_sat  = rd_addr[5:3];
  wire [2:0]  rd_word = rd_addr[2:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 32'd0;
    end else begin
      case (rd_word)
        3'd0: rd_data <= {valid[rd_sat], seen[rd_sat], 1'b0, best_bin[rd_sat], 13'd0, code_phase[rd_sat]};
        3'd1: rd_data <= widen(best_power[rd_sat]);
        3'd2: rd_data <= widen(next_power[rd_sat]);
        3'd3: rd_data <= widen(mean_power[rd_sat]);
        3'd4: rd_data <= {5'd0, next_phase[rd_sat], 12'd0, bins_count[rd_sat]};
        default: rd_data <= 32'd0;
      endcase
    end
  end

  // The soft reset keeps the results, so clear is not used here.

  // Assertions
  a_power_width: assert property (@(posedge clk) disable iff (!rst_n)
    bin_end |-> ((peak_power >> POW_W) == 32'd0 && (second_power >> POW_W) == 32'd0 &&
                 (noise >> POW_W) == 32'd0));
  a_one_event: assert property (@(posedge clk) disable iff (!rst_n)
    !(bin_end && clear_valid));

endmodule
