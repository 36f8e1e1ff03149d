# Metal-only change of the chip (eco/sat_done.patch) on spare cells: make
# metal-eco-src, metal-eco-synth, metal-eco, metal-eco-equivalence, then
# signoff-metal-eco, mask-compare and the own checks on its layout. The steps
# that it shares with the front-end format change run through eco.mk with
# this change's name, patch and folders.

METAL_ECO_NAME := oderzo_metal_eco
METAL_ECO_LEVEL := oderzo
METAL_ECO_PATCH := eco/sat_done.patch
METAL_ECO_SYNTH := build/metal_eco
METAL_ECO_START := build/$(METAL_ECO_LEVEL)
METAL_ECO_RESULT := build/$(METAL_ECO_NAME)
METAL_ECO_MAKE = $(MAKE) --no-print-directory ECO_NAME=$(METAL_ECO_NAME) ECO_PATCH=$(METAL_ECO_PATCH) \
	ECO_SOURCE=$(METAL_ECO_SYNTH)/src ECO_SYNTH=$(METAL_ECO_SYNTH)

METAL_ECO_SHARED := src synth design
METAL_ECO_CHECKS := scan-sim signal-layers utilization flat-timing ir-drop grid-current reset-x
.PHONY: metal-eco metal-eco-equivalence signoff-metal-eco metal-eco-buffer-test metal-eco-paths
.PHONY: $(foreach step,$(METAL_ECO_SHARED) $(METAL_ECO_CHECKS),metal-eco-$(step))

ifndef LEVEL

# copy with the patch, its synthesis and its design description, as for the
# front-end format change
$(foreach step,$(METAL_ECO_SHARED),metal-eco-$(step)):
	$(METAL_ECO_MAKE) eco-$(patsubst metal-eco-%,%,$@)

# the chip's own checks on the changed layout
$(foreach step,$(METAL_ECO_CHECKS),metal-eco-$(step)):
	$(METAL_ECO_MAKE) $(patsubst metal-eco-%,%,$@)-eco

metal-eco metal-eco-equivalence signoff-metal-eco metal-eco-buffer-test metal-eco-paths:
	$(MAKE) --no-print-directory LEVEL=$(METAL_ECO_LEVEL) $@

else ifeq ($(LEVEL),$(METAL_ECO_LEVEL))

# Clock arrivals of the signed-off chip, one corner a session, for the choice
# of clock leaves
$(METAL_ECO_RESULT)/arrivals.%.txt: $(METAL_ECO_START)/6_final.key flow/scripts/metal_eco_arrivals.tcl | $(METAL_ECO_START)/6_final.odb
	@mkdir -p $(METAL_ECO_RESULT)/logs
	METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_CORNER=$* METAL_ECO_ARRIVALS=$@ \
	  $(PNR_RUN) -log $(METAL_ECO_RESULT)/logs/arrivals.$*.log flow/scripts/metal_eco_arrivals.tcl > /dev/null

# The plan (spare cells and nets for each pin) and its wiring, written as
# the route stage of the change's build folder, where the chip's finish and
# GDS rules then run unchanged.
METAL_ECO_INPUTS = flow/scripts/metal_eco_map.py flow/scripts/eco_cones.py flow/scripts/metal_eco.tcl \
	$(METAL_ECO_SYNTH)/1_synth.v $(METAL_ECO_START)/6_final.v $(ROUTE_INPUTS) $(LIB_FAST) $(MACRO_LIBS_FAST) \
	$(METAL_ECO_RESULT)/arrivals.slow.txt $(METAL_ECO_RESULT)/arrivals.fast.txt
METAL_ECO_SETTINGS = $(ROUTE_SETTINGS) | $(CTS_CLUSTER_SIZE) | $(SPARE_DISTANCE) | $(SCAN_IN_PORT) | $(SCAN_OUT_PORT)
export SPARE_DISTANCE

# the patched copy and its synthesis, made again each time, as for the
# front-end format change
.PHONY: metal-eco-patched-synthesis
metal-eco-patched-synthesis:
	$(METAL_ECO_MAKE) eco-synth

$(METAL_ECO_RESULT)/5_route.key: FORCE $(METAL_ECO_RESULT)/arrivals.slow.txt $(METAL_ECO_RESULT)/arrivals.fast.txt \
  | metal-eco-patched-synthesis
	$(call write_key,$(METAL_ECO_INPUTS),$(METAL_ECO_SETTINGS),$(METAL_ECO_START)/6_final.key)

$(METAL_ECO_RESULT)/5_route.odb: $(METAL_ECO_RESULT)/5_route.key
	@mkdir -p $(METAL_ECO_RESULT)/reports $(METAL_ECO_RESULT)/logs
	$(PYTHON_EXE) flow/scripts/metal_eco_map.py $(METAL_ECO_START)/6_final.v $(METAL_ECO_START)/6_final.def \
	  $(METAL_ECO_SYNTH)/1_synth.v $(METAL_ECO_RESULT)/arrivals.slow.txt $(METAL_ECO_RESULT)/arrivals.fast.txt \
	  $(METAL_ECO_RESULT)/5_metal_eco.plan $(METAL_ECO_RESULT)/reports/5_metal_eco.map.rpt \
	  2>&1 | tee $(METAL_ECO_RESULT)/logs/5_metal_eco_map.log
	BUILD=$(METAL_ECO_RESULT) METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_PLAN=$(METAL_ECO_RESULT)/5_metal_eco.plan \
	  $(PNR_ROUTE_RUN) -log $(METAL_ECO_RESULT)/logs/5_metal_eco.log flow/scripts/metal_eco.tcl > /dev/null

