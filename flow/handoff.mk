# Hand-off of finished layouts into build/handoff/<name>/, with a MANIFEST

ifndef HANDOFF_MK
HANDOFF_MK := $(lastword $(MAKEFILE_LIST))
HANDOFF_MAKE = $(MAKE) --no-print-directory -f Makefile -f $(HANDOFF_MK)

ifndef LEVEL

HANDOFF_LEVELS ?= oderzo oderzo_eco fft_engine
HANDOFF_OUT := build/handoff
HANDOFF_CORNERS := slow typ fast

# The ECO chip is finished outside this flow into build/oderzo_eco, with the
# chip's settings and constraints.
HANDOFF_FLOW_oderzo_eco := oderzo
HANDOFF_HINT_oderzo_eco := finish the ECO chip into build/oderzo_eco first

# a name's flow level, and a setting from its config.mk
handoff_flow = $(or $(HANDOFF_FLOW_$(1)),$(1))
handoff_hint = $(or $(HANDOFF_HINT_$(1)),run make finish-$(1) first)
handoff_setting = $(or $(shell sed -n 's/^$(2) *= *//p' flow/$(call handoff_flow,$(1))/config.mk),$(3))

$(foreach name,$(HANDOFF_LEVELS),\
  $(if $(wildcard flow/$(call handoff_flow,$(name))/config.mk),,\
    $(error handoff: $(name) has no flow level, set HANDOFF_FLOW_$(name))))

# Views come from the finish stage where the level writes them (LEVEL_VIEWS),
# else they are made here from the final database, as the flow makes them.
$(foreach name,$(HANDOFF_LEVELS),$(eval \
  HANDOFF_TOP_$(name) := $(call handoff_setting,$(name),TOP)))
$(foreach name,$(HANDOFF_LEVELS),$(eval \
  HANDOFF_OWN_VIEWS_$(name) := $(filter 0,$(call handoff_setting,$(name),LEVEL_VIEWS,1))))
$(foreach name,$(HANDOFF_LEVELS),$(eval \
  HANDOFF_VIEWS_$(name) := $(if $(HANDOFF_OWN_VIEWS_$(name)),$(HANDOFF_OUT)/views/$(name),build/$(name)/views)))

# Copies, not links, so that a later finish run cannot change a hand-off
# under its MANIFEST.
define handoff_copy
@mkdir -p $(@D)
cp -f $< $@
endef

define handoff_manifest
@for file in $(1); do \
  [ -s $$file ] || { echo "handoff: $$file is missing or empty" >&2; exit 1; }; \
done
@{ echo "# file bytes sha256"; \
   for file in $(1); do \
     echo "$$(basename $$file) $$(stat -c %s $$file) $$(sha256sum < $$file | cut -c1-64)"; \
   done; } > $@.tmp
@mv -f $@.tmp $@
@echo "handoff: $(@D) complete, $(words $(1)) files"
endef

# every missing input of a name, then the hint
define handoff_check
missing=0; \
for file in $(HANDOFF_SOURCES_$(1)); do \
  [ -e $$file ] || { echo "handoff: $(1): $$file is missing" >&2; missing=1; }; \
done; \
[ $$missing = 0 ] || { echo "handoff: $(1): $(call handoff_hint,$(1))" >&2; false; }
endef

# $(1) name, $(2) top, $(3) views folder, $(4) flow level
define handoff_level
HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_OUT)/$(1)/$(2).,gds lef v func.sdc shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(corner).lib $(corner).spef) $(if $(HANDOFF_MASKS_$(1)),masks.txt))
HANDOFF_SOURCES_$(1) := $(addprefix build/$(1)/6_final.,odb gds v $(addsuffix .spef,$(HANDOFF_CORNERS))) \
  $(if $(HANDOFF_OWN_VIEWS_$(1)),,$(addprefix $(3)/$(2).,lef $(addsuffix .lib,$(HANDOFF_CORNERS)))) \
  $(HANDOFF_MASKS_$(1))

