# A clock-path slew limit, which the clock-slew check must find and fail on,
# since it does not measure the tree's slew.
create_clock -name core_clk -period 9.775 [get_ports clk]
set_max_transition 0.5 \
  -clock_path [get_clocks core_clk]
