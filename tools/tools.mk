# Tool commands of the flow. Only this folder names the tools.

THREADS ?= 4

# synthesis: tools/synth.tcl reads its settings, THREADS too, from the environment
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_VERSION = $(SYNTH) --version

# place and route: runs a stage script of flow/scripts
PNR = laypnr
PNR_RUN = $(PNR) -exit -no_splash -no_init -threads $(THREADS)
PNR_VERSION = $(PNR) --version
# the detailed router runs with more threads than the other steps
ROUTE_THREADS ?= 8
PNR_ROUTE_RUN = $(PNR) -exit -no_splash -no_init -threads $(ROUTE_THREADS)

# pictures and DEF reading in the open tool, without a display
VIEW = openroad
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEW) -exit -no_splash -no_init -threads $(THREADS)

# layout scripts of the kit (seal ring, fill) in the open layout tool
LAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

# simulation and equivalence
SIM = poppy
SIM_RUN = $(SIM) sim
EQUIV = eqcheck
EQUIV_RUN = $(EQUIV) --config

# sign-off, early run on a placed DEF and the full run on the final layout
SIGNOFF = signoff
SIGNOFF_EARLY = $(SIGNOFF) run signoff/$(LEVEL).toml --early
SIGNOFF_RUN = $(SIGNOFF) run signoff/$(LEVEL).toml
