# Final stage: the routed database and DEF, the netlist, parasitics for each
# corner and the final timing at the slow and fast corners in both modes.

set ::checkpoint $::env(BUILD)/5_route.odb
set ::corners {slow fast typ}
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/figures.tcl
add_shift_mode

# Database and DEF go out first, since extraction drops the router's patches.
write_checkpoint_files 6_final
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $::env(BUILD)/6_final.v

# The extraction rules are nominal. The slow corner takes the maximum RC and
# the fast corner the minimum, set by scaling the capacitance unit.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(BUILD)/6_final.spef
write_spef $nominal
set source [open $nominal]
set text [read $source]
close $source
foreach {corner scale} $::env(SPEF_CAPACITANCE_SCALE) {
  set count [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    error "no capacitance unit of 1 PF in $nominal"
  }
  set out [open $::env(BUILD)/6_final.$corner.spef w]
  puts -nonewline $out $scaled
  close $out
  foreach mode {func shift} {
    read_spef -corner [scene_name $mode $corner] $::env(BUILD)/6_final.$corner.spef
  }
}

# timing in the functional mode and in shift with scan_en free
set figures {}
foreach mode {func shift} {
  lappend figures {*}[timing_figures $mode]
  foreach corner {slow fast} {
    report_checks -path_delay max -scene [scene_name $mode $corner] -group_path_count 10 -digits 3 \
      > $::reports/6_final.$mode.$corner.setup.rpt
    report_checks -path_delay min -scene [scene_name $mode $corner] -group_path_count 10 -digits 3 \
      > $::reports/6_final.$mode.$corner.hold.rpt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/6_final.drv.rpt
report_clock_skew -digits 3 > $::reports/6_final.skew.rpt

lappend figures {*}[area_figures]
write_metrics $::reports/6_final.metrics $figures
puts "final: [join $figures { }]"
