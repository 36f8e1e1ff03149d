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

# Lockup latches, on a small netlist of its own with clk and fe_clk registers
# (tests/cases/scan_lockup): the intact case must pass, and each bad copy must
# fail on its own fault. It reads no level's netlist, so any LEVEL runs it,
# as in make scan-sim-lockup LEVEL=fft_engine.
SCAN_LOCKUP_CASE = tests/cases/scan_lockup
SCAN_LOCKUP_OUT = build/scan/lockup
SCAN_LOCKUP_MODELS = $(filter %/sg13g2_udp.v %/sg13g2_stdcell.v,$(SIM_MODELS))
SCAN_LOCKUP_BENCH = tests/scan/scan_shifter.sv tests/scan/scan_shift_scan_lockup_tb.sv
SCAN_LOCKUP_ARGS = -top scan_lockup -chains 4 -clock clk -scan-in scan_in -scan-out scan_out -balance 2 \
	$(addprefix -model ,$(SCAN_LOCKUP_MODELS)) $(addprefix -bench ,$(SCAN_LOCKUP_BENCH)) \
	-simulator '$(call SIM_GATES,scan_shift_scan_lockup_tb,$(SCAN_LOCKUP_MODELS))' \
	-netlist $(SCAN_LOCKUP_CASE)/scan_lockup_segment.v

# $(1): bad copy, $(2): the line on which the check must fail
define scan_lockup_reject
	@! tclsh tests/scan/scan_sim.tcl $(SCAN_LOCKUP_ARGS) -netlist $(SCAN_LOCKUP_CASE)/scan_lockup_$(1).v \
	  -out $(SCAN_LOCKUP_OUT)_$(1) > $(SCAN_LOCKUP_OUT)_$(1).log
	@cat $(SCAN_LOCKUP_OUT)_$(1).log
	@grep -q '$(2)' $(SCAN_LOCKUP_OUT)_$(1).log
	@echo "scan-sim-lockup: $(SCAN_LOCKUP_CASE)/scan_lockup_$(1).v was rejected"
endef

.PHONY: scan-sim-lockup
scan-sim-lockup:
	@mkdir -p $(SCAN_LOCKUP_OUT)
	@tclsh tests/scan/scan_sim.tcl $(SCAN_LOCKUP_ARGS) -netlist $(SCAN_LOCKUP_CASE)/scan_lockup.v \
	  -out $(SCAN_LOCKUP_OUT) | tee $(SCAN_LOCKUP_OUT).log
	$(call scan_lockup_reject,wrong_clock,^FAIL  trace chain 0: the gate of lockup latch scan_lockup_0_0 comes from u_fe_clock_mux/X)
	$(call scan_lockup_reject,inverted,^FAIL  trace chain 1: lockup latch scan_lockup_1_0 has an inverted gate)
	$(call scan_lockup_reject,off_chain,^FAIL  coverage: .* 1 plain flops or latches$$)