METAL_ECO_FINISH = $(MAKE) --no-print-directory LEVEL=$(METAL_ECO_LEVEL) BUILD=$(METAL_ECO_RESULT) \
	-o $(METAL_ECO_RESULT)/5_route.key -o $(METAL_ECO_RESULT)/5_route.odb

# final database, parasitics, timing and GDS by the chip's rules; then the
# final netlist once more against the patched synthesis, which must leave
# nothing to connect
metal-eco: $(METAL_ECO_RESULT)/5_route.odb
	$(METAL_ECO_FINISH) $(METAL_ECO_RESULT)/6_final.odb $(METAL_ECO_RESULT)/6_final.gds
	$(PYTHON_EXE) flow/scripts/metal_eco_map.py $(METAL_ECO_RESULT)/6_final.v $(METAL_ECO_RESULT)/6_final.def \
	  $(METAL_ECO_SYNTH)/1_synth.v $(METAL_ECO_RESULT)/arrivals.slow.txt $(METAL_ECO_RESULT)/arrivals.fast.txt \
	  $(METAL_ECO_RESULT)/6_final.plan $(METAL_ECO_RESULT)/reports/6_final.map.rpt $(METAL_ECO_RESULT)/5_metal_eco.plan.pairs \
	  > $(METAL_ECO_RESULT)/logs/6_final_map.log
	@test ! -s $(METAL_ECO_RESULT)/6_final.plan || { \
	  echo "metal-eco: the final netlist still differs from the patched synthesis ($(METAL_ECO_RESULT)/reports/6_final.map.rpt)"; exit 1; }
	cat $(METAL_ECO_RESULT)/reports/5_metal_eco.metrics $(METAL_ECO_RESULT)/reports/6_final.metrics

# the two equivalence proofs of the front-end format change, in this change's copy
metal-eco-equivalence: $(METAL_ECO_RESULT)/5_route.odb
	$(METAL_ECO_FINISH) $(METAL_ECO_RESULT)/6_final.odb
	$(METAL_ECO_MAKE) -C $(METAL_ECO_SYNTH)/src LEVEL=$(METAL_ECO_LEVEL) BUILD=.. \
	  PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) SYNTH_RUN='$(ECO_SYNTH_RUN)' EQUIVALENCE_HINTS=../1_synth_stages \
	  equivalence-synth
	$(PYTHON_EXE) flow/scripts/eco_logic_netlist.py $(METAL_ECO_RESULT)/6_final.v $(METAL_ECO_SYNTH)/6_final.logic.v
	$(MAKE) -C $(METAL_ECO_SYNTH)/src --no-print-directory LEVEL=$(METAL_ECO_LEVEL) BUILD=.. \
	  PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) EQUIVALENCE_HINTS=../1_synth_stages \
	  $(ECO_NETLIST_EQUIVALENCE) eco-netlist-equivalence \
	  RTL_FILES=$(abspath $(METAL_ECO_SYNTH)/1_synth.v) NETLIST=$(abspath $(METAL_ECO_SYNTH)/6_final.logic.v) \
	  FOLDER=$(abspath $(METAL_ECO_SYNTH)/equivalence/6_final)

# slack through every touched net on the change's final database and
# parasitics, both modes at the slow and fast corners
METAL_ECO_PATHS := $(METAL_ECO_RESULT)/reports/6_final.paths.rpt
metal-eco-paths:
	@test -r $(METAL_ECO_RESULT)/6_final.slow.spef || { echo "metal-eco-paths: run make metal-eco first"; exit 1; }
	BUILD=$(METAL_ECO_RESULT) METAL_ECO_PATHS=$(METAL_ECO_PATHS) \
	  $(PNR_RUN) -log $(METAL_ECO_RESULT)/logs/6_final_paths.log flow/scripts/metal_eco_paths.tcl > /dev/null
	tail -n 1 $(METAL_ECO_PATHS)

# The planner's buffer for a tapped net at the fan-out limit, which this
# change does not need: the plan is made again with a limit of 7, applied to
# the signed-off chip without routing, and must leave every touched net within
# 7 loads and equal the patched synthesis, by the planner's own comparison and
# by proof. The same plan with a buffer's B pin tied low must differ.
METAL_ECO_BUFFER := build/metal_eco_buffer
METAL_ECO_BUFFER_LIMIT := 7
METAL_ECO_BUFFER_PROOF = $(MAKE) -C $(METAL_ECO_SYNTH)/src --no-print-directory LEVEL=$(METAL_ECO_LEVEL) BUILD=.. \
	  PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) EQUIVALENCE_HINTS=../1_synth_stages \
	  $(ECO_NETLIST_EQUIVALENCE) eco-netlist-equivalence RTL_FILES=$(abspath $(METAL_ECO_SYNTH)/1_synth.v)
