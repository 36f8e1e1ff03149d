# Implementation flow: make <stage>-<level>, or make <stage> LEVEL=<level>.
# See flow/README.rst for the stages, the keys and the settings of a level.

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include tools/equivalence.mk
include flow/platform.mk
include tools/sim.mk

LEVELS := $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))
STAGES := synth floorplan place reports picture check check-def ci early cts route finish signoff clean
STAGES += equivalence equivalence-synth equivalence-mutant doc-picture
STAGES += scan-sim scan-sim-broken equivalence-release spare-report

.PHONY: all help
all: help

help:
	@echo "targets: <stage>-<level>, stages: $(STAGES), levels: $(LEVELS); test"

# the landing checks (README's test command)
.PHONY: test
test:
	tests/ci.sh

ifndef LEVEL

# dispatch <stage>-<level> to a run with LEVEL set
define level_target
.PHONY: $(1)-$(2)
$(1)-$(2):
	$$(MAKE) --no-print-directory LEVEL=$(2) $(1)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call level_target,$(stage),$(level)))))

# every level to GDS, the sign-off command and the project's own checks
.PHONY: signoff
signoff:
	tests/signoff.sh

# power of each level's sign-off run by unit and kind of cell; SIGNOFF_DIR
# may point at the sign-off runs of another build
SIGNOFF_DIR ?= build/signoff
POWER_LEVELS ?= fft_engine oderzo oderzo_eco
POWER_TABLE ?= build/power/power_table.rst
POWER_TITLE ?= Power by unit and kind of cell
PYTHON_EXE ?= python3
.PHONY: power-table
power-table:
	$(PYTHON_EXE) flow/scripts/power_table.py $(foreach level,$(POWER_LEVELS),--level $(level) $(SIGNOFF_DIR)/$(level)) \
	  --title "$(POWER_TITLE)" --out $(POWER_TABLE)

else

include flow/$(LEVEL)/config.mk

BUILD := build/$(LEVEL)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

# defaults a level may override
SYNTH_EFFORT ?= medium
DONT_USE ?=
SYNTH_BLACKBOXES ?=
SCAN_CHAINS ?= 0
SCAN_CLOCK_PORT ?= clk
SCAN_ENABLE_PORT ?= scan_en
SCAN_IN_PORT ?= scan_in
SCAN_OUT_PORT ?= scan_out
SCAN_CLOCK_ORDER ?=
PORT_BUFFERS ?= 1
PLACE_TIMING_REPAIR ?= 1
# spare clusters: every row site within SPARE_DISTANCE um of one (0: none)
SPARE_DISTANCE ?= 200
SPARE_MARGIN ?= 15
SDC_SYNTH ?=
AREA_GROWTH ?= 0
ROUTED_CELL_AREA ?=
MACRO_CHANNEL_MIN ?= 60
SCAN_BALANCE_PCT ?= 2
SDC_HELPER_DIR ?= /opt/signoff

MACRO_LEFS := $(foreach macro,$(MACROS),$(call macro_lef,$(macro)))
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(call macro_lib_slow,$(macro)))
MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(call macro_lib_fast,$(macro)))

# settings the stage scripts read from the environment
export THREADS LEVEL TOP BUILD
export TECH_LEF CELL_LEF LIB_SLOW LIB_FAST SET_RC RCX_RULES
export MACROS MACRO_LEFS MACRO_LIBS_SLOW MACRO_LIBS_FAST
export RTL_FILES RTL_PARAMS SYNTH_BLACKBOXES SYNTH_EFFORT DONT_USE
export SDC_FUNC SDC_SHIFT SDC_HELPER_DIR SDC_SYNTH
export FLOORPLAN_TCL GRID_TCL CORE_UTILIZATION AREA_GROWTH ROUTED_CELL_AREA MACRO_HALO CHANNEL_MIN_HEIGHT
export SCAN_CHAINS SCAN_CLOCK_PORT SCAN_ENABLE_PORT MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY
export SCAN_IN_PORT SCAN_OUT_PORT SCAN_CLOCK_ORDER PORT_BUFFERS PLACE_TIMING_REPAIR SPARE_DISTANCE SPARE_MARGIN

# Stage keys: a hash of the inputs' contents, the settings and the key before.
# The key file is rewritten only when the hash changes, so make's date test on it
# follows content. $(1): files, $(2): settings text, $(3): key of the stage before.
define write_key
	@mkdir -p $(@D) $(REPORTS) $(LOGS)
	@{ for file in $(1) $(3); do echo "$$file"; sha256sum < "$$file"; done; \
	   printf '%s\n' '$(2)'; } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

