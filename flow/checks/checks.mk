# The project's own checks of the targets that sign-off does not measure.
# make signoff-scripts runs them all, each also has a target of its own, and
# make signoff-scripts-test runs each on a bad input, on which it must fail.
# A check reads the final layout of each level (fft_engine, then the chip) and
# each level's sign-off run under build/signoff, and fails while one is missing.
# make mask-compare compares a metal-only change's GDS with its base, and
# make mask-compare-test runs it on copies of the base made to pass and fail.

include tools/checks.mk

CHECKS_OUT := build/checks
CHECK_TEST := $(CHECKS_OUT)/test
CASES := tests/cases
SIGNOFF_OUT := build/signoff
CHIP_LEVEL := oderzo
PARTITION_LEVELS := fft_engine
CHECK_LEVELS := $(PARTITION_LEVELS) $(CHIP_LEVEL)
SIGNOFF_CHECKS := flat-timing utilization ir-drop grid-current reset-x throughput clock-slew \
	signal-layers cs-n-hold partition-reset top-metal-space
CHECK_PYTHON ?= python3

# the specification's limits; the utilization target holds within a tolerance
IR_DROP_LIMIT_PCT := 3.0
UTILIZATION_TOLERANCE := 6
SIGNAL_TOP_LAYER := Metal5

