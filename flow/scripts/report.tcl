# Reports of a placed stage: timing at the slow corner in the mode of MODE,
# constraint gaps, supply connections, utilization and, in the functional
# mode, a global route for congestion. Figures go to reports/STAGE.MODE.metrics.

set stage $::env(STAGE)
set mode $::env(MODE)
set ::checkpoint $::env(BUILD)/$stage.odb
if {$mode eq "shift"} {
  set ::env(SDC_FUNC) $::env(SDC_SHIFT)
}
source flow/scripts/load.tcl
set base $::reports/$stage.$mode

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# timing, slow corner
report_checks -path_delay max -format end -group_path_count 10 > $base.setup_ends.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 > $base.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $base.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.drv.rpt
check_setup -verbose > $base.constraints.rpt

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]

# Gaps that check_setup lists: endpoints with no timing check, ports with no
# delay and the rest. An input port or an endpoint that a delay limit alone
# times (an asynchronous input under set_max_delay) counts as constrained, as
# sign-off takes it.
proc timed_by_limit {name} {
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins -quiet $name]
  }
  if {$object eq ""} {
    return 0
  }
  set slack [get_property $object slack_max]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}
set unconstrained 0
set gaps 0
set limited {}
set spare_clocks {}
with_output_to_variable text { check_setup -verbose }
set kind ""
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count kind]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $kind eq ""} {
    continue
  }
  # spare flops have their clock pins tied low until a change uses them
  if {[string match {*unclocked register*} $kind] && [regexp {^spare_c\d+_flop\d/CLK$} $name]} {
    lappend spare_clocks $name
    continue
  }
  if {[string match {*missing set_input_delay*} $kind] || [string match {*unconstrained endpoint*} $kind]} {
    if {[timed_by_limit $name]} {
      lappend limited $name
      continue
    }
  }
  incr gaps
  if {[string match {*unconstrained endpoint*} $kind]} {
    incr unconstrained
  }
}
if {[llength $spare_clocks]} {
  puts "report: [llength $spare_clocks] spare flop clock pins tied low, not counted"
}
if {[llength $limited]} {
  puts "report: timed by a delay limit alone: [join [lsort -unique $limited] {, }]"
}

# supply pins on their nets
set open_supply 0
foreach inst [$::block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}

# utilization: cell area over the rows, which leave out macros and halos
set dbu [$::block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$::block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
set cells 0
set macros 0
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  # pads, corners, I/O fillers and bond pads lie outside the core
  if {![$master isCore]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$::block getCoreArea]
set die [$::block getDieArea]

set figures [list \
  setup_wns_ns [format %.3f [expr {$setup_wns * 1e9}]] \
  setup_tns_ns [format %.3f [expr {$setup_tns * 1e9}]] \
  hold_wns_ns [format %.3f [expr {$hold_wns * 1e9}]] \
  unconstrained_endpoints $unconstrained \
  constraint_gaps $gaps \
  open_supply_pins $open_supply \
  cells $cells \
  macros $macros \
  cell_area_um2 [format %.0f $cell_area] \
  row_area_um2 [format %.0f $row_area] \
  utilization_pct [format %.2f [expr {100.0 * $cell_area / $row_area}]] \
  core_width_um [format %.2f [expr {double([$core dx]) / $dbu}]] \
  core_height_um [format %.2f [expr {double([$core dy]) / $dbu}]] \
  die_width_um [format %.2f [expr {double([$die dx]) / $dbu}]] \
  die_height_um [format %.2f [expr {double([$die dy]) / $dbu}]]]

# supply nets joined over the grid
if {$mode eq "func"} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $base.grid_$net.rpt} message]} {
      puts "grid check of $net failed: $message"
      lappend figures grid_open_$net 1
    } else {
      lappend figures grid_open_$net 0
    }
  }
}

# congestion by a global route, in the functional mode only
if {$mode eq "func"} {
  set_global_routing_layer_adjustment Metal2-Metal5 0.3
  file delete -force $base.congestion.rpt
  global_route -allow_congestion -congestion_report_file $base.congestion.rpt

  # overflow: tracks over the adjusted capacity, summed over the congested gcell edges
  set overflow 0
  set congested 0
  if {[file exists $base.congestion.rpt]} {
    set report [open $base.congestion.rpt]
    while {[gets $report line] >= 0} {
      if {[regexp {comment: capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage over]} {
        incr overflow $over
        incr congested
      } elseif {[regexp {^\s*(violation type|srcs|bbox)} $line] == 0 && [string trim $line] ne ""} {
        error "unread line in the congestion report: $line"
      }
    }
    close $report
  }
  lappend figures route_congested_edges $congested
  lappend figures route_overflow $overflow
  estimate_parasitics -global_routing
  lappend figures setup_wns_groute_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]
}

write_metrics $base.metrics $figures
puts "report: $mode [join $figures { }]"
