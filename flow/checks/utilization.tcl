# Utilization of a level's final layout against the specification's 56%:
# standard-cell area over the core area that macros and their halos leave,
# with a hardened partition counted as a macro. The outline was fixed at RTL
# freeze for 56% of routed cell area, so the final figure must lie within
# UTILIZATION_TOLERANCE points of it. It reads the final DEF with the LEFs.

set passed 0
set failed 0
proc item {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    item settings/$name 0 "not set"
    finish
  }
  return $::env($name)
}

set def [setting UTILIZATION_DEF]
set lefs [list [setting TECH_LEF] [setting CELL_LEF] {*}[setting MACRO_LEFS]]
set missing {}
foreach file [list {*}$lefs $def] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
item files [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "$def with [llength $lefs] LEFs"}]
if {[llength $missing]} {
  finish
}
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
} error]} {
  item read 0 "could not read the layout: [lindex [split $error \n] 0]"
  finish
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set target [setting CORE_UTILIZATION]
set tolerance [setting UTILIZATION_TOLERANCE]

# macros (SRAMs and partitions) with their halos, clipped to the core
set boxes {}
set macros 0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK" || [string match "BLOCK_*" $type]} {
    incr macros
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  } elseif {[string match "CORE*" $type] && $type ne "CORE_SPACER"} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Area of the union of the boxes, on the grid of their edges. Halos of
# neighbouring macros may overlap and count once.
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs $i+1]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set reach -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $reach} {
        set covered [expr {$covered + $y1 - $y0}]
        set reach $y1
      } elseif {$y1 > $reach} {
        set covered [expr {$covered + $y1 - $reach}]
        set reach $y1
      }
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return $area
}

set um2 [expr {double($dbu) * $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $um2}]
set blocked [expr {[union_area $boxes] / $um2}]
set free [expr {$core_area - $blocked}]
set cell_area [expr {$cell_area / $um2}]
item layout [expr {$cells > 0 && $free > 0}] \
  [format "%d cells, %.0f um2 of cell area; core %.0f um2, %d macros with %s um halos cover %.0f um2, %.0f um2 left" \
    $cells $cell_area $core_area $macros [setting MACRO_HALO] $blocked $free]
if {$free <= 0} {
  finish
}

set utilization [expr {100.0 * $cell_area / $free}]
set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
item utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the core left by macros and halos; target %s%%, accepted %s%% to %s%%" \
    $utilization $target $low $high]

finish
