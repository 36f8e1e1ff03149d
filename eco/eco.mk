# Engineering change of the chip: make eco-src, eco-synth, eco, eco-equivalence,
# then signoff-eco and the own checks on its layout

include tools/eco.mk

ECO_PATCH ?= eco/fe_format.patch
ECO_LEVEL := oderzo
ECO_SOURCE := build/eco/src
ECO_SYNTH := build/eco
ECO_START := build/$(ECO_LEVEL)
# the change's name: its build folder, sign-off configuration and outputs
ECO_NAME ?= $(ECO_LEVEL)_eco
ECO_RESULT := build/$(ECO_NAME)

ECO_TARGETS := eco-src eco-synth eco eco-equivalence
ECO_TARGETS += eco-design signoff-eco scan-sim-eco signal-layers-eco utilization-eco cs-n-hold-eco
ECO_TARGETS += top-metal-space-eco
ECO_CHIP_CHECKS := flat-timing-eco ir-drop-eco grid-current-eco reset-x-eco throughput-eco
.PHONY: $(ECO_TARGETS) $(ECO_CHIP_CHECKS)
ECO_CHECKS_OUT := build/checks/$(ECO_NAME)

ifndef LEVEL

$(ECO_TARGETS):
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) $@

# The chip's own checks on the changed layout, with fft_engine's signed-off
# layout and sign-off run beside it as in make signoff-scripts
flat-timing-eco:
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) BUILD=$(ECO_RESULT) CHECKS_OUT=$(ECO_CHECKS_OUT) flat-timing-level

ir-drop-eco:
	$(CHECK_PYTHON) flow/checks/ir_drop.py $(IR_DROP_LIMIT_PCT) \
	  $(foreach level,$(PARTITION_LEVELS),$(level)=$(SIGNOFF_OUT)/$(level)) $(ECO_NAME)=$(SIGNOFF_OUT)/$(ECO_NAME)

grid-current-eco:
	@status=0; \
	for level in $(PARTITION_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level CHECKS_OUT=$(ECO_CHECKS_OUT) grid-shapes-level || status=1; \
	done; \
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) BUILD=$(ECO_RESULT) CHECKS_OUT=$(ECO_CHECKS_OUT) grid-shapes-level || status=1; \
	$(CHECK_PYTHON) flow/checks/grid_current.py $(TECH_LEF) \
	  $(foreach level,$(PARTITION_LEVELS),$(level) $(ECO_CHECKS_OUT)/$(level)/grid_shapes.txt $(SIGNOFF_OUT)/$(level)/ir) \
	  $(ECO_NAME) $(ECO_CHECKS_OUT)/$(ECO_LEVEL)/grid_shapes.txt $(SIGNOFF_OUT)/$(ECO_NAME)/ir \
	  || status=1; \
	exit $$status

# the bin and acquisition cycles that the changed chip's bench printed in its
# sign-off run
throughput-eco:
	$(CHECK_PYTHON) flow/checks/throughput.py $(SIGNOFF_OUT)/$(ECO_NAME)

# the patched RTL, then the changed layout's netlist with the partition's
reset-x-eco:
	@test -d $(ECO_SOURCE)/rtl || { echo "FAIL reset-x-eco: no patched copy, run make eco-src"; exit 1; }
	$(MAKE) --no-print-directory CHECKS_OUT=$(ECO_CHECKS_OUT) \
	  RESET_X_RTL="$(sort $(wildcard $(ECO_SOURCE)/rtl/lib/*.v $(ECO_SOURCE)/rtl/fft_engine/*.v $(ECO_SOURCE)/rtl/core/*.v))" \
	  RESET_X_NETLISTS="$(foreach level,$(PARTITION_LEVELS),build/$(level)/6_final.v) $(ECO_RESULT)/6_final.v flow/checks/bondpad_70x70.v" \
	  reset-x

else ifeq ($(LEVEL),$(ECO_LEVEL))

# Make in the copy, with its build one folder up (build/eco) and the
# partition's views by their full path: the equivalence check reads the
# libraries from a folder of its own.
ECO_SOURCE_MAKE = $(MAKE) -C $(ECO_SOURCE) --no-print-directory LEVEL=$(ECO_LEVEL) BUILD=.. \
	PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) SYNTH_RUN='$(ECO_SYNTH_RUN)' EQUIVALENCE_HINTS=../1_synth_stages