KIT_INPUTS = $(TECH_LEF) $(CELL_LEF) $(LIB_SLOW) $(MACRO_LEFS) $(MACRO_LIBS_SLOW)
PNR_COMMON = flow/scripts/load.tcl $(SET_RC)

SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FUNC) $(SDC_SYNTH) $(KIT_INPUTS)
SYNTH_SETTINGS = $(TOP) | $(RTL_PARAMS) | $(SYNTH_BLACKBOXES) | $(DONT_USE) | $(SYNTH_EFFORT) | $(shell $(SYNTH_VERSION) 2>&1 | tail -1)

FLOORPLAN_INPUTS = flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl $(PNR_COMMON) \
	$(FLOORPLAN_TCL) $(GRID_TCL) $(SDC_FUNC) $(KIT_INPUTS)
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) | $(AREA_GROWTH) | $(ROUTED_CELL_AREA) | $(MACRO_HALO) | $(CHANNEL_MIN_HEIGHT) | \
	$(SCAN_CHAINS) | $(MIN_ROUTING_LAYER) | $(MAX_ROUTING_LAYER) | $(shell $(PNR_VERSION) 2>&1 | tail -1)

PLACE_INPUTS = flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/spares.tcl $(PNR_COMMON) $(SDC_FUNC) $(KIT_INPUTS)
PLACE_SETTINGS = $(PLACE_DENSITY) | $(SCAN_CHAINS) | $(SCAN_CLOCK_PORT) | $(SCAN_IN_PORT) | $(SCAN_OUT_PORT) | $(SCAN_CLOCK_ORDER) | $(PORT_BUFFERS) | $(PLACE_TIMING_REPAIR) | $(SPARE_DISTANCE) | $(SPARE_MARGIN)

