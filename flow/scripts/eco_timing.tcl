# Slack at the change's decode, functional mode, final parasitics

set ::checkpoint $::env(BUILD)/6_final.odb
set ::corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]
foreach corner $::corners {
  read_spef -corner $corner $::env(BUILD)/6_final.$corner.spef
}

set from [get_cells $::env(ECO_DECODE_FROM)]
set to [get_cells $::env(ECO_DECODE_TO)]
puts "eco_timing: [llength $from] registers to [llength $to] cells"

set figures {}
set out [open $::reports/6_final.decode.rpt w]
foreach {check side corner} {setup max slow hold min fast} {
  set ends [find_timing_paths -from $from -to $to -path_delay $side -corner $corner -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "eco_timing: no timed path from $::env(ECO_DECODE_FROM) to $::env(ECO_DECODE_TO)"
  }
  set worst [get_property [lindex $ends 0] slack]
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  lappend figures decode_${check}_wns_${corner}_ns [format %.3f $worst] decode_${check}_endpoints [llength $ends]
  puts $out [format "%s at the %s corner: worst slack %.3f ns over %d endpoints" $check $corner $worst [llength $ends]]
  with_output_to_variable text {
    report_checks -from $from -to $to -path_delay $side -corner $corner -fields {slew cap fanout} -digits 3 -format full_clock_expanded
  }
  puts $out $text
}
close $out
write_metrics $::reports/6_final.decode.metrics $figures
puts "eco_timing: [join $figures { }]"
