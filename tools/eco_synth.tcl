# The level's synthesis script, with the stages for the equivalence hints

# -stages leaves the netlist as it is
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(BUILD)/1_synth_stages
}
source tools/synth.tcl
