# Oderzo-ACQ chip, synthesis aim on top of the functional mode

# Synthesis estimates the layout without the net derate, the scan multiplexers
# and the detours of placement, so it aims at a core_clk setup uncertainty 1.0 ns
# above the specification's, for 0.1% of cell area.
set_clock_uncertainty -setup 1.3 [get_clocks core_clk]
