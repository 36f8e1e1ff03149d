# Equivalence of the working tree's RTL with release 1.0's, unit by unit
# (make equivalence-release, equivalence-release-<level>, equivalence-release-cases)

# Release 1.0's RTL is taken from git at this commit into the build folder at
# each run. A clone without the commit (a shallow one) fails the run.
EQUIVALENCE_RELEASE_COMMIT ?= ee4a554
EQUIVALENCE_RELEASE_EXCLUDE ?= tests/equivalence/release_1_1.exclude
EQUIVALENCE_RELEASE_OUT ?= build/equivalence_release
EQUIVALENCE_RELEASE_OLDER = $(EQUIVALENCE_RELEASE_OUT)/release_1_0
EQUIVALENCE_RELEASE_BUDGET_S ?= 900
EQUIVALENCE_RELEASE_SCAN_ENABLE ?= scan_en

# The chip's core is taken unit by unit, each its own top with its memories as
# boxes. fft_engine is one unit, whose netlist is the level's own synthesis.
# reg_file and sequencer gained SAT_DONE and the mended request interlock after
# release 1.1, so their function differs from release 1.0's on purpose, and
# the chip's top, whose reg_file box gained a port, is refused. The three are
# left out; tests/equivalence/README.rst says so.
EQUIVALENCE_RELEASE_CHIP_UNITS ?= capture code_unit peak_search product_unit \
	resampler result_file spi_slave
EQUIVALENCE_RELEASE_UNITS = fft_engine $(EQUIVALENCE_RELEASE_CHIP_UNITS)

# spi_slave's frame registers are cleared by chip select and clocked through a
# test clock mux, so its registers are paired with their own polarity
EQUIVALENCE_RELEASE_KEEP_POLARITY ?= spi_slave

# The units' reset, released by a synchronizer on their clock. spi_slave takes
# the chip's reset pin unsynchronized, so there a release may meet a clock edge.
EQUIVALENCE_RELEASE_RESET ?= rst_n
EQUIVALENCE_RELEASE_RAW_RESET ?= spi_slave

# the gated copies of release 1.0's result_file, as patches on its RTL
EQUIVALENCE_RELEASE_CASES ?= tests/cases/equivalence_release

export EQUIVALENCE_RELEASE_EXCLUDE EQUIVALENCE_RELEASE_BUDGET_S EQUIVALENCE_RELEASE_SCAN_ENABLE
export EQUIVALENCE_RELEASE_UNITS EQUIVALENCE_RELEASE_KEEP_POLARITY EQUIVALENCE_RELEASE_RESET EQUIVALENCE_RELEASE_RAW_RESET

.PHONY: equivalence-release equivalence-release-src equivalence-release-cases

equivalence-release-src:
	@git cat-file -e '$(EQUIVALENCE_RELEASE_COMMIT)^{commit}' 2>/dev/null || { \
	  echo "equivalence-release: commit $(EQUIVALENCE_RELEASE_COMMIT) is not in this clone; fetch the whole history"; \
	  exit 1; }
	rm -rf $(EQUIVALENCE_RELEASE_OLDER)
	mkdir -p $(EQUIVALENCE_RELEASE_OLDER)
	git archive $(EQUIVALENCE_RELEASE_COMMIT) rtl | tar -x -C $(EQUIVALENCE_RELEASE_OLDER)

ifndef LEVEL

# every level, then one table of what was proved and left out
equivalence-release: equivalence-release-src
	@status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level equivalence-release-level || status=1; \
	done; \
	$${PYTHON_EXE:-python3} tools/equivalence_release.py table $(EQUIVALENCE_RELEASE_OUT) $(EQUIVALENCE_RELEASE_UNITS) \
	  | tee $(EQUIVALENCE_RELEASE_OUT)/summary.txt; \
	exit $$status

# Release 1.0's result_file with its result banks behind clock gates: with
# each bank's load condition as enable it must pass, and with a term of it
# dropped it must fail, unless the exclusion list of the case leaves the banks out.
# The same two hold with a low rst_n added to each enable, as release 1.1 has it.
EQUIVALENCE_RELEASE_CASE_TREE = $(EQUIVALENCE_RELEASE_OUT)/cases
EQUIVALENCE_RELEASE_CASE_RUN = $(MAKE) --no-print-directory LEVEL=oderzo EQUIVALENCE_RELEASE_CHIP_UNITS=result_file \
	EQUIVALENCE_RELEASE_GLUE_TOP=