METAL_ECO_BUFFER_MAP = $(PYTHON_EXE) flow/scripts/metal_eco_map.py


metal-eco-buffer-test: $(METAL_ECO_RESULT)/arrivals.slow.txt $(METAL_ECO_RESULT)/arrivals.fast.txt
	@test -r $(METAL_ECO_SYNTH)/1_synth_stages/ladder.txt || { echo "metal-eco-buffer-test: run make metal-eco-equivalence first"; exit 1; }
	rm -rf $(METAL_ECO_BUFFER)
	mkdir -p $(METAL_ECO_BUFFER)/logs
	CTS_CLUSTER_SIZE=$(METAL_ECO_BUFFER_LIMIT) $(METAL_ECO_BUFFER_MAP) $(METAL_ECO_START)/6_final.v $(METAL_ECO_START)/6_final.def \
	  $(METAL_ECO_SYNTH)/1_synth.v $(METAL_ECO_RESULT)/arrivals.slow.txt $(METAL_ECO_RESULT)/arrivals.fast.txt \
	  $(METAL_ECO_BUFFER)/good.plan $(METAL_ECO_BUFFER)/good.map.rpt > $(METAL_ECO_BUFFER)/logs/good_map.log
	grep "buffers it" $(METAL_ECO_BUFFER)/good.map.rpt || { echo "metal-eco-buffer-test: no tap needed a buffer"; exit 1; }
	first=$$(sed -n 's/.*at the limit: \(spare_c[0-9]*_and\) buffers it.*/\1/p' $(METAL_ECO_BUFFER)/good.map.rpt | head -n 1); \
	  grep -q "^tie $$first B 1$$" $(METAL_ECO_BUFFER)/good.plan || { echo "metal-eco-buffer-test: no tie of $$first B in the plan"; exit 1; }; \
	  sed "s/^tie $$first B 1$$/tie $$first B 0/" $(METAL_ECO_BUFFER)/good.plan > $(METAL_ECO_BUFFER)/bad.plan
	for case in good bad; do \
	  METAL_ECO_START=$(METAL_ECO_START) PLAN=$(METAL_ECO_BUFFER)/$$case.plan OUT_BASE=$(METAL_ECO_BUFFER)/$$case \
	    FANOUT_LIMIT=$(METAL_ECO_BUFFER_LIMIT) LOADS_REPORT=$(METAL_ECO_BUFFER)/$$case.loads.rpt \
	    $(PNR_RUN) -log $(METAL_ECO_BUFFER)/logs/$$case.apply.log tests/metal_eco/apply_plan.tcl > /dev/null || exit 1; \
	  $(PYTHON_EXE) flow/scripts/eco_logic_netlist.py $(METAL_ECO_BUFFER)/$$case.v $(METAL_ECO_BUFFER)/$$case.logic.v || exit 1; \
	done
	$(METAL_ECO_BUFFER_MAP) $(METAL_ECO_BUFFER)/good.v $(METAL_ECO_BUFFER)/good.def $(METAL_ECO_SYNTH)/1_synth.v \
	  $(METAL_ECO_RESULT)/arrivals.slow.txt $(METAL_ECO_RESULT)/arrivals.fast.txt \
	  $(METAL_ECO_BUFFER)/good.check.plan $(METAL_ECO_BUFFER)/good.check.rpt $(METAL_ECO_BUFFER)/good.plan.pairs \
	  > $(METAL_ECO_BUFFER)/logs/good_check.log
	@test ! -s $(METAL_ECO_BUFFER)/good.check.plan || { echo "metal-eco-buffer-test: the buffered netlist differs from the patched synthesis"; exit 1; }
	$(METAL_ECO_BUFFER_PROOF) NETLIST=$(abspath $(METAL_ECO_BUFFER)/good.logic.v) FOLDER=$(abspath $(METAL_ECO_BUFFER)/equivalence/good)
	EQUIVALENCE_EXPECT=difference $(METAL_ECO_BUFFER_PROOF) \
	  NETLIST=$(abspath $(METAL_ECO_BUFFER)/bad.logic.v) FOLDER=$(abspath $(METAL_ECO_BUFFER)/equivalence/bad)
	@echo "metal-eco-buffer-test: $$(grep -c 'buffers it' $(METAL_ECO_BUFFER)/good.map.rpt) buffered taps, equal to the patched synthesis; tied low, a difference"

# whole sign-off of the changed layout; RECORD=1 renews its own row in
# runs/signoff.csv
signoff-metal-eco:
	$(METAL_ECO_MAKE) eco-design
	$(SIGNOFF) run signoff/$(METAL_ECO_NAME).toml --out build/signoff/$(METAL_ECO_NAME) -j 8 $(if $(filter 1,$(RECORD)),--record)

endif
