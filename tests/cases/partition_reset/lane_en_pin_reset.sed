# The read lanes' request register without its reset value: the first
# assignment of lane_en_pin in fft_engine.v, the one in the reset branch,
# becomes an empty statement.
0,/^\( *\)lane_en_pin <= 2'd0;$/s//\1;/