REPORTS_INPUTS = flow/scripts/report.tcl $(PNR_COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(KIT_INPUTS) $(LIB_FAST) $(MACRO_LIBS_FAST)
PICTURE_INPUTS = flow/scripts/picture.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

.PHONY: synth floorplan place reports picture check check-def ci early clean FORCE
FORCE:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
reports: $(REPORTS)/3_place.func.metrics $(REPORTS)/3_place.shift.metrics
picture: $(REPORTS)/3_place.png

# synthesis
$(BUILD)/1_synth.key: FORCE
	$(call write_key,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.key
	$(SYNTH_RUN) 2>&1 | tee $(LOGS)/1_synth.log

# floorplan: outline, macros, pins, scan flops, power grid
$(BUILD)/2_floorplan.key: $(BUILD)/1_synth.key FORCE
	$(call write_key,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS),$(BUILD)/1_synth.key)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.key | $(BUILD)/1_synth.v
	$(PNR_RUN) -log $(LOGS)/2_floorplan.log flow/scripts/floorplan.tcl > /dev/null

# placement: global, scan stitch, repair, detailed
$(BUILD)/3_place.key: $(BUILD)/2_floorplan.key FORCE
	$(call write_key,$(PLACE_INPUTS),$(PLACE_SETTINGS),$(BUILD)/2_floorplan.key)

$(BUILD)/3_place.odb: $(BUILD)/3_place.key | $(BUILD)/2_floorplan.odb
	$(PNR_RUN) -log $(LOGS)/3_place.log flow/scripts/place.tcl > /dev/null

# reports of the placed design
$(BUILD)/3_reports.key: $(BUILD)/3_place.key FORCE
	$(call write_key,$(REPORTS_INPUTS),,$(BUILD)/3_place.key)

$(REPORTS)/3_place.%.metrics: $(BUILD)/3_reports.key | $(BUILD)/3_place.odb
	STAGE=3_place MODE=$* $(PNR_RUN) -log $(LOGS)/3_reports.$*.log flow/scripts/report.tcl > /dev/null

# picture from the DEF, in the open tool
$(BUILD)/3_picture.key: $(BUILD)/3_place.key FORCE
	$(call write_key,$(PICTURE_INPUTS),,$(BUILD)/3_place.key)

$(REPORTS)/3_place.png: $(BUILD)/3_picture.key | $(BUILD)/3_place.odb
	STAGE=3_place $(VIEW_RUN) -log $(LOGS)/3_picture.log flow/scripts/picture.tcl > /dev/null

# floorplan and scan targets, read from the placed design, its reports and the settings
CHECK_ENV = STAGE=3_place STAGE_LOG=3_reports CHECK_REPORTS=$(REPORTS) CHECK_LOGS=$(LOGS) \
	LIMITS=signoff/$(LEVEL).limits.toml
export MACRO_CHANNEL_MIN SCAN_BALANCE_PCT PIN_SIDES

check: $(REPORTS)/3_place.func.metrics $(REPORTS)/3_place.shift.metrics
	$(CHECK_ENV) CHECK_DB=$(BUILD)/3_place.odb $(PNR_RUN) flow/checks/floorplan_targets.tcl \
	  | tee $(REPORTS)/3_place.check

# the same check on a DEF of its own, such as a case under tests/cases
check-def:
	LIMITS=signoff/$(LEVEL).limits.toml CHECK_DEF=$(DEF) $(PNR_RUN) flow/checks/floorplan_targets.tcl

# CI: through placement, with the constraint and layout checks
ci: place reports check

# early sign-off run on the placed DEF
early: $(BUILD)/3_place.odb
	$(SIGNOFF_EARLY) $(BUILD)/3_place.def

# equivalence of the placed (or synthesized) netlist with the RTL, scan held off,
# and a netlist with one gate changed, which the check must reject
.PHONY: equivalence equivalence-synth equivalence-mutant
equivalence: $(BUILD)/3_place.odb
	$(EQUIVALENCE_RUN) $(BUILD)/3_place.v $(BUILD)/equivalence/3_place stitched

equivalence-synth: $(BUILD)/1_synth.v
	$(EQUIVALENCE_RUN) $(BUILD)/1_synth.v $(BUILD)/equivalence/1_synth unstitched

equivalence-mutant: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/equivalence
	tclsh tests/netlist_mutant.tcl $(BUILD)/3_place.v $(BUILD)/equivalence/3_place_mutant.v
	$(EQUIVALENCE_REJECT) $(BUILD)/equivalence/3_place_mutant.v $(BUILD)/equivalence/3_place_mutant stitched

clean:
	rm -rf $(BUILD)

# clock tree, routing and finishing
MACRO_LIBS_TYP := $(foreach macro,$(MACROS),$(call macro_lib_typ,$(macro)))
MACRO_GDS := $(foreach macro,$(MACROS),$(call macro_gds,$(macro)))
CTS_CLUSTER_SIZE ?= 8
CTS_CLUSTER_DIAMETER ?= 60
CTS_BUF_DISTANCE ?= 160
CTS_MAX_SKEW ?= 0.15
SRAM_CLOCK_ADVANCE ?= 0.7
SRAM_CLOCK_HOP ?= 400
SRAM_CLOCK_BUFFER ?= sg13g2_buf_8
SETUP_SLACK_MARGIN ?= 0.05
HOLD_SLACK_MARGIN ?= 0.1
ROUTE_LAYER_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
ANTENNA_CELL ?= sg13g2_antennanp
ANTENNA_MARGIN ?= 10
FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
SPEF_CAPACITANCE_SCALE ?= slow 1.12 typ 1.0 fast 0.88
PYTHON_EXE ?= python3
# views for a level above; the chip has none
LEVEL_VIEWS ?= 1
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast

export LIB_TYP MACRO_LIBS_TYP CELL_GDS MACRO_GDS LAYER_MAP
export CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_MAX_SKEW SRAM_CLOCK_ADVANCE SRAM_CLOCK_HOP SRAM_CLOCK_BUFFER
export SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ROUTE_LAYER_ADJUSTMENTS ANTENNA_CELL ANTENNA_MARGIN
export FILL_CELLS SPEF_CAPACITANCE_SCALE

TIMING_INPUTS = flow/scripts/figures.tcl $(SDC_FUNC) $(SDC_SHIFT) $(LIB_FAST) $(MACRO_LIBS_FAST)
CTS_INPUTS = flow/scripts/cts.tcl $(PNR_COMMON) $(TIMING_INPUTS) $(KIT_INPUTS)
CTS_SETTINGS = $(CTS_CLUSTER_SIZE) | $(CTS_CLUSTER_DIAMETER) | $(CTS_BUF_DISTANCE) | $(CTS_MAX_SKEW) | $(SRAM_CLOCK_ADVANCE) | $(SRAM_CLOCK_HOP) | $(SRAM_CLOCK_BUFFER) | \
	$(SETUP_SLACK_MARGIN) | $(HOLD_SLACK_MARGIN) | $(SCAN_ENABLE_PORT)
ROUTE_INPUTS = flow/scripts/route.tcl $(PNR_COMMON) $(TIMING_INPUTS) $(KIT_INPUTS)
ROUTE_SETTINGS = $(ROUTE_LAYER_ADJUSTMENTS) | $(ANTENNA_CELL) | $(ANTENNA_MARGIN) | $(FILL_CELLS) | \
	$(SETUP_SLACK_MARGIN) | $(HOLD_SLACK_MARGIN) | $(MIN_ROUTING_LAYER) | $(MAX_ROUTING_LAYER)
FINAL_INPUTS = flow/scripts/finish.tcl $(PNR_COMMON) $(TIMING_INPUTS) $(KIT_INPUTS) $(RCX_RULES) \
	$(LIB_TYP) $(MACRO_LIBS_TYP)
FINAL_SETTINGS = $(SPEF_CAPACITANCE_SCALE)
VIEWS_INPUTS = flow/scripts/views.tcl $(PNR_COMMON) $(SDC_FUNC) $(LIB_TYP) $(MACRO_LIBS_TYP) $(LIB_FAST) $(MACRO_LIBS_FAST)
GDS_INPUTS = flow/scripts/gds.py $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS) $(LAYER_MAP) \
	$(if $(filter 1,$(SEAL_RING)),$(SEAL_RING_SCRIPT) $(METAL_FILL_SCRIPT) flow/scripts/fill.py)

