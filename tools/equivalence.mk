# Equivalence of a netlist with the RTL: tools/equivalence.sh NETLIST FOLDER SCAN.
# It writes the reference with gatesyn and runs eqcheck on job files made from
# tools/equivalence.yaml.in, each pinned to THREADS threads and this wall budget.

EQUIVALENCE_BUDGET_S ?= 900

# Levels whose registers pair one to one. At the chip the clocks pass through
# pads and test clock muxes, so its registers are free, and the search takes
# the stages that synthesis writes (synthesize -stages) as hints.
EQUIVALENCE_PAIRED_LEVELS ?= fft_engine
EQUIVALENCE_HINTS ?= $(BUILD)/1_synth_stages

# pad masters (a regular expression) and the scan flops' scan data pin
EQUIVALENCE_PAD_MASTERS ?= sg13g2_IOPad\w*
EQUIVALENCE_SCAN_DATA_PIN ?= SCD

export EQUIVALENCE_BUDGET_S EQUIVALENCE_PAIRED_LEVELS EQUIVALENCE_HINTS
export EQUIVALENCE_PAD_MASTERS EQUIVALENCE_SCAN_DATA_PIN

EQUIVALENCE_RUN = tools/equivalence.sh
EQUIVALENCE_REJECT = EQUIVALENCE_EXPECT=difference tools/equivalence.sh
