# fft_engine, functional mode

source /opt/signoff/sdc.tcl

# clock
create_clock -name core_clk -period 9.775 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in this mode: the shift path and the clock gate's test enable are not timed.
set_case_analysis 0 [get_ports scan_en]
# The chip holds TEST_MODE low in functional operation.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads: a top buffer drives each input, a top register or buffer loads each output
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets, from the chip. Every input is launched by a core_clk register of the
# top (clock to output 0.5 ns at the slow corner), passes the core's source mux of the
# load and read ports or the register file's decode (0.6 ns), and up to 1.2 mm of
# buffered route to the partition's edge (1.2 ns); with 5% derate and 0.5 ns kept for
# the top's repair that is 3.0 ns, which leaves the partition 6.5 ns less uncertainty
# to its input registers. Every output is captured by a top register behind at most
# one mux level (0.5 ns), the same route (1.2 ns) and its setup (0.2 ns), plus derate
# and repair room: 3.0 ns. The fastest top launch (clock to output and one buffer at
# the fast corner) gives 0.2 ns for hold on inputs; outputs need only the top
# register's hold, 0 ns.
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3.0 $inputs
set_input_delay {*}$outside -min 0.2 $inputs
set_output_delay {*}$outside -max 3.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
