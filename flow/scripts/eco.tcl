# Engineering change on the signed-off database, written as a route stage

set ::checkpoint $::env(ECO_START)/6_final.odb
set ::corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/figures.tcl
add_shift_mode

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlygate*}
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# cells of the signed-off layout, fill aside
proc placed_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      dict set cells [$inst getName] [$master getName]
    }
  }
  return $cells
}
set start_cells [placed_cells]
set start_places [dict create]
foreach inst [$::block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# outline, pins, pads, macros and the partition's connections
proc fixed_state {} {
  set state {}
  foreach box [list [$::block getDieArea] [$::block getCoreArea]] {
    lappend state [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$::block getBTerms] {
    set box [$bterm getBBox]
    lappend state [list [$bterm getName] [[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      continue
    }
    set item [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[lsearch -exact $::env(SYNTH_BLACKBOXES) [$master getName]] >= 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend item [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
    }
    lappend state $item
  }
  return $state
}
set start_fixed [fixed_state]

# Pins and places of each net, to find the nets whose wires must go; the
# router keeps all other wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$::block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
proc clear_changed_wires {} {
  set cleared 0
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

remove_fillers
global_route -start_incremental

# the patch
set new_cells {}
set lost_loads {}
set tie_count 0
proc connect_pin {inst_name pin net} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::lost_loads [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

set patch [open $::env(ECO_PATCH_FILE)]
while {[gets $patch line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set arguments [lrange $words 1 end]
  switch [lindex $words 0] {
    inst {
      lassign $arguments name master_name
      set master [$::db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      odb::dbInst_create $::block $master $name
      lappend new_cells $name
    }
    net {
      odb::dbNet_create $::block [lindex $arguments 0]
    }
    connect {
      lassign $arguments inst pin net
      connect_pin $inst $pin [find_net $net]
    }
    tie {
      # one tie cell for each tied pin, as repair_tie_fanout leaves them
      lassign $arguments inst pin value
      set tie_master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie_pin [expr {$value ? "L_HI" : "L_LO"}]
      set name "eco_tie_[incr tie_count]"
      set tie [odb::dbInst_create $::block [$::db findMaster $tie_master] $name]
      set net [odb::dbNet_create $::block ${name}_net]
      [$tie findITerm $tie_pin] connect $net
      connect_pin $inst $pin $net
      lappend new_cells $name
    }
    remove {
      set inst [$::block findInst [lindex $arguments 0]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
          lappend lost_loads [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    default {
      error "eco: cannot read patch line '$line'"
    }
  }
}
close $patch
puts "eco: patch applied, [llength $new_cells] new cells"

# Dead gates: a gate, buffer or tie cell whose outputs reach no input any
# more goes, with the antenna diodes on those outputs, and so on up its cone.
proc reads_net {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} {
      return 1
    }
  }
  return 0
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}
set swept 0
set candidates {}
foreach net [lsort -unique $lost_loads] {
  lappend candidates [driver_of $net]
}
while {[llength $candidates]} {
  set name [lindex $candidates end]
  set candidates [lrange $candidates 0 end-1]
  set inst [$::block findInst $name]
  if {$name eq "" || $inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {![$master isCore] || [$master isSequential] || [$master isFiller]} {
    continue
  }
  set outputs {}
  set inputs {}
  set live 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
      incr live [reads_net $net]
    } else {
      lappend inputs $net
    }
  }
  if {$live || ![llength $outputs]} {
    continue
  }
  odb::dbInst_destroy $inst
  incr swept
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
      incr swept
    }
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    lappend candidates [driver_of $net]
  }
}
puts "eco: $swept dead cells removed"

# New cells start at the mean place of the pins on their small nets (a
# clock, reset or scan enable net spans too much to say where a cell
# belongs), then a detailed placement moves only them: every other cell is
# locked for it.
proc place_new_cells {names} {
  set waiting {}
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend waiting $inst
    }
  }
  for {set round 0} {$round < 20 && [llength $waiting]} {incr round} {
    set still {}
    foreach inst $waiting {
      set xs {}
      set ys {}
      set wide_xs {}
      set wide_ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set small [expr {[llength [$net getITerms]] <= 12}]
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} {
            continue
          }
          lassign [$other getAvgXY] found x y
          if {!$found} {
            lassign [$cell getLocation] x y
          }
          if {$small} {
            lappend xs $x
            lappend ys $y
          } else {
            lappend wide_xs $x
            lappend wide_ys $y
          }
        }
      }
      if {![llength $xs] && $round >= 10} {
        set xs $wide_xs
        set ys $wide_ys
      }
      if {![llength $xs]} {
        lappend still $inst
        continue
      }
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
    set waiting $still
  }
  if {[llength $waiting]} {
    error "eco: no place found for [lmap inst $waiting {$inst getName}]"
  }
}
proc legalize_changed_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells $name] &&
        [dict get $::start_cells $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_new_cells $new_cells
legalize_changed_cells

# Repairs reach only the change: every cell and net that the patch left
# alone is dont_touch while they run. Unpinned, repair_timing resizes cells
# all over the chip even where nothing fails.
proc pin_unchanged {} {
  set pinned {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net isDoNotTouch] || ![dict exists $::start_pins $name] ||
        [dict get $::start_pins $name] ne [net_pins $net]} {
      continue
    }
    $net setDoNotTouch 1
    lappend pinned $net
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst isDoNotTouch] || ![dict exists $::start_cells $name] ||
        [dict get $::start_cells $name] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setDoNotTouch 1
    lappend pinned $inst
  }
  return $pinned
}
proc release {pinned} {
  foreach object $pinned {
    $object setDoNotTouch 0
  }
}
proc new_cells_since {cells} {
  set added {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || ![dict exists $cells [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  return $added
}

# slew, load and fanout of the new nets
set pinned [pin_unchanged]
estimate_parasitics -placement
set before [placed_cells]
repair_design
release $pinned
place_new_cells [new_cells_since $before]
legalize_changed_cells
puts "eco: [clear_changed_wires] nets to route again"
global_route -end_incremental

# timing on the global routes, repaired only where it misses
estimate_parasitics -global_routing
set figures [concat [timing_figures func] [timing_figures shift]]
puts "eco: global route $figures"
set missed 0
foreach {name value} $figures {
  if {[string match *_wns_* $name] && $value < 0} {
    set missed 1
  }
}
if {$missed} {
  global_route -start_incremental
  set pinned [pin_unchanged]
  set before [placed_cells]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  release $pinned
  place_new_cells [new_cells_since $before]
  legalize_changed_cells
  puts "eco: [clear_changed_wires] nets to route again after repair"
  global_route -end_incremental
  estimate_parasitics -global_routing
  set figures [concat [timing_figures func] [timing_figures shift]]
  puts "eco: after repair $figures"
}

repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

detailed_route \
  -output_drc $::reports/5_eco.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set antennas [check_antennas -report_file $::reports/5_eco.antenna.rpt]

set violations 0
if {[file exists $::reports/5_eco.drc.rpt]} {
  set report [open $::reports/5_eco.drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# cells added, removed and resized against the signed-off layout
set end_cells [placed_cells]
set added {}
set removed {}
set resized {}
dict for {name master} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend added "$name $master"
  } elseif {[dict get $start_cells $name] ne $master} {
    lappend resized "$name [dict get $start_cells $name] $master"
  }
}
dict for {name master} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend removed "$name $master"
  }
}
set moved 0
dict for {name place} $start_places {
  set inst [$::block findInst $name]
  if {$inst ne "NULL" && [dict get $start_cells $name] eq [dict get $end_cells $name] &&
      [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
  }
}
set fixed_changed 0
foreach before $start_fixed after [fixed_state] {
  if {$before ne $after} {
    puts "eco: changed: $before -> $after"
    incr fixed_changed
  }
}
if {$fixed_changed} {
  error "eco: $fixed_changed items of the outline, pins, pads, macros or the partition's connections changed"
}
set changed [expr {[llength $added] + [llength $removed] + [llength $resized]}]
set share [expr {100.0 * $changed / [dict size $start_cells]}]
set out [open $::reports/5_eco.changes.rpt w]
puts $out [format "placed cells at the start, fill aside: %d" [dict size $start_cells]]
puts $out [format "added %d, removed %d, resized %d: %d changed, %.2f%%" \
  [llength $added] [llength $removed] [llength $resized] $changed $share]
puts $out "unchanged cells moved: $moved"
puts $out "outline, pins, pads, macros and the partition's connections: unchanged"

foreach {title items} [list added $added removed $removed resized $resized] {
  puts $out "\n$title"
  foreach item [lsort $items] {
    puts $out "  $item"
  }
}
close $out

if {$share >= $::env(ECO_CHANGE_LIMIT_PCT)} {
  error [format "eco: %.2f%% of the cells changed, at or above the limit of %s%%" $share $::env(ECO_CHANGE_LIMIT_PCT)]
}

estimate_parasitics -global_routing
set figures [concat [list cells_start [dict size $start_cells] cells_added [llength $added] \
  cells_removed [llength $removed] cells_resized [llength $resized] cells_changed_pct [format %.2f $share] \
  cells_moved $moved fixed_changed $fixed_changed \
  router_violations $violations antenna_violations $antennas] \
  [timing_figures func] [timing_figures shift] [area_figures]]
write_metrics $::reports/5_eco.metrics $figures
puts "eco: [join $figures { }]"

write_checkpoint_files 5_route
