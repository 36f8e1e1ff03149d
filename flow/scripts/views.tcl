# Views of a level for the level above or the hand-off: the Liberty timing
# model of the corner in VIEW_CORNER, in a session with only that corner
# loaded, and at the slow corner the LEF abstract. With several corners
# loaded, every model would get the slow clock to output.

set corner $::env(VIEW_CORNER)
set views $::env(BUILD)/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
file mkdir $views

# The constraints without set_driving_cell, whose cell the timing model would
# count into every arc; the chip's own drivers take its place.
set source [open $::env(SDC_FUNC)]
set lines {}
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend lines $line
  }
}
close $source
set view_sdc $views/$::env(TOP).$corner.sdc
set out [open $view_sdc w]
puts $out [join $lines \n]
close $out
set ::env(SDC_FUNC) $view_sdc

set ::checkpoint $::env(BUILD)/6_final.odb
set ::corners [list $corner]
set ::clock_tree_built 1
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(BUILD)/6_final.$corner.spef

write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) \
  $views/$::env(TOP).$corner.lib.tmp
file rename -force $views/$::env(TOP).$corner.lib.tmp $views/$::env(TOP).$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef.tmp
  file rename -force $views/$::env(TOP).lef.tmp $views/$::env(TOP).lef
}
