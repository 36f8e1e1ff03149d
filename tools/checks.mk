# Simulator command of the reset check (flow/checks/reset_x_tb.sv): four
# states with every register from X, and the cells' timing off.
RESET_X_RUN = $(SIM_RUN) -nospecify --threads 2 --top reset_x_tb

# Simulator command of the partition's reset check
# (flow/checks/partition_reset_tb.sv): four states with every register from
# X; $(call PARTITION_RESET_RANDOM,N) starts fft_engine's registers instead
# from random two-state values, drawn with seed N.
PARTITION_RESET_RUN = $(SIM_RUN) -nospecify --threads 2 --top partition_reset_tb
PARTITION_RESET_RANDOM = --two-state=random:$(1) --two-state-module fft_engine
