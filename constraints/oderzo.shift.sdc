# Oderzo-ACQ chip, scan mode: shift at 25 MHz and the capture cycle between shifts

# clocks
# FE_CLK and SCLK keep their clocks, but with TEST_MODE high the clock muxes
# hand their registers to CORE_CLK, so only core_clk reaches registers here.
create_clock -name core_clk -period 40.0 [get_ports CORE_CLK]
create_clock -name fe_clk -period 244.379 [get_ports FE_CLK]
create_clock -name sclk -period 50.0 [get_ports SCLK]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST_MODE high selects CORE_CLK at the clock muxes and passes RST_N straight to
# every register. SCAN_EN stays free, so the capture cycle (SCAN_EN low) is timed
# at the shift period as well as the shift itself.
set_case_analysis 1 [get_ports TEST_MODE]

# board
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# scan ports, core_clk
set_input_delay -clock core_clk -max 10.0 [get_ports {SCAN_IN[*] SCAN_EN}]
set_input_delay -clock core_clk -min 0.0 [get_ports {SCAN_IN[*] SCAN_EN}]
set_output_delay -clock core_clk -max 10.0 [get_ports {SCAN_OUT[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {SCAN_OUT[*]}]

# functional ports
# The functional inputs are idle during a test, so they are bounded like the
# asynchronous inputs, to one shift period. The functional outputs must settle
# within one shift period of CORE_CLK at the pin.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {FE_I[*] FE_Q[*] MOSI CS_N CAPTURE}]
set_false_path -hold -from [get_ports {FE_I[*] FE_Q[*] MOSI CS_N CAPTURE}]
set_output_delay -clock core_clk -max 0.0 [get_ports {MISO FE_EN IRQ_N}]
set_output_delay -clock core_clk -min 0.0 [get_ports {MISO FE_EN IRQ_N}]

# resets
# RST_N reaches every register's asynchronous reset directly in test mode. It is
# bounded to one functional core_clk period and has no removal check, as in
# functional mode.
set_max_delay -ignore_clock_latency 9.775 -from [get_ports RST_N]
set_false_path -hold -from [get_ports RST_N]