.PHONY: cts route finish signoff
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(REPORTS)/6_final.png \
	$(if $(filter 1,$(LEVEL_VIEWS)),$(VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP).$(corner).lib))

# clock tree and repair at the slow and fast corners
$(BUILD)/4_cts.key: $(BUILD)/3_place.key FORCE
	$(call write_key,$(CTS_INPUTS),$(CTS_SETTINGS),$(BUILD)/3_place.key)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.key | $(BUILD)/3_place.odb
	$(PNR_RUN) -log $(LOGS)/4_cts.log flow/scripts/cts.tcl > /dev/null

# global and detailed route, antennas, fill; the router gets its own thread count
$(BUILD)/5_route.key: $(BUILD)/4_cts.key FORCE
	$(call write_key,$(ROUTE_INPUTS),$(ROUTE_SETTINGS),$(BUILD)/4_cts.key)

$(BUILD)/5_route.odb: $(BUILD)/5_route.key | $(BUILD)/4_cts.odb
	$(PNR_ROUTE_RUN) -log $(LOGS)/5_route.log flow/scripts/route.tcl > /dev/null

# final database, DEF, netlist, parasitics and timing
$(BUILD)/6_final.key: $(BUILD)/5_route.key FORCE
	$(call write_key,$(FINAL_INPUTS),$(FINAL_SETTINGS),$(BUILD)/5_route.key)

$(BUILD)/6_final.odb: $(BUILD)/6_final.key | $(BUILD)/5_route.odb
	$(PNR_RUN) -log $(LOGS)/6_final.log flow/scripts/finish.tcl > /dev/null

# partition views, one session for each corner
$(BUILD)/6_views.key: $(BUILD)/6_final.key FORCE
	$(call write_key,$(VIEWS_INPUTS),$(VIEW_CORNERS),$(BUILD)/6_final.key)

$(VIEWS)/$(TOP).%.lib: $(BUILD)/6_views.key | $(BUILD)/6_final.odb
	VIEW_CORNER=$* $(PNR_RUN) -log $(LOGS)/6_views.$*.log flow/scripts/views.tcl > /dev/null

$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP).slow.lib

# GDS with the cells' and macros' layouts
$(BUILD)/6_gds.key: $(BUILD)/6_final.key FORCE
	$(call write_key,$(GDS_INPUTS),,$(BUILD)/6_final.key)

# At the chip (SEAL_RING = 1) the seal ring follows at the die's outline, then
# metal fill inside it. The kit's seal ring script draws its width upright and
# its height across, so it gets the die's height as width. The kit's Activ and
# GatPoly fill is too slow at this size, so our own script adds them, and metal
# fill in the density windows that are still low.
SEAL_RING ?= 0
METAL_FILL_ARGS ?= -rd no_activ
DIE_SIZE = awk '/^DIEAREA/ {print "-rd width=" $$8 / 1000 " -rd height=" $$7 / 1000; exit}' $(BUILD)/6_final.def

$(BUILD)/6_final.gds: $(BUILD)/6_gds.key | $(BUILD)/6_final.odb
	$(PYTHON_EXE) flow/scripts/gds.py 2>&1 | tee $(LOGS)/6_gds.log
