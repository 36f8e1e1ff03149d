# Room for a change at a register of the routed layout: the setup slack at the
# slow corner of every path from each of its flops, and the free placement sites
# within ECO_ROOM_RADIUS of them. Fill cells count as free, since a change
# removes them first.

set ::checkpoint $::env(BUILD)/6_final.odb
set ::clock_tree_built 1
source flow/scripts/load.tcl
read_spef $::env(BUILD)/6_final.slow.spef

set patterns $::env(ECO_ROOM_REGISTERS)
set radius $::env(ECO_ROOM_RADIUS)
set dbu [$::block getDbUnitsPerMicron]
set out [open $::reports/6_final.eco_room.rpt w]

# register flops
set flops {}
foreach pattern $patterns {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
}
if {[llength $flops] == 0} {
  error "eco_room: no flop matches $patterns"
}

# slack of the paths from each flop's output
set worst ""
set worst_pin ""
puts $out "setup slack at the slow corner of the paths from each flop (ns)"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "eco_room: no timed path from [$inst getName]"
  }
  puts $out [format "  %-40s %7.3f" [$inst getName] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
}

# Free sites within the radius of a flop: in each row, the sites under the
# flops' boxes grown by the radius, less those that a cell other than fill
# covers.
set reach [expr {round($radius * $dbu)}]
set core [$::block getCoreArea]
set areas {}
foreach inst $flops {
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set wx0 [tcl::mathfunc::max [$core xMin] [tcl::mathfunc::min {*}[lmap area $areas {lindex $area 0}]]]
set wy0 [tcl::mathfunc::max [$core yMin] [tcl::mathfunc::min {*}[lmap area $areas {lindex $area 1}]]]
set wx1 [tcl::mathfunc::min [$core xMax] [tcl::mathfunc::max {*}[lmap area $areas {lindex $area 2}]]]
set wy1 [tcl::mathfunc::min [$core yMax] [tcl::mathfunc::max {*}[lmap area $areas {lindex $area 3}]]]

set fill_masters $::env(FILL_CELLS)
set taken [dict create]
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_masters || [$master isBlock] || [$master isPad]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $wx0 || [$box xMin] >= $wx1 || [$box yMax] <= $wy0 || [$box yMin] >= $wy1} {
    continue
  }
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# merged spans of a list of {from to}
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {[llength $merged] && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
    } else {
      lappend merged [list $a $b]
    }
  }
  return $merged
}

set total_sites 0
set free_sites 0
set site_width 0
foreach row [$::block getRows] {
  set box [$row getBBox]
  set reached {}
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    if {[$box yMin] >= $ay0 && [$box yMax] <= $ay1 && $ax1 > [$box xMin] && $ax0 < [$box xMax]} {
      lappend reached [list [expr {max($ax0, [$box xMin])}] [expr {min($ax1, [$box xMax])}]]
    }
  }
  if {![llength $reached]} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set used_spans {}
  if {[dict exists $taken [$box yMin]]} {
    set used_spans [merge_spans [dict get $taken [$box yMin]]]
  }
  foreach span [merge_spans $reached] {
    lassign $span a b
    set first [expr {int(ceil(double($a - [$box xMin]) / $site_width))}]
    set last [expr {int(floor(double($b - [$box xMin]) / $site_width))}]
    if {$last <= $first} {
      continue
    }
    set left [expr {[$box xMin] + $first * $site_width}]
    set right [expr {[$box xMin] + $last * $site_width}]
    set used 0
    foreach cell $used_spans {
      lassign $cell c d
      set c [expr {max($c, $left)}]
      set d [expr {min($d, $right)}]
      if {$d > $c} {
        incr used [expr {($d - $c) / $site_width}]
      }
    }
    incr total_sites [expr {$last - $first}]
    incr free_sites [expr {$last - $first - $used}]
  }
}
set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
set free_area [expr {double($free_sites) * $site_width * $row_height / $dbu / $dbu}]

puts $out ""
puts $out [format "flops: %d, worst slack %.3f ns at %s" [llength $flops] $worst [get_full_name $worst_pin]]
puts $out [format "reach: %s um around each flop, within %.1f %.1f %.1f %.1f um" \
  $radius [expr {$wx0 / double($dbu)}] [expr {$wy0 / double($dbu)}] [expr {$wx1 / double($dbu)}] [expr {$wy1 / double($dbu)}]]
puts $out [format "sites within reach: %d, free: %d (%.1f%%), free area %.0f um2" \
  $total_sites $free_sites [expr {100.0 * $free_sites / max($total_sites, 1)}] $free_area]
puts $out ""
with_output_to_variable path { report_checks -through $worst_pin -path_delay max -fields {slew cap fanout} -digits 3 -format full }
puts $out $path
close $out
write_metrics $::reports/6_final.eco_room.metrics [list \
  eco_room_flops [llength $flops] eco_room_worst_slack [format %.3f $worst] \
  eco_room_free_sites $free_sites eco_room_free_area [format %.0f $free_area]]
puts [format "eco room: worst slack %.3f ns from %d flops, %d free sites (%.0f um2) within %s um" \
  $worst [llength $flops] $free_sites $free_area $radius]
