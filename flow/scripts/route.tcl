# Routing stage: antenna diodes at the input ports, global route, repair on
# its parasitics, antenna repair, detailed route, then fill cells.

set ::checkpoint $::env(BUILD)/4_cts.odb
set ::corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/figures.tcl
add_shift_mode

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlygate*}

# The chip's wires to our input pins are not seen here, and the abstract
# carries no antenna area, so every input port gets a diode beside its pin.
# A port behind a pad cell needs none, since the pad protects it.
set ::diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
proc add_diode {name net x y} {
  set diode [odb::dbInst_create $::block $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  # a port's net under dont-touch takes its diode all the same
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
}
foreach bterm [$::block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lindex [core_pin_of_port [$bterm getName]] 0] eq "iterm"} {
    continue
  }
  set box [$bterm getBBox]
  add_diode "port_diode_[incr diodes]" [$bterm getNet] [$box xMin] [$box yMin]
}

# The same holds for a hardened partition here: its abstract has no gate area,
# so the checks can't see the gates behind its inputs, nor the wires inside it
# that reach the gates it drives. Each of its inputs gets a diode beside its
# pin, and each gate on one of its outputs a diode beside the gate.
set partition_diodes 0
proc beyond_halo {macro pin} {
  set step [expr {int(($::env(MACRO_HALO) + 1.0) * [$::block getDbUnitsPerMicron])}]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [list [expr {$x - [$macro xMin]}] W [expr {[$macro xMax] - $x}] E \
                 [expr {$y - [$macro yMin]}] S [expr {[$macro yMax] - $y}] N]
  switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
    W { list [expr {[$macro xMin] - $step}] $y }
    E { list [expr {[$macro xMax] + $step}] $y }
    S { list $x [expr {[$macro yMin] - $step}] }
    N { list $x [expr {[$macro yMax] + $step}] }
  }
}
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $::env(SYNTH_BLACKBOXES) [$master getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [beyond_halo [$inst getBBox] [$iterm getBBox]] x y
      add_diode "partition_diode_[incr partition_diodes]" $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal] || ![[[$load getInst] getMaster] isCore]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        add_diode "partition_diode_[incr partition_diodes]" $net $x $y
      }
    }
  }
}
global_connect
detailed_placement
puts "route: $diodes port diodes, $partition_diodes partition diodes"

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

# repair on the global routes, both modes
estimate_parasitics -global_routing
set groute_figures [concat [timing_figures func] [timing_figures shift]]
puts "route: global route [join $groute_figures { }]"
report_checks -path_delay max -group_path_count 10 -digits 3 > $::reports/5_route.groute.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $::reports/5_route.groute.hold.rpt
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
set repaired_figures [concat [timing_figures func] [timing_figures shift]]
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
  [timing_figures func] [timing_figures shift] [area_figures]]
write_metrics $::reports/5_route.metrics $figures
puts "route: [join $figures { }]"

write_checkpoint_files 5_route