# kit models for the four-state simulation
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
	$(foreach size,1024x32 1024x16 512x32 256x32,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RESET_X_RTL := $(sort $(wildcard rtl/lib/*.v rtl/fft_engine/*.v rtl/core/*.v))
RESET_X_NETLISTS := $(foreach level,$(CHECK_LEVELS),build/$(level)/6_final.v) flow/checks/bondpad_70x70.v

# the partition's reset check: its RTL, the random two-state starts, and its
# final netlist
PARTITION_RESET_RTL := $(sort $(wildcard rtl/lib/*.v rtl/fft_engine/*.v))
PARTITION_RESET_SEEDS := 1 2 3
PARTITION_RESET_NETLIST := build/fft_engine/6_final.v

# item lines and closing lines of a log
CHECK_LINES := grep -E '^(PASS|FAIL|OPEN|N/A) |^[0-9]+ passed, [0-9]+ failed$$' || true

ifndef LEVEL

.PHONY: signoff-scripts signoff-scripts-test $(SIGNOFF_CHECKS)
.PHONY: partition-reset-rtl partition-reset-test top-metal-space-test
signoff-scripts:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts FAIL:$$failed"; exit 1; fi; \
	echo "signoff-scripts PASS"

# setup and hold across the hierarchy, at the chip level
flat-timing:
	$(MAKE) --no-print-directory LEVEL=$(CHIP_LEVEL) flat-timing-level

utilization:
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level utilization-level || status=1; \
	done; \
	exit $$status

ir-drop:
	$(CHECK_PYTHON) flow/checks/ir_drop.py $(IR_DROP_LIMIT_PCT) \
	  $(foreach level,$(CHECK_LEVELS),$(level)=$(SIGNOFF_OUT)/$(level))

# supply wiring of each level from its DEF, then the currents of its sign-off run
grid-current:
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level grid-shapes-level || status=1; \
	done; \
	$(CHECK_PYTHON) flow/checks/grid_current.py $(TECH_LEF) \
	  $(foreach level,$(CHECK_LEVELS),$(level) $(CHECKS_OUT)/$(level)/grid_shapes.txt $(SIGNOFF_OUT)/$(level)/ir) \
	  || status=1; \
	exit $$status

# the chip's RTL, then its final netlist with the partition's
reset-x:
	@mkdir -p $(CHECKS_OUT)/$(CHIP_LEVEL)
	@{ $(RESET_X_RUN) $(RESET_X_RTL) $(SIM_MODELS) flow/checks/reset_x_tb.sv +run=rtl || true; \
	   for file in $(RESET_X_NETLISTS); do \
	     [ -r $$file ] || echo "FAIL netlist/files: missing $$file"; \
	   done; \
	   $(RESET_X_RUN) $(RESET_X_NETLISTS) $(SIM_MODELS) flow/checks/reset_x_tb.sv +run=netlist || true; \
	 } 2>&1 | tee $(CHECKS_OUT)/$(CHIP_LEVEL)/reset_x.log | { $(CHECK_LINES); }
	$(CHECK_PYTHON) flow/checks/tally.py $(CHECKS_OUT)/$(CHIP_LEVEL)/reset_x.log 2

throughput:
	$(CHECK_PYTHON) flow/checks/throughput.py $(SIGNOFF_OUT)/$(CHIP_LEVEL)

clock-slew:
	$(CHECK_PYTHON) flow/checks/clock_slew.py constraints

# signals above the top signal layer only between a bond pad and its pad cell
signal-layers:
	$(MAKE) --no-print-directory LEVEL=$(CHIP_LEVEL) signal-layers-level

# hold from CS_N rising at the SPI holding register, slow and fast corners
cs-n-hold:
	$(MAKE) --no-print-directory LEVEL=$(CHIP_LEVEL) cs-n-hold-level

# fft_engine's outputs from a power-on reset: its RTL in four states from X
# and in two states from random starts, then its final netlist in four states
partition-reset-rtl:
	@mkdir -p $(CHECKS_OUT)/fft_engine
	@{ $(PARTITION_RESET_RUN) $(PARTITION_RESET_RTL) $(SIM_MODELS) flow/checks/partition_reset_tb.sv +run=rtl || true; \
	   for seed in $(PARTITION_RESET_SEEDS); do \
	     $(PARTITION_RESET_RUN) $(call PARTITION_RESET_RANDOM,$$seed) $(PARTITION_RESET_RTL) $(SIM_MODELS) \
	       flow/checks/partition_reset_tb.sv +run=random$$seed || true; \
	   done; \
	 } 2>&1 | tee $(CHECKS_OUT)/fft_engine/partition_reset_rtl.log | { $(CHECK_LINES); }
	$(CHECK_PYTHON) flow/checks/tally.py $(CHECKS_OUT)/fft_engine/partition_reset_rtl.log $(words rtl $(PARTITION_RESET_SEEDS))

partition-reset: partition-reset-rtl
	@{ [ -r $(PARTITION_RESET_NETLIST) ] || echo "FAIL netlist/files: missing $(PARTITION_RESET_NETLIST)"; \
	   $(PARTITION_RESET_RUN) $(PARTITION_RESET_NETLIST) $(SIM_MODELS) flow/checks/partition_reset_tb.sv +run=netlist || true; \
	 } 2>&1 | tee $(CHECKS_OUT)/fft_engine/partition_reset_netlist.log | { $(CHECK_LINES); }
	$(CHECK_PYTHON) flow/checks/tally.py $(CHECKS_OUT)/fft_engine/partition_reset_netlist.log 1

# The reset check on a copy of the partition's RTL whose read lane request
# register has no reset value: each RTL session must fail on rd_valid or the
# read data.
PARTITION_RESET_CASE := $(CHECK_TEST)/partition_reset
partition-reset-test:
	@rm -rf $(PARTITION_RESET_CASE) && mkdir -p $(PARTITION_RESET_CASE)/rtl
	@cp -r rtl/lib rtl/fft_engine $(PARTITION_RESET_CASE)/rtl/
	@sed -i -f $(CASES)/partition_reset/lane_en_pin_reset.sed $(PARTITION_RESET_CASE)/rtl/fft_engine/fft_engine.v
	@changed=$$(diff rtl/fft_engine/fft_engine.v $(PARTITION_RESET_CASE)/rtl/fft_engine/fft_engine.v | grep -c '^>' || true); \
	if [ "$$changed" != 1 ]; then echo "FAIL test/partition_reset_case: $$changed lines changed, not 1"; exit 1; fi
	@passed=0; failed=0; \
	rtl=$$(ls $(PARTITION_RESET_CASE)/rtl/fft_engine/*.v $(PARTITION_RESET_CASE)/rtl/lib/*.v | sort); \
	expect_fail() { \
	  name=$$1; pattern=$$2; shift 2; \
	  if "$$@" > $(PARTITION_RESET_CASE)/$$name.log 2>&1; then status=0; else status=1; fi; \
	  if [ $$status = 1 ] && grep -qE "$$pattern" $(PARTITION_RESET_CASE)/$$name.log; then \
	    passed=$$((passed + 1)); echo "PASS test/partition_reset_$$name: failed with '$$(grep -m1 -E "$$pattern" $(PARTITION_RESET_CASE)/$$name.log)'"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL test/partition_reset_$$name: did not fail as expected, see $(PARTITION_RESET_CASE)/$$name.log"; \
	  fi; \
	}; \
	expect_fail rtl '^FAIL rtl/rd_valid: ' \
	  $(PARTITION_RESET_RUN) $$rtl $(SIM_MODELS) flow/checks/partition_reset_tb.sv +run=rtl; \
	for seed in $(PARTITION_RESET_SEEDS); do \
	  expect_fail random$$seed "^FAIL random$$seed/rd_(valid|data[01]): " \
	    $(PARTITION_RESET_RUN) $(call PARTITION_RESET_RANDOM,$$seed) $$rtl $(SIM_MODELS) \
	      flow/checks/partition_reset_tb.sv +run=random$$seed; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# the kit's spacing of wide TopMetal2 lines (TM2.bR) in the chip's final GDS;
# fft_engine has no TopMetal2 of its own, and the chip's GDS holds its layout
top-metal-space:
	$(MAKE) --no-print-directory LEVEL=$(CHIP_LEVEL) top-metal-space-level

# The spacing check on small layouts made in the build folder: two must be
# rejected, three accepted, and a missing file rejected.
TOP_METAL_CASES := $(CHECK_TEST)/top_metal_space
top-metal-space-test:
	@rm -rf $(TOP_METAL_CASES) && mkdir -p $(TOP_METAL_CASES)
	$(PYTHON_EXE) $(CASES)/top_metal_space/make_cases.py $(TOP_METAL_CASES)
	@passed=0; failed=0; \
	expect() { \
	  name=$$1; want=$$2; pattern=$$3; \
	  if $(PYTHON_EXE) flow/checks/top_metal_space.py $(TOP_METAL_CASES)/$$name.gds > $(TOP_METAL_CASES)/$$name.log 2>&1; then status=0; else status=1; fi; \
	  if [ $$status = $$want ] && grep -qE "$$pattern" $(TOP_METAL_CASES)/$$name.log; then \
	    passed=$$((passed + 1)); \
	    echo "PASS test/top_metal_$$name: exit $$status with '$$(grep -m1 -E "$$pattern" $(TOP_METAL_CASES)/$$name.log | cut -c1-100)'"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL test/top_metal_$$name: exit $$status, see $(TOP_METAL_CASES)/$$name.log"; \
	  fi; \
	}; \
	expect wide_close 1 '^FAIL rule/TM2\.bR: 1 of .* at \(50\.00, 12\.00\)'; \
	expect narrow_beside_wide 1 '^FAIL rule/TM2\.bR: 1 of '; \
	expect wide_apart 0 '^PASS rule/TM2\.bR: 0 of '; \
	expect short_run 0 '^PASS rule/TM2\.bR: 0 of '; \
	expect narrow_pair 0 '^PASS rule/TM2\.bR: 0 of '; \
	expect missing 1 '^FAIL input/gds: cannot read'; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# Each check on a bad input: a short clock and a wide hold margin, a layout
# with few cells, drops over the limit, an overloaded rail, an output from a
# register without reset, a slow bin, a clock-path slew limit and a core net
# on TopMetal1, and the hold exception on both edges of CS_N.
signoff-scripts-test:
	@rm -rf $(CHECK_TEST) && mkdir -p $(CHECK_TEST)
	@passed=0; failed=0; \
	expect_fail() { \
	  name=$$1; pattern=$$2; shift 2; \
	  if "$$@" > $(CHECK_TEST)/$$name.log 2>&1; then status=0; else status=1; fi; \
	  if [ $$status = 1 ] && grep -qE "$$pattern" $(CHECK_TEST)/$$name.log; then \
	    passed=$$((passed + 1)); echo "PASS test/$$name: failed with '$$(grep -m1 -E "$$pattern" $(CHECK_TEST)/$$name.log)'"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL test/$$name: did not fail as expected, see $(CHECK_TEST)/$$name.log"; \
	  fi; \
	}; \
	sed -e 's/-period 9.775/-period 4.0/' -e 's/-hold 0.05/-hold 2.0/' constraints/fft_engine.func.sdc > $(CHECK_TEST)/short.func.sdc; \
	sed -e 's/-period 40.0/-period 4.0/' -e 's/-hold 0.05/-hold 2.0/' constraints/fft_engine.shift.sdc > $(CHECK_TEST)/short.shift.sdc; \
	expect_fail flat_timing '^FAIL func/slow/setup' \
	  $(MAKE) --no-print-directory LEVEL=fft_engine flat-timing-level CHECKS_OUT=$(CHECK_TEST) \
	    SDC_FUNC=$(CHECK_TEST)/short.func.sdc SDC_SHIFT=$(CHECK_TEST)/short.shift.sdc; \
	expect_fail utilization '^FAIL utilization' \
	  $(MAKE) --no-print-directory LEVEL=fft_engine utilization-level CHECKS_OUT=$(CHECK_TEST) \
	    UTILIZATION_DEF=$(CASES)/utilization/fft_engine.def; \
	expect_fail ir_drop '^FAIL sum/VDD' \
	  $(CHECK_PYTHON) flow/checks/ir_drop.py $(IR_DROP_LIMIT_PCT) \
	    fft_engine=$(CASES)/ir_drop/fft_engine oderzo=$(CASES)/ir_drop/oderzo; \
	expect_fail grid_current '^FAIL fft_engine/VDD' \
	  $(CHECK_PYTHON) flow/checks/grid_current.py $(TECH_LEF) \
	    fft_engine $(CASES)/grid_current/grid_shapes.txt $(CASES)/grid_current/ir; \
	expect_fail reset_x '^FAIL stub/IRQ_N' \
	  $(RESET_X_RUN) $(CASES)/reset_x/oderzo.v flow/checks/reset_x_tb.sv +run=stub; \
	expect_fail throughput '^FAIL bin_cycles' \
	  $(CHECK_PYTHON) flow/checks/throughput.py $(CASES)/throughput; \
	expect_fail clock_slew '^FAIL clock_path_slew' \
	  $(CHECK_PYTHON) flow/checks/clock_slew.py $(CASES)/clock_slew; \
	sed -e 's/set_false_path -hold -fall_from \[get_ports CS_N\]/set_false_path -hold -from [get_ports CS_N]/' \
	  constraints/oderzo.func.sdc > $(CHECK_TEST)/cs_n_both_edges.func.sdc; \
	expect_fail cs_n_hold '^FAIL cs_n_hold/slow/hold_data: no timed hold path' \
	  $(MAKE) --no-print-directory LEVEL=$(CHIP_LEVEL) cs-n-hold-level CHECKS_OUT=$(CHECK_TEST) \
	    HOLD_SDC=$(CHECK_TEST)/cs_n_both_edges.func.sdc; \
	expect_fail signal_layers '^FAIL layers/core_net:' \
	  $(MAKE) --no-print-directory LEVEL=$(CHIP_LEVEL) signal-layers-level CHECKS_OUT=$(CHECK_TEST) \
	    SIGNAL_DEF=$(CASES)/signal_layers/oderzo.def MACRO_LEFS="$(IO_LEF) $(call macro_lef,bondpad_70x70)"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# Masks of a metal-only change against its base GDS: every layer but Metal1
# to Metal5 and Via1 to Via4 must be unchanged
BASE_GDS ?= build/$(CHIP_LEVEL)/6_final.gds
CHANGED_GDS ?= build/$(CHIP_LEVEL)_metal_eco/6_final.gds
MASK_COMPARE_THREADS ?= 4
MASK_COMPARE = $(PYTHON_EXE) flow/checks/mask_compare.py --tech $(KIT_KLAYOUT)/tech/sg13g2.lyt \
	--stream-map $(KIT_KLAYOUT)/tech/sg13g2.map --threads $(MASK_COMPARE_THREADS)

.PHONY: mask-compare mask-compare-test
mask-compare:
	@mkdir -p $(CHECKS_OUT)/$(CHIP_LEVEL)
	$(MASK_COMPARE) $(BASE_GDS) $(CHANGED_GDS) | tee $(CHECKS_OUT)/$(CHIP_LEVEL)/mask_compare.log

# The comparison on copies of the base GDS, made in the build folder: the base
# itself and a metal change must pass, the others must fail on the named layer.
MASK_CASES := $(CHECK_TEST)/mask_compare
mask-compare-test:
	@rm -rf $(MASK_CASES) && mkdir -p $(MASK_CASES)
	$(PYTHON_EXE) tests/cases/mask_compare/make_cases.py $(BASE_GDS) $(MASK_CASES)
	@passed=0; failed=0; \
	expect() { \
	  name=$$1; changed=$$2; want=$$3; pattern=$$4; \
	  if $(MASK_COMPARE) $(BASE_GDS) $$changed > $(MASK_CASES)/$$name.log 2>&1; then status=0; else status=1; fi; \
	  if [ $$status = $$want ] && grep -qE "$$pattern" $(MASK_CASES)/$$name.log; then \
	    passed=$$((passed + 1)); \
	    echo "PASS test/mask_$$name: exit $$status with '$$(grep -m1 -E "$$pattern" $(MASK_CASES)/$$name.log | cut -c1-120)'"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL test/mask_$$name: exit $$status, see $(MASK_CASES)/$$name.log"; \
	  fi; \
	}; \
	expect base $(BASE_GDS) 0 '^[0-9]+ passed, 0 failed$$'; \
	expect metal_change $(MASK_CASES)/metal_change.gds 0 '^[0-9]+ passed, 0 failed$$'; \
	expect moved_cell $(MASK_CASES)/moved_cell.gds 1 '^FAIL Activ\.drawing\(1/0\)'; \
	expect activ_fill $(MASK_CASES)/activ_fill.gds 1 '^FAIL Activ\.filler\(1/22\)'; \
	expect topmetal1 $(MASK_CASES)/topmetal1.gds 1 '^FAIL TopMetal1\.drawing\(126/0\)'; \
	expect cell_master $(MASK_CASES)/cell_master.gds 1 '^FAIL GatPoly\.drawing\(5/0\)'; \
	expect unnamed_layer $(MASK_CASES)/unnamed_layer.gds 1 '^FAIL unnamed\(250/0\)'; \
	expect truncated $(MASK_CASES)/truncated.gds 1 '^FAIL input: cannot read'; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

else

# Flat timing: every mode at the slow and the fast corner, a session each.
# The partitions are the macros that are levels of their own; their SRAMs
# join the level's macros.
FLAT_PARTITIONS := $(filter $(LEVELS),$(MACROS))
FLAT_MACROS := $(filter-out $(FLAT_PARTITIONS),$(MACROS)) $(PARTITION_MACROS)
FLAT_LEFS := $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(FLAT_MACROS),$(call macro_lef,$(macro)))
FLAT_LIBS_SLOW := $(LIB_SLOW) $(foreach macro,$(FLAT_MACROS),$(call macro_lib_slow,$(macro)))
FLAT_LIBS_FAST := $(LIB_FAST) $(foreach macro,$(FLAT_MACROS),$(call macro_lib_fast,$(macro)))
FLAT_NETLISTS := $(foreach level,$(FLAT_PARTITIONS),build/$(level)/6_final.v) $(BUILD)/6_final.v
FLAT_BLOCKS := $(foreach level,$(FLAT_PARTITIONS),$(level) build/$(level)/6_final)
FLAT_SPEF_BASE := $(BUILD)/6_final

.PHONY: flat-timing-level utilization-level grid-shapes-level signal-layers-level
flat-timing-level: export FLAT_LEFS := $(FLAT_LEFS)
flat-timing-level: export FLAT_LIBS_SLOW := $(FLAT_LIBS_SLOW)
flat-timing-level: export FLAT_LIBS_FAST := $(FLAT_LIBS_FAST)
flat-timing-level: export FLAT_NETLISTS := $(FLAT_NETLISTS)
flat-timing-level: export FLAT_BLOCKS := $(FLAT_BLOCKS)
flat-timing-level: export FLAT_SPEF_BASE := $(FLAT_SPEF_BASE)
flat-timing-level: export FLAT_REPORTS := $(CHECKS_OUT)/$(LEVEL)
flat-timing-level:
	@mkdir -p $(CHECKS_OUT)/$(LEVEL)
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(PNR_RUN) flow/checks/flat_timing.tcl 2>&1 || true; \
	  done; \
	done | tee $(CHECKS_OUT)/$(LEVEL)/flat_timing.log | { $(CHECK_LINES); }
	$(CHECK_PYTHON) flow/checks/tally.py $(CHECKS_OUT)/$(LEVEL)/flat_timing.log 4

UTILIZATION_DEF ?= $(BUILD)/6_final.def
utilization-level:
	@mkdir -p $(CHECKS_OUT)/$(LEVEL)
	@UTILIZATION_DEF=$(UTILIZATION_DEF) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  $(VIEW_RUN) flow/checks/utilization.tcl 2>&1 | tee $(CHECKS_OUT)/$(LEVEL)/utilization.log | { $(CHECK_LINES); }
	$(CHECK_PYTHON) flow/checks/tally.py $(CHECKS_OUT)/$(LEVEL)/utilization.log 1

grid-shapes-level:
	@mkdir -p $(CHECKS_OUT)/$(LEVEL)
	@rm -f $(CHECKS_OUT)/$(LEVEL)/grid_shapes.txt
	@GRID_DEF=$(BUILD)/6_final.def GRID_SHAPES=$(CHECKS_OUT)/$(LEVEL)/grid_shapes.txt \
	  $(VIEW_RUN) flow/checks/grid_shapes.tcl > $(CHECKS_OUT)/$(LEVEL)/grid_shapes.log 2>&1 \
	  || { grep -E '^FAIL' $(CHECKS_OUT)/$(LEVEL)/grid_shapes.log; exit 1; }

HOLD_SDC ?= $(SDC_FUNC)
.PHONY: cs-n-hold-level
cs-n-hold-level:
	@mkdir -p $(CHECKS_OUT)/$(LEVEL)
	@for corner in slow fast; do \
	  HOLD_CORNER=$$corner HOLD_SDC=$(HOLD_SDC) HOLD_REPORTS=$(CHECKS_OUT)/$(LEVEL) \
	    $(PNR_RUN) flow/checks/cs_n_hold.tcl 2>&1 || true; \
	done | tee $(CHECKS_OUT)/$(LEVEL)/cs_n_hold.log | { $(CHECK_LINES); }
	$(CHECK_PYTHON) flow/checks/tally.py $(CHECKS_OUT)/$(LEVEL)/cs_n_hold.log 2

SPACE_GDS ?= $(BUILD)/6_final.gds
.PHONY: top-metal-space-level
top-metal-space-level:
	@mkdir -p $(CHECKS_OUT)/$(LEVEL)
	@$(PYTHON_EXE) flow/checks/top_metal_space.py $(SPACE_GDS) 2>&1 \
	  | tee $(CHECKS_OUT)/$(LEVEL)/top_metal_space.log | { $(CHECK_LINES); }
	$(CHECK_PYTHON) flow/checks/tally.py $(CHECKS_OUT)/$(LEVEL)/top_metal_space.log 1

SIGNAL_DEF ?= $(BUILD)/6_final.def
signal-layers-level:
	@mkdir -p $(CHECKS_OUT)/$(LEVEL)
	@SIGNAL_DEF=$(SIGNAL_DEF) SIGNAL_TOP_LAYER=$(SIGNAL_TOP_LAYER) \
	  $(VIEW_RUN) flow/checks/signal_layers.tcl 2>&1 | tee $(CHECKS_OUT)/$(LEVEL)/signal_layers.log | { $(CHECK_LINES); }
	$(CHECK_PYTHON) flow/checks/tally.py $(CHECKS_OUT)/$(LEVEL)/signal_layers.log 1

endif
