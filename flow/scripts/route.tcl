# Routing stage: antenna diodes at the input ports, global route, repair on
# its parasitics, antenna repair, detailed route, then fill cells.

set ::checkpoint $::env(BUILD)/4_cts.odb
set ::corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/figures.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlygate*}

# The chip's wires to our input pins are not seen here, and the abstract
# carries no antenna area, so every input port gets a diode beside its pin.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
foreach bterm [$::block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set diode [odb::dbInst_create $::block $diode_master "port_diode_[incr diodes]"]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
global_connect
detailed_placement
puts "route: $diodes port diodes"

# Metal2 and Metal3 carry most pin access, so they keep more room in the
# global route; the upper layers keep a little.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $::reports/5_route.congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion

set overflow 0
if {[file exists $congestion]} {
  set report [open $congestion]
  while {[gets $report line] >= 0} {
    if {[regexp {comment: capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage over]} {
      incr overflow $over
    }
  }
  close $report
}
puts "route: global route overflow $overflow"

# repair on the global routes in the functional mode, then shift-mode hold
estimate_parasitics -global_routing
set groute_figures [timing_figures func]
puts "route: global route [join $groute_figures { }]"
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
set repaired_figures [timing_figures func]
puts "route: after repair [join $repaired_figures { }]"

# antennas on the global routes, with diodes
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

detailed_route \
  -output_drc $::reports/5_route.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set antennas [check_antennas -report_file $::reports/5_route.antenna.rpt]

# violations left by the router, one "violation type" entry each
set violations 0
if {[file exists $::reports/5_route.drc.rpt]} {
  set report [open $::reports/5_route.drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}

# fill: plain fill cells only, since decap cells break Metal1 spacing (M1.b)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
set figures [concat [list route_overflow $overflow router_violations $violations antenna_violations $antennas] \
  [timing_figures func] [area_figures]]
write_metrics $::reports/5_route.metrics $figures
puts "route: [join $figures { }]"

write_checkpoint_files 5_route
