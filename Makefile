# Implementation flow: make <stage>-<level>, or make <stage> LEVEL=<level>.
# See flow/README.rst for the stages, the keys and the settings of a level.

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include flow/platform.mk

LEVELS := $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))
STAGES := synth floorplan place reports picture check check-def ci early clean

.PHONY: all help
all: help

help:
	@echo "targets: <stage>-<level>, stages: $(STAGES), levels: $(LEVELS)"

ifndef LEVEL

# dispatch <stage>-<level> to a run with LEVEL set
define level_target
.PHONY: $(1)-$(2)
$(1)-$(2):
	$$(MAKE) --no-print-directory LEVEL=$(2) $(1)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call level_target,$(stage),$(level)))))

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
AREA_GROWTH ?= 0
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
export SDC_FUNC SDC_SHIFT SDC_HELPER_DIR
export FLOORPLAN_TCL GRID_TCL CORE_UTILIZATION AREA_GROWTH MACRO_HALO CHANNEL_MIN_HEIGHT
export SCAN_CHAINS SCAN_CLOCK_PORT SCAN_ENABLE_PORT MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY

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

SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FUNC) $(KIT_INPUTS)
SYNTH_SETTINGS = $(TOP) | $(RTL_PARAMS) | $(SYNTH_BLACKBOXES) | $(DONT_USE) | $(SYNTH_EFFORT) | $(shell $(SYNTH_VERSION) 2>&1 | tail -1)

FLOORPLAN_INPUTS = flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl $(PNR_COMMON) \
	$(FLOORPLAN_TCL) $(GRID_TCL) $(SDC_FUNC) $(KIT_INPUTS)
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) | $(AREA_GROWTH) | $(MACRO_HALO) | $(CHANNEL_MIN_HEIGHT) | \
	$(SCAN_CHAINS) | $(MIN_ROUTING_LAYER) | $(MAX_ROUTING_LAYER) | $(shell $(PNR_VERSION) 2>&1 | tail -1)

PLACE_INPUTS = flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $(PNR_COMMON) $(SDC_FUNC) $(KIT_INPUTS)
PLACE_SETTINGS = $(PLACE_DENSITY) | $(SCAN_CHAINS) | $(SCAN_CLOCK_PORT)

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

clean:
	rm -rf $(BUILD)

# later stages (cts, route, finish) follow the same pattern: 4_cts, 5_route, 6_finish

endif