# copy of the tracked files with the change applied
eco-src:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/build
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_SOURCE)
	for patch in $(ECO_PATCH); do \
	  echo "eco-src: $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch; \
	done

# the patched RTL alone, with the chip's synthesis settings
eco-synth: eco-src
	$(ECO_SOURCE_MAKE) synth

# the decode's paths: from the capture read registers (the chip's
# ECO_ROOM_REGISTERS) into the resampler
ECO_DECODE_TO ?= u_core.u_resampler.*

# Repairs after the change aim at these slacks (ns), and run only where the
# global route shows a miss. Cells added, removed and resized must stay under
# the share of the signed-off layout's cells (fill aside) that the statement
# of work allows.
ECO_SETUP_MARGIN ?= 0.0
ECO_HOLD_MARGIN ?= 0.0
ECO_CHANGE_LIMIT_PCT ?= 2
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_CHANGE_LIMIT_PCT

# The change on the signed-off database. Its result takes the route stage's
# name in build/oderzo_eco, so that the chip's own finish and GDS rules run
# there unchanged.
ECO_INPUTS = flow/scripts/eco_cones.py flow/scripts/eco.tcl $(ECO_SYNTH)/1_synth.v \
	$(ECO_START)/6_final.v $(ECO_START)/1_synth.v $(ROUTE_INPUTS) $(LIB_FAST) $(MACRO_LIBS_FAST)
ECO_SETTINGS = $(ROUTE_SETTINGS) | $(ECO_SETUP_MARGIN) | $(ECO_HOLD_MARGIN) | $(ECO_CHANGE_LIMIT_PCT) | \
	$(SCAN_IN_PORT) | $(SCAN_OUT_PORT) | $(SCAN_BALANCE_PCT) | $(CTS_CLUSTER_SIZE)

# its own stage only; a change of another name brings its own
ifeq ($(ECO_NAME),$(ECO_LEVEL)_eco)
$(ECO_RESULT)/5_route.key: FORCE | eco-synth
	$(call write_key,$(ECO_INPUTS),$(ECO_SETTINGS),$(ECO_START)/6_final.key)

$(ECO_RESULT)/5_route.odb: $(ECO_RESULT)/5_route.key
	@mkdir -p $(ECO_RESULT)/reports $(ECO_RESULT)/logs
	$(PYTHON_EXE) flow/scripts/eco_cones.py $(ECO_START)/6_final.v $(ECO_START)/6_final.def \
	  $(ECO_START)/1_synth.v $(ECO_SYNTH)/1_synth.v $(ECO_RESULT)/5_eco.patch \
	  $(ECO_RESULT)/reports/5_eco.cones.rpt 2>&1 | tee $(ECO_RESULT)/logs/5_eco_cones.log
	BUILD=$(ECO_RESULT) ECO_START=$(ECO_START) ECO_PATCH_FILE=$(ECO_RESULT)/5_eco.patch \
	  $(PNR_ROUTE_RUN) -log $(ECO_RESULT)/logs/5_eco.log flow/scripts/eco.tcl > /dev/null
endif

# final database, parasitics, timing and GDS by the chip's rules, in the
# change's build folder; then the final netlist once more against the patched
# synthesis, which must leave nothing to change
ECO_FINISH = $(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) BUILD=$(ECO_RESULT) \
	-o $(ECO_RESULT)/5_route.key -o $(ECO_RESULT)/5_route.odb

eco: $(ECO_RESULT)/5_route.odb
	$(ECO_FINISH) $(ECO_RESULT)/6_final.odb $(ECO_RESULT)/6_final.gds
	$(PYTHON_EXE) flow/scripts/eco_cones.py $(ECO_RESULT)/6_final.v $(ECO_RESULT)/6_final.def \
	  $(ECO_START)/1_synth.v $(ECO_SYNTH)/1_synth.v $(ECO_RESULT)/6_final.patch \
	  $(ECO_RESULT)/reports/6_final.cones.rpt > $(ECO_RESULT)/logs/6_final_cones.log
	@test ! -s $(ECO_RESULT)/6_final.patch || { \
	  echo "eco: the final netlist still differs from the patched synthesis ($(ECO_RESULT)/reports/6_final.cones.rpt)"; exit 1; }
	BUILD=$(ECO_RESULT) ECO_DECODE_FROM="$(ECO_ROOM_REGISTERS)" ECO_DECODE_TO="$(ECO_DECODE_TO)" \
	  $(PNR_RUN) -log $(ECO_RESULT)/logs/6_eco_timing.log flow/scripts/eco_timing.tcl > /dev/null
	cat $(ECO_RESULT)/reports/5_eco.metrics $(ECO_RESULT)/reports/6_final.metrics \
	  $(ECO_RESULT)/reports/6_final.decode.metrics

