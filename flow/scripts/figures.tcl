# Worst and total negative slack of setup and hold at each loaded corner, as
# "name value" pairs in ns, named after the mode: setup_wns_func_slow_ns and so on.

proc timing_figures {mode} {
  set figures {}
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set wns [sta::worst_slack_scene $scene $side]
      set tns [sta::total_negative_slack_scene_cmd $scene $side]
      lappend figures ${check}_wns_${mode}_${corner}_ns [format %.3f [expr {$wns * 1e9}]]
      lappend figures ${check}_tns_${mode}_${corner}_ns [format %.3f [expr {$tns * 1e9}]]
    }
  }
  return $figures
}

# cell count and area without fill, and the utilization of the rows
proc area_figures {} {
  set dbu [$::block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cells 0
  set cell_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  list cells $cells cell_area_um2 [format %.0f $cell_area] \
    utilization_pct [format %.2f [expr {100.0 * $cell_area / $row_area}]]
}
