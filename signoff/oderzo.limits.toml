# Oderzo-ACQ chip level: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 46000                  # twice the chip level's own estimate of 23,000; fft_engine counts at its own level

[limits]
ir_drop_pct = 2.0              # the chip's share of the 3% static drop per rail; fft_engine holds the other 1.0%

# Signals stay on Metal1 to Metal5, but each pad's signal joins its bond pad on
# TopMetal2, and top_layer would hold those pad connections too. The project's
# own layer check on the routed chip stands in for it.
[routing]
top_supply_layer = "TopMetal2" # TopMetal1 and TopMetal2 for the grid and pad connections

[decks]
density = true                 # the chip is filled

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.775
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["fe_clk"]
modes = ["func", "shift"]
period_ns = 244.379
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["sclk"]
modes = ["func", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# Front-end: samples after FE_CLK rises, at the pins
[[timing.port]]
name = ["FE_I", "FE_Q"]
modes = ["func"]
input_ns = [2.0, 110.0]
against = "pin"

# SPI mode 0: MOSI and CS_N after SCLK rises; MISO valid 12 ns after SCLK falls, 13 ns before the next rise at 20 MHz
[[timing.port]]
name = ["MOSI", "CS_N"]
modes = ["func"]
input_ns = [0.0, 12.0]
against = "pin"

[[timing.port]]
name = ["MISO"]
modes = ["func"]
output_ns = [0.0, 13.0]
load_ff = 10000
against = "pin"

# Scan shift at 25 MHz on CORE_CLK
[[timing.port]]
name = ["SCAN_IN"]
modes = ["shift"]
input_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["SCAN_OUT"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000
against = "pin"

# Board load on every other output, in every mode
[[timing.port]]
name = ["*"]
load_ff = 10000

# Outline fixed at RTL freeze: core at 56% of the area left by macros and halos, die 2303 x 2283 um
[[goal]]
figure = "die_area_um2"
max = 5257749

# Throughput: at most 20,000 cycles per coherent millisecond, for 4, 3 and 2 ms bins
[[goal]]
figure = "bench_bin_cycles"
max = 80000

[[goal]]
figure = "bench_bin3_cycles"
max = 60000

[[goal]]
figure = "bench_bin2_cycles"
max = 40000

# Eight satellites by five 4 ms bins, with their code transforms
[[goal]]
figure = "acquisition_cycles"
value = "40 * bench_bin_cycles + 8 * bench_code_cycles"
max = 3300000

# Workload power at the typical corner, fft_engine counted with its own run:
# at most 79% of release 1.0's 43.02 mW
[[goal]]
figure = "power_mw"
max = 34.0
