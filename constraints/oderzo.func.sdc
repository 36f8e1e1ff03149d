# Oderzo-ACQ chip, functional mode

# clocks
create_clock -name core_clk -period 9.775 [get_ports CORE_CLK]
create_clock -name fe_clk -period 244.379 [get_ports FE_CLK]
create_clock -name sclk -period 50.0 [get_ports SCLK]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The scan and test controls are held inactive in functional mode. TEST_MODE low
# selects FE_CLK and SCLK at the clock muxes and the synchronized resets.
set_case_analysis 0 [get_ports TEST_MODE]
set_case_analysis 0 [get_ports SCAN_EN]

# board
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# front-end, fe_clk
set_input_delay -clock fe_clk -max 110.0 [get_ports {FE_I[*] FE_Q[*]}]
set_input_delay -clock fe_clk -min 2.0 [get_ports {FE_I[*] FE_Q[*]}]

# SPI, sclk
set_input_delay -clock sclk -max 12.0 [get_ports {MOSI CS_N}]
set_input_delay -clock sclk -min 0.0 [get_ports {MOSI CS_N}]
set_output_delay -clock sclk -max 13.0 [get_ports MISO]
set_output_delay -clock sclk -min 0.0 [get_ports MISO]

# CS_N reaches only the asynchronous reset of the SPI frame logic, which it
# releases while SCLK is idle. The release (CS_N falling) must land before the
# first SCLK rise, half a period or more later, so it is bounded there and has
# no removal check. CS_N rising may come right after a write's last SCLK rise,
# so that edge keeps its hold check against the holding register and request
# toggle, which the timer makes only with its reset-to-output arcs enabled.
set_max_delay -ignore_clock_latency 25.0 -from [get_ports CS_N]
set_false_path -hold -fall_from [get_ports CS_N]

# resets and asynchronous inputs
# RST_N is asserted asynchronously and released through the reset synchronizers,
# and CAPTURE enters through a two-flop synchronizer. Each is bounded to one
# core_clk period so that a change reaches all its registers within a core cycle.
set_max_delay -ignore_clock_latency 9.775 -from [get_ports {RST_N CAPTURE}]
set_false_path -hold -from [get_ports {RST_N CAPTURE}]

# static outputs
# FE_EN and IRQ_N come straight from registers and carry no cycle relation to
# the board. Each must settle within one core_clk period of CORE_CLK at the pin.
set_output_delay -clock core_clk -max 0.0 [get_ports {FE_EN IRQ_N}]
set_output_delay -clock core_clk -min 0.0 [get_ports {FE_EN IRQ_N}]

# scan ports
# The scan inputs reach only scan data pins, which SCAN_EN held low leaves
# unused, so they are bounded like the asynchronous inputs. The scan outputs
# are not read in this mode and are held like the static outputs.
set_max_delay -ignore_clock_latency 9.775 -from [get_ports {SCAN_IN[*]}]
set_false_path -hold -from [get_ports {SCAN_IN[*]}]
set_output_delay -clock core_clk -max 0.0 [get_ports {SCAN_OUT[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {SCAN_OUT[*]}]

# clock domain crossings
# The capture word and its toggle go from fe_clk to core_clk, the SPI holding
# register and request toggle from sclk to core_clk, and the read data with its
# acknowledge toggle back to sclk. Each toggle passes a two-flop synchronizer
# and the data is taken only after it, so every path is bounded to one core_clk
# period and has no hold check.
set_max_delay -ignore_clock_latency 9.775 -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 9.775 -from [get_clocks sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 9.775 -from [get_clocks core_clk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sclk]

