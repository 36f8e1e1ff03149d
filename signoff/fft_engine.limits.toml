# fft_engine partition: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 18000                  # twice the partition's own estimate of 9,000

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop per rail; the chip level holds 2.0%

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # supply pins on TopMetal1, joined from the chip's TopMetal2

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

# Outline fixed at RTL freeze: core at 56% of the area left by macros and halos, die 984.72 x 752.22 um
[[goal]]
figure = "die_area_um2"
max = 740727

# Workload power at the typical corner: about 1% over release 1.1's 22.59 mW,
# since release 1.2 lays the partition out anew with its spare cells
[[goal]]
figure = "power_mw"
max = 22.8
