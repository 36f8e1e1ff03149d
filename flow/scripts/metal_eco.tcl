# Metal-only change on the signed-off chip database: the plan of
# metal_eco_map.py connects spare cells, then only the nets whose pins changed
# are routed again. No cell is added, removed, moved or resized, and antenna
# repair may bridge wires but not add diodes.

set ::checkpoint $::env(METAL_ECO_START)/6_final.odb
set ::corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/figures.tcl
add_shift_mode

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report_base $::reports/5_metal_eco

# every instance with its master, place, orientation and status
proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set start_cells [cell_state]

# pins of each net, to find the nets whose wires must go
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$::block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

global_route -start_incremental

# the plan
set touched {}
proc connect_pin {inst_name pin net} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $inst_name has no pin $pin"
  }
  # Spare gates and their tie nets are dont-touch against repair; the mark
  # is lifted for the edit alone.
  set held {}
  foreach object [list $inst [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
  foreach object $held {
    $object setDoNotTouch 1
  }
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal_eco: no net $name"
  }
  return $net
}

set plan [open $::env(METAL_ECO_PLAN)]
set plan_lines 0
while {[gets $plan line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  lassign $words command inst pin value
  switch $command {
    net {
      if {[$::block findNet $inst] ne "NULL"} {
        error "metal_eco: net $inst exists already"
      }
      odb::dbNet_create $::block $inst
    }
    connect {
      connect_pin $inst $pin [find_net $value]
    }
    tie {
      # a spare's pin goes on its own cluster's tie net
      if {![regexp {^(spare_c\d+)_} $inst -> cluster]} {
        error "metal_eco: $inst is no spare cell, and a metal-only change adds no tie cell"
      }
      connect_pin $inst $pin [find_net [expr {$value ? "${cluster}_high" : "${cluster}_low"}]]
    }
    default {
      error "metal_eco: cannot read plan line '$line'"
    }
  }
  incr plan_lines
}
close $plan
set touched [lsort -unique $touched]
puts "metal_eco: $plan_lines plan lines, [llength $touched] nets touched"

# Before routing: each touched net's load count against the fan-out limit,
# and the worst setup and hold slack through its pins in each mode and corner,
# on estimated wires.
estimate_parasitics -placement
set out [open $report_base.touched.rpt w]
puts $out "net loads limit_ok scene setup_ns hold_ns"
set over_limit 0
foreach name $touched {
  set net [$::block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set tie [string match spare_c*_low $name][string match spare_c*_high $name]
  set ok [expr {$loads <= $::env(CTS_CLUSTER_SIZE) || $tie ne "00"}]
  if {!$ok} {
    incr over_limit
  }
  set pins [get_pins -quiet -of_objects [get_nets $name]]
  foreach scene [sta::scenes] {
    set values {}
    foreach side {max min} {
      set slack inf
      if {[llength $pins] && $tie eq "00"} {
        with_output_to_variable text {
          report_checks -through [get_nets $name] -path_delay $side -scenes [$scene name] -format slack_only -digits 3
        }
        foreach {- value} [regexp -all -inline {(-?\d+\.\d+)} $text] {
          set slack [expr {min($slack, $value)}]
        }
      }
      lappend values $slack
    }
    puts $out [format "%s %d %s %s %s %s" $name $loads [expr {$ok ? "yes" : "NO"}] [$scene name] {*}$values]
  }
}
close $out
if {$over_limit} {
  error "metal_eco: $over_limit touched nets over the fan-out limit of $::env(CTS_CLUSTER_SIZE), see $report_base.touched.rpt"
}

# new wires for the touched nets alone
set cleared 0
foreach name $touched {
  set net [$::block findNet $name]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "metal_eco: wires of $cleared nets cleared"
global_route -end_incremental

# Antennas on the new global routes: bridges on a higher metal only, since a
# diode is a base-layer cell.
repair_antennas $::env(ANTENNA_CELL) -jumper_only -ratio_margin $::env(ANTENNA_MARGIN)

detailed_route \
  -output_drc $report_base.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set antennas [check_antennas -report_file $report_base.antenna.rpt]

set violations 0
if {[file exists $report_base.drc.rpt]} {
  set report [open $report_base.drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}

# the cells as they were: same masters, places, orientations and status
set end_cells [cell_state]
set cell_changes {}
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend cell_changes "removed $name"
  } elseif {[dict get $end_cells $name] ne $state} {
    lappend cell_changes "changed $name: $state -> [dict get $end_cells $name]"
  }
}
dict for {name state} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend cell_changes "added $name $state"
  }
}
if {[llength $cell_changes]} {
  puts "metal_eco: [join [lrange $cell_changes 0 19] \n]"
  error "metal_eco: [llength $cell_changes] cells added, removed, moved or resized"
}

# nets whose wiring the router changed, touched ones included
set rerouted 0
set out [open $report_base.nets.rpt w]
puts $out "net wire_length_um"
set dbu [$::block getDbUnitsPerMicron]
foreach name $touched {
  set net [$::block findNet $name]
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double($dbu)}]
  }
  puts $out [format "%s %.1f" $name $length]
}
close $out

estimate_parasitics -global_routing
set figures [concat [list plan_lines $plan_lines nets_touched [llength $touched] cells_changed [llength $cell_changes] \
  router_violations $violations antenna_violations $antennas] \
  [timing_figures func] [timing_figures shift] [area_figures]]
write_metrics $report_base.metrics $figures
puts "metal_eco: [join $figures { }]"

write_checkpoint_files 5_route
