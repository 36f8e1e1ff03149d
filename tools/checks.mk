# Simulator command of the reset check (flow/checks/reset_x_tb.sv): four
# states with every register from X, and the cells' timing off.
RESET_X_RUN = $(SIM_RUN) -nospecify --threads 2 --top reset_x_tb
