# Synthesis of one level against the slow corner. Settings come from the
# environment, as the Makefile exports them (flow/<level>/config.mk).

set_thread_count $env(THREADS)

# libraries: cells first, since the first gives the units
read_liberty $env(LIB_SLOW)
foreach lib $env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef -library $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef -library $lef
}

# pads are never buffers
set_dont_use {sg13g2_IOPad*}

# The clock gate wrapper instantiates the kit's gate, which its Liberty marks dont_use.
unset_dont_use -quiet sg13g2_slgcp_1
foreach pattern $env(DONT_USE) {
  set_dont_use $pattern
}

# registers stay as written, with their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
foreach parameter $env(RTL_PARAMS) {
  read_rtl -parameter $parameter
}
foreach module $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $env(TOP) {*}$env(RTL_FILES)
link_design $env(TOP)

# the functional mode's constraints; the port budgets use signoff's helper
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_FUNC)

# A level's synthesis-only constraints (SDC_SYNTH) come on top, such as a tighter
# aim, because the layout estimate leaves out the SDC's derates.
if {[info exists env(SDC_SYNTH)] && $env(SDC_SYNTH) ne ""} {
  read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_SYNTH)
}

synthesize -effort $env(SYNTH_EFFORT)

set reports $env(BUILD)/reports
file mkdir $reports
report_cell_usage -flat > $reports/1_synth_cells.rpt
report_design_area > $reports/1_synth_area.rpt
report_checks -path_count 5 > $reports/1_synth_timing.rpt
report_wns > $reports/1_synth_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/1_synth_drv.rpt

write_netlist $env(BUILD)/1_synth.v.tmp

# Black boxes are written with the parameters of their instance, which layout
# tools refuse on a block: drop them. The block's abstract must be built with
# the same values.
if {$env(SYNTH_BLACKBOXES) ne ""} {
  set netlist [open $env(BUILD)/1_synth.v.tmp]
  set text [read $netlist]
  close $netlist
  foreach module $env(SYNTH_BLACKBOXES) {
    set pattern [string map [list MODULE $module] {(\n\s*)MODULE\s*#\((?:\s*\.\w+\([^()]*\)\s*,?)*\s*\)\s*}]
    regsub -all $pattern $text "\\1$module " text
  }
  set netlist [open $env(BUILD)/1_synth.v.tmp w]
  puts -nonewline $netlist $text
  close $netlist
}
file rename -force $env(BUILD)/1_synth.v.tmp $env(BUILD)/1_synth.v
