# Worst and total negative slack of setup and hold at each loaded corner, as
# "name value" pairs in ns, named after the mode: setup_wns_func_slow_ns and so on.

proc timing_figures {mode} {
  set figures {}
  foreach scene [sta::scenes] {
    if {[sta::scene_mode_name $scene] ne $mode} {
      continue
    }
    set corner [string map [list ${mode}_ {}] [$scene name]]
    foreach {check side} {setup max hold min} {
      set wns [sta::worst_slack_scene $scene $side]
      set tns [sta::total_negative_slack_scene_cmd $scene $side]
      lappend figures ${check}_wns_${mode}_${corner}_ns [format %.3f [expr {$wns * 1e9}]]
      lappend figures ${check}_tns_${mode}_${corner}_ns [format %.3f [expr {$tns * 1e9}]]
    }
  }
  return $figures
}

# Both modes in one session, each with its constraints alone: the functional
# mode on the stage's corners, and the shift mode, with scan_en free, on a scene
# for each of them (shift_slow and so on). Repair then holds both at once, and
# no constraint of one mode stays behind in the other. The first mode named
# replaces the one that load.tcl read into, so the functional constraints are
# read again.
proc add_shift_mode {} {
  set_mode func
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  set_mode shift
  read_sdc $::env(SDC_SHIFT)
  set_propagated_clock [all_clocks]
  foreach corner $::corners {
    set name [string toupper $corner]
    define_scene [scene_name shift $corner] -mode shift -liberty [concat $::env(LIB_$name) $::env(MACRO_LIBS_$name)]
  }
  set_mode func
}

# the scene of a mode at a corner
proc scene_name {mode corner} {
  expr {$mode eq "func" ? $corner : "${mode}_$corner"}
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
    if {![$master isCore] || [$master isFiller]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  list cells $cells cell_area_um2 [format %.0f $cell_area] \
    utilization_pct [format %.2f [expr {100.0 * $cell_area / $row_area}]]
}