$(HANDOFF_OUT)/$(1)/$(2).masks.txt: $(HANDOFF_MASKS_$(1))
	@mkdir -p $$(@D)
	@tail -1 $$< | grep -qE '^[0-9]+ passed, 0 failed$$$$' || { echo "handoff: $$< did not pass" >&2; exit 1; }
	@{ echo "# masks of a metal-only change against its base, from $$<"; \
	   echo "# layers that may change, with their shape counts; a count that moved marks a changed mask"; \
	   sed -n 's/^N\/A  *//p' $$<; \
	   echo "# every other layer: the same in both files"; \
	   tail -1 $$<; } > $$@

$$(HANDOFF_SOURCES_$(1)):
	@echo "handoff: $$@ is missing: $(call handoff_hint,$(1))" >&2; exit 1

$(HANDOFF_OUT)/$(1)/$(2).gds: build/$(1)/6_final.gds
	$$(handoff_copy)

$(HANDOFF_OUT)/$(1)/$(2).v: build/$(1)/6_final.v
	$$(handoff_copy)

$(HANDOFF_OUT)/$(1)/$(2).lef: $(3)/$(2).lef
	$$(handoff_copy)

$(HANDOFF_OUT)/$(1)/$(2).func.sdc: $(call handoff_setting,$(1),SDC_FUNC)
	$$(handoff_copy)

$(HANDOFF_OUT)/$(1)/$(2).shift.sdc: $(call handoff_setting,$(1),SDC_SHIFT)
	$$(handoff_copy)

$(HANDOFF_OUT)/$(1)/MANIFEST: $$(HANDOFF_FILES_$(1)) build/$(1)/6_final.odb
	$$(call handoff_manifest,$$(HANDOFF_FILES_$(1)))
endef

# $(5) corner
define handoff_corner
$(HANDOFF_OUT)/$(1)/$(2).$(5).spef: build/$(1)/6_final.$(5).spef
	$$(handoff_copy)

$(HANDOFF_OUT)/$(1)/$(2).$(5).lib: $(3)/$(2).$(5).lib
	$$(handoff_copy)
endef

# one session for each corner, as at the finish stage; the slow one also
# writes the LEF
define handoff_views
$(3)/$(2).$(5).lib $(if $(filter slow,$(5)),$(3)/$(2).lef) &: build/$(1)/6_final.odb build/$(1)/6_final.$(5).spef \
  flow/scripts/views.tcl flow/scripts/load.tcl $(call handoff_setting,$(1),SDC_FUNC)
	@mkdir -p $(3)/logs
	+$$(HANDOFF_MAKE) LEVEL=$(4) BUILD=build/$(1) VIEWS_DIR=$(3) VIEW_CORNER=$(5) handoff-views
endef

$(foreach name,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(name),$(HANDOFF_TOP_$(name)),$(HANDOFF_VIEWS_$(name)),$(call handoff_flow,$(name)))))
$(foreach name,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_corner,$(name),$(HANDOFF_TOP_$(name)),$(HANDOFF_VIEWS_$(name)),$(call handoff_flow,$(name)),$(corner)))))
$(foreach name,$(HANDOFF_LEVELS),$(if $(HANDOFF_OWN_VIEWS_$(name)),\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_views,$(name),$(HANDOFF_TOP_$(name)),$(HANDOFF_VIEWS_$(name)),$(call handoff_flow,$(name)),$(corner))))))

# Every name is checked before anything is copied, so that one missing level
# stops the whole hand-off with the full list of what it lacks.
.PHONY: handoff
handoff:
	@status=0; \
	$(foreach name,$(HANDOFF_LEVELS),{ $(call handoff_check,$(name)); } || status=1;) \
	exit $$status
	@+$(HANDOFF_MAKE) $(foreach name,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(name)/MANIFEST)

else

# a level's view at one corner, from the database in BUILD into VIEWS_DIR
.PHONY: handoff-views
handoff-views:
	$(if $(and $(VIEWS_DIR),$(VIEW_CORNER)),,$(error handoff-views needs VIEWS_DIR and VIEW_CORNER))
	VIEW_CORNER=$(VIEW_CORNER) VIEWS_DIR=$(VIEWS_DIR) \
	  $(PNR_RUN) -log $(VIEWS_DIR)/logs/views.$(VIEW_CORNER).log flow/scripts/views.tcl > /dev/null

endif
endif