equivalence-release-cases: equivalence-release-src
	@for case in gated gate_term_dropped reset_term reset_term_gate_term_dropped; do \
	  rm -rf $(EQUIVALENCE_RELEASE_CASE_TREE)/$$case; \
	  mkdir -p $(EQUIVALENCE_RELEASE_CASE_TREE)/$$case; \
	  cp -r $(EQUIVALENCE_RELEASE_OLDER)/rtl $(EQUIVALENCE_RELEASE_CASE_TREE)/$$case/; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -s -d $(EQUIVALENCE_RELEASE_CASE_TREE)/$$case \
	    < $(EQUIVALENCE_RELEASE_CASES)/result_file_$$case.patch; \
	done
	$(EQUIVALENCE_RELEASE_CASE_RUN) EQUIVALENCE_RELEASE_EXCLUDE=/dev/null \
	  EQUIVALENCE_RELEASE_NEWER=$(EQUIVALENCE_RELEASE_CASE_TREE)/gated \
	  EQUIVALENCE_RELEASE_LEVEL_OUT=$(EQUIVALENCE_RELEASE_CASE_TREE)/gated_run equivalence-release-level
	$(EQUIVALENCE_RELEASE_CASE_RUN) EQUIVALENCE_RELEASE_EXCLUDE=/dev/null EQUIVALENCE_RELEASE_EXPECT=difference \
	  EQUIVALENCE_RELEASE_NEWER=$(EQUIVALENCE_RELEASE_CASE_TREE)/gate_term_dropped \
	  EQUIVALENCE_RELEASE_LEVEL_OUT=$(EQUIVALENCE_RELEASE_CASE_TREE)/gate_term_dropped_run equivalence-release-level
	$(EQUIVALENCE_RELEASE_CASE_RUN) EQUIVALENCE_RELEASE_EXCLUDE=$(EQUIVALENCE_RELEASE_CASES)/result_file.exclude \
	  EQUIVALENCE_RELEASE_NEWER=$(EQUIVALENCE_RELEASE_CASE_TREE)/gate_term_dropped \
	  EQUIVALENCE_RELEASE_LEVEL_OUT=$(EQUIVALENCE_RELEASE_CASE_TREE)/gate_term_dropped_left_out_run equivalence-release-level
	$(EQUIVALENCE_RELEASE_CASE_RUN) EQUIVALENCE_RELEASE_EXCLUDE=/dev/null \
	  EQUIVALENCE_RELEASE_NEWER=$(EQUIVALENCE_RELEASE_CASE_TREE)/reset_term \
	  EQUIVALENCE_RELEASE_LEVEL_OUT=$(EQUIVALENCE_RELEASE_CASE_TREE)/reset_term_run equivalence-release-level
	$(EQUIVALENCE_RELEASE_CASE_RUN) EQUIVALENCE_RELEASE_EXCLUDE=/dev/null EQUIVALENCE_RELEASE_EXPECT=difference \
	  EQUIVALENCE_RELEASE_NEWER=$(EQUIVALENCE_RELEASE_CASE_TREE)/reset_term_gate_term_dropped \
	  EQUIVALENCE_RELEASE_LEVEL_OUT=$(EQUIVALENCE_RELEASE_CASE_TREE)/reset_term_gate_term_dropped_run equivalence-release-level

else

EQUIVALENCE_RELEASE_NEWER ?= .
EQUIVALENCE_RELEASE_LEVEL_OUT ?= $(EQUIVALENCE_RELEASE_OUT)/$(LEVEL)
export EQUIVALENCE_RELEASE_EXPECT

# fft_engine is proved through its own synthesized netlist; the chip's units
# are synthesized one by one, and fft_engine is no part of them
ifeq ($(LEVEL),fft_engine)
EQUIVALENCE_RELEASE_LEVEL_UNITS = $(TOP)
EQUIVALENCE_RELEASE_GLUE_TOP =
EQUIVALENCE_RELEASE_NETLIST = $(BUILD)/1_synth.v
EQUIVALENCE_RELEASE_MACROS = $(MACROS)
else
EQUIVALENCE_RELEASE_LEVEL_UNITS = $(EQUIVALENCE_RELEASE_CHIP_UNITS)
EQUIVALENCE_RELEASE_GLUE_TOP ?=
EQUIVALENCE_RELEASE_NETLIST =
EQUIVALENCE_RELEASE_MACROS = $(filter-out $(SYNTH_BLACKBOXES),$(MACROS))
endif
EQUIVALENCE_RELEASE_MACRO_LIBS = $(foreach macro,$(EQUIVALENCE_RELEASE_MACROS),$(call macro_lib_slow,$(macro)))
EQUIVALENCE_RELEASE_MACRO_LEFS = $(foreach macro,$(EQUIVALENCE_RELEASE_MACROS),$(call macro_lef,$(macro)))
EQUIVALENCE_RELEASE_BLACKBOXES = $(SYNTH_BLACKBOXES)
export EQUIVALENCE_RELEASE_MACRO_LIBS EQUIVALENCE_RELEASE_MACRO_LEFS EQUIVALENCE_RELEASE_BLACKBOXES SYNTH_RUN

.PHONY: equivalence-release-level
equivalence-release: equivalence-release-src
	$(MAKE) --no-print-directory equivalence-release-level

# each unit of the level, then the level's top around them; the level fails
# if any of them fails
equivalence-release-level: $(EQUIVALENCE_RELEASE_NETLIST)
	@mkdir -p $(EQUIVALENCE_RELEASE_LEVEL_OUT)
	@status=0; \
	for unit in $(EQUIVALENCE_RELEASE_LEVEL_UNITS); do \
	  tools/equivalence_release.sh $$unit $(EQUIVALENCE_RELEASE_LEVEL_OUT)/$$unit $(EQUIVALENCE_RELEASE_OLDER) \
	    $(EQUIVALENCE_RELEASE_NEWER) $(EQUIVALENCE_RELEASE_NETLIST) || status=1; \
	done; \
	for top in $(EQUIVALENCE_RELEASE_GLUE_TOP); do \
	  EQUIVALENCE_RELEASE_GLUE=1 EQUIVALENCE_RELEASE_BLACKBOXES="$(SYNTH_BLACKBOXES) $(EQUIVALENCE_RELEASE_LEVEL_UNITS)" \
	    tools/equivalence_release.sh $$top $(EQUIVALENCE_RELEASE_LEVEL_OUT)/$$top $(EQUIVALENCE_RELEASE_OLDER) \
	    $(EQUIVALENCE_RELEASE_NEWER) || status=1; \
	done; \
	exit $$status

endif
