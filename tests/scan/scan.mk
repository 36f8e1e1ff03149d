# Scan shift simulation of a level's netlist, and the same check on a copy
# with one chain broken, which it must reject. Included by the Makefile with
# LEVEL set. The chip's netlist runs with the partition's routed netlist.

SCAN_STAGE ?= 6_final
SCAN_NETLISTS = $(BUILD)/$(SCAN_STAGE).v
ifneq ($(filter fft_engine,$(MACROS)),)
SCAN_NETLISTS += build/fft_engine/6_final.v
endif
SCAN_OUT_DIR = build/scan/$(LEVEL)
SCAN_BROKEN_CHAIN ?= 1

# the kit's cell, pad and SRAM models (SIM_MODELS of the sign-off checks) and
# a bond pad without function
SCAN_MODELS = $(SIM_MODELS) flow/checks/bondpad_70x70.v

SCAN_BENCH = tests/scan/scan_shifter.sv tests/scan/scan_shift_$(TOP)_tb.sv
SCAN_ARGS = -top $(TOP) -chains $(SCAN_CHAINS) -clock $(SCAN_CLOCK_PORT) \
	-scan-in $(SCAN_IN_PORT) -scan-out $(SCAN_OUT_PORT) -balance $(SCAN_BALANCE_PCT) \
	$(addprefix -model ,$(SCAN_MODELS)) $(addprefix -bench ,$(SCAN_BENCH)) \
	-simulator '$(call SIM_GATES,scan_shift_$(TOP)_tb,$(SCAN_MODELS))'

.PHONY: scan-sim scan-sim-broken
scan-sim:
	@mkdir -p $(SCAN_OUT_DIR)
	@tclsh tests/scan/scan_sim.tcl $(SCAN_ARGS) $(addprefix -netlist ,$(SCAN_NETLISTS)) \
	  -out $(SCAN_OUT_DIR) | tee $(SCAN_OUT_DIR).log

# The broken copy is run with the intact netlist's lengths, and must fail on
# the broken chain in both the structure and the shift.
scan-sim-broken:
	@mkdir -p $(SCAN_OUT_DIR)_broken
	@tclsh tests/scan/scan_break.tcl -top $(TOP) $(addprefix -netlist ,$(SCAN_NETLISTS)) \
	  -out $(SCAN_OUT_DIR)_broken/$(SCAN_STAGE).v $(addprefix -model ,$(SCAN_MODELS)) \
	  -scan-out $(SCAN_OUT_PORT) -chain $(SCAN_BROKEN_CHAIN)
	@! tclsh tests/scan/scan_sim.tcl $(SCAN_ARGS) -netlist $(SCAN_OUT_DIR)_broken/$(SCAN_STAGE).v \
	  $(addprefix -netlist ,$(wordlist 2,9,$(SCAN_NETLISTS))) $(addprefix -lengths-from ,$(SCAN_NETLISTS)) \
	  -out $(SCAN_OUT_DIR)_broken > $(SCAN_OUT_DIR)_broken.log
	@cat $(SCAN_OUT_DIR)_broken.log
	@grep -q '^FAIL  coverage' $(SCAN_OUT_DIR)_broken.log
	@grep -q '^FAIL  shift chain $(SCAN_BROKEN_CHAIN):' $(SCAN_OUT_DIR)_broken.log
	@echo "scan-sim-broken: the broken chain $(SCAN_BROKEN_CHAIN) was rejected"
