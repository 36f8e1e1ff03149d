# Synthesis of an engineering change's RTL, with stages for the equivalence hints

ECO_SYNTH_RUN = $(SYNTH) $(abspath tools/eco_synth.tcl)