# Equivalence with the patched RTL, in two proofs run in the copy, so that
# the RTL list, constraints and settings are the copy's: the patched
# synthesis against the RTL, then the changed layout's netlist against the
# patched synthesis, which stands in for the RTL as the reference. A direct
# proof of a routed netlist of the chip against the RTL leaves the product
# unit's multiplier registers open at the end of the budget, on the
# signed-off layout too. The layout's netlist goes in with its scan wiring put
# back as the RTL has it (eco_logic_netlist.py says how).
ECO_NETLIST_EQUIVALENCE = --eval='eco-netlist-equivalence: ; $$(EQUIVALENCE_RUN) $$(NETLIST) $$(FOLDER) unstitched'

eco-equivalence: $(ECO_RESULT)/5_route.odb
	$(ECO_FINISH) $(ECO_RESULT)/6_final.odb
	$(ECO_SOURCE_MAKE) equivalence-synth
	$(PYTHON_EXE) flow/scripts/eco_logic_netlist.py $(ECO_RESULT)/6_final.v $(ECO_SYNTH)/6_final.logic.v
	$(ECO_SOURCE_MAKE) $(ECO_NETLIST_EQUIVALENCE) eco-netlist-equivalence \
	  RTL_FILES=$(abspath $(ECO_SYNTH)/1_synth.v) NETLIST=$(abspath $(ECO_SYNTH)/6_final.logic.v) \
	  FOLDER=$(abspath $(ECO_SYNTH)/equivalence/6_final)

# Sign-off reads a design's files from the project's root, so the copy's
# description is written again with its RTL, bench and specification paths
# in the copy. The bench's case files stay where they are.
ECO_DESIGN := $(ECO_SYNTH)/$(ECO_NAME).json

eco-design:
	@test -r $(ECO_SOURCE)/designs/$(ECO_LEVEL).json || { echo "eco-design: no patched copy, run make eco-src"; exit 1; }
	$(PYTHON_EXE) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); root = sys.argv[3] + "/"; \
	  moved = lambda paths: [root + path for path in paths]; \
	  design["files"] = moved(design["files"]); design["inc"] = moved(design["inc"]); \
	  design["bench"]["files"] = moved(design["bench"]["files"]); design["bench"]["inc"] = moved(design["bench"]["inc"]); \
	  design["spec"] = root + design["spec"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	  $(ECO_SOURCE)/designs/$(ECO_LEVEL).json $(ECO_DESIGN) $(ECO_SOURCE)

# whole sign-off of the changed layout; RECORD=1 renews its own row in
# runs/signoff.csv
signoff-eco: eco-design
	$(SIGNOFF) run signoff/$(ECO_NAME).toml --out build/signoff/$(ECO_NAME) -j 8 $(if $(filter 1,$(RECORD)),--record)

# the project's own checks on the changed layout, with outputs of their own
scan-sim-eco:
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) BUILD=$(ECO_RESULT) SCAN_OUT_DIR=build/scan/$(ECO_NAME) scan-sim

ECO_CHECKS = $(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) BUILD=$(ECO_RESULT) CHECKS_OUT=build/checks/$(ECO_NAME)

signal-layers-eco:
	$(ECO_CHECKS) signal-layers-level

utilization-eco:
	$(ECO_CHECKS) utilization-level

# hold from CS_N rising at the SPI holding register on the changed layout's
# final netlist and parasitics, slow and fast corners
cs-n-hold-eco:
	$(ECO_CHECKS) cs-n-hold-level

# the kit's spacing of wide TopMetal2 lines in the changed layout's final GDS
top-metal-space-eco:
	$(ECO_CHECKS) top-metal-space-level

endif