ifeq ($(SEAL_RING),1)
	mv -f $@ $(BUILD)/6_final.merged.gds
	$(LAYOUT_RUN) -r $(SEAL_RING_SCRIPT) -rd input=$(BUILD)/6_final.merged.gds \
	  -rd output=$(BUILD)/6_final.sealed.gds $$($(DIE_SIZE)) 2>&1 | tee -a $(LOGS)/6_gds.log
	$(LAYOUT_RUN) -r $(METAL_FILL_SCRIPT) -rd output_file=$@.tmp.gds $(METAL_FILL_ARGS) \
	  $(BUILD)/6_final.sealed.gds 2>&1 | tee -a $(LOGS)/6_gds.log
	$(PYTHON_EXE) flow/scripts/fill.py $@.tmp.gds $@ 2>&1 | tee -a $(LOGS)/6_gds.log
	rm -f $@.tmp.gds
endif

# room for a change at a register: slack of its paths and free sites near it
ECO_ROOM_RADIUS ?= 100
.PHONY: eco-room
eco-room: $(REPORTS)/6_final.eco_room.rpt
$(REPORTS)/6_final.eco_room.rpt: flow/scripts/eco_room.tcl $(BUILD)/6_final.key | $(BUILD)/6_final.odb
	ECO_ROOM_REGISTERS="$(ECO_ROOM_REGISTERS)" ECO_ROOM_RADIUS=$(ECO_ROOM_RADIUS) \
	  $(PNR_RUN) -log $(LOGS)/6_eco_room.log flow/scripts/eco_room.tcl > /dev/null

# Clock gates of the routed layout: registers and tree cells below each gate,
# arrivals at the slow and fast corners, and the hold buffers. It reads the
# final database and its parasitics as they stand, without rebuilding them.
# BUILD may name another build of the level, with CLOCK_GATE_REPORT outside it.
CLOCK_GATE_REPORT ?= $(REPORTS)/6_final.clock_gates.rpt
.PHONY: clock-gate-report
clock-gate-report:
	@mkdir -p $(dir $(CLOCK_GATE_REPORT))
	CLOCK_GATE_REPORT=$(CLOCK_GATE_REPORT) $(PNR_RUN) -log $(basename $(CLOCK_GATE_REPORT)).log \
	  flow/scripts/clock_gates.tcl > /dev/null

# spare clusters of a stage, the final layout unless SPARE_STAGE names another
SPARE_STAGE ?= 6_final
SPARE_REPORT ?= $(REPORTS)/$(SPARE_STAGE).spares.rpt
.PHONY: spare-report
spare-report:
	SPARE_REPORT=$(SPARE_REPORT) STAGE=$(SPARE_STAGE) \
	  $(PNR_RUN) -log $(LOGS)/$(SPARE_STAGE)_spares.log flow/scripts/spare_report.tcl > /dev/null
	@head -8 $(SPARE_REPORT)

# the routed layout's picture for the documents, small enough to commit
DOC_PICTURE_RESOLUTION ?= 2.5
.PHONY: doc-picture
doc-picture:
	@mkdir -p doc/images
	STAGE=6_final PICTURE_RESOLUTION=$(DOC_PICTURE_RESOLUTION) PICTURE_FILE=doc/images/$(LEVEL).png \
	  $(VIEW_RUN) -log $(LOGS)/6_doc_picture.log flow/scripts/picture.tcl > /dev/null

# picture of the routed layout
$(BUILD)/6_picture.key: $(BUILD)/6_final.key FORCE
	$(call write_key,$(PICTURE_INPUTS),,$(BUILD)/6_final.key)

$(REPORTS)/6_final.png: $(BUILD)/6_picture.key | $(BUILD)/6_final.odb
	STAGE=6_final $(VIEW_RUN) -log $(LOGS)/6_picture.log flow/scripts/picture.tcl > /dev/null

# full sign-off run on the final layout; RECORD=1 renews the level's row in
# runs/signoff.csv, after a change that moves its main figures
signoff: finish
	$(SIGNOFF_RUN) --out build/signoff/$(LEVEL) -j 8 $(if $(filter 1,$(RECORD)),--record)

# scan shift simulation of the netlist
include tests/scan/scan.mk

endif

# the project's own sign-off scripts (make signoff-scripts, signoff-scripts-test)
include flow/checks/checks.mk

# hand-off views of every finished level (make handoff)
include flow/handoff.mk

# pictures for the documents (make bonding-diagram)
include doc/doc.mk

# the engineering change on the signed-off chip (make eco-src, eco-synth, eco, eco-equivalence)
include eco/eco.mk


# equivalence with release 1.0's RTL (make equivalence-release, equivalence-release-cases)
include tools/equivalence_release.mk
