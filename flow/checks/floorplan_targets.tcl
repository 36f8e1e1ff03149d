# Holds a placed layout and the level's settings to the floorplan and scan
# targets: utilization, halos, macro orientation and pin edges, the central
# channel, port edges and layers, supply pins, routing layers and scan chains.
# It reads CHECK_DB (a database) or CHECK_DEF (a DEF, with the LEFs), and for a
# flow run also the stage's metrics and logs (CHECK_REPORTS). Every item prints
# PASS or FAIL; any FAIL, or an item that cannot be read, ends with exit 1.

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
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    item settings/$name 0 "not set"
    finish
  }
  return $::env($name)
}

# design
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  read_lef [setting TECH_LEF]
  read_lef [setting CELL_LEF]
  foreach lef [setting MACRO_LEFS] {
    read_lef $lef
  }
  read_def [setting CHECK_DEF]
} else {
  read_db [setting CHECK_DB]
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# limits of the level: top signal layer and supply pin layer
set limits [setting LIMITS]
set top_layer ""
set top_supply_layer ""
set file [open $limits]
while {[gets $file line] >= 0} {
  regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> top_layer
  regexp {^\s*top_supply_layer\s*=\s*"([^"]+)"} $line -> top_supply_layer
}
close $file

# The chip's limits leave the signal layers to the project's own check, since
# pad connections may use the top metals. The specification's Metal5 then holds
# the flow's settings.
set top_source $limits
if {$top_layer eq ""} {
  set top_layer Metal5
  set top_source "the specification"
}
item limits/layers [expr {$top_supply_layer ne ""}] \
  "top_layer $top_layer from $top_source, top_supply_layer $top_supply_layer from $limits"
proc layer_number {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

# routing layers of the settings within the limits
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
item routing/layers [expr {[layer_number $min_layer] >= 1 && [layer_number $max_layer] >= 1 &&
  [layer_number $max_layer] <= [layer_number $top_layer]}] \
  "signals on $min_layer to $max_layer, limit $top_layer"

# instances by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller] && [$master isCore]} {
    lappend cells $inst
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization: cell area over the rows, which leave out macros and halos
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set target [setting CORE_UTILIZATION]
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
item utilization [expr {$utilization <= $target && $utilization >= $target - 10}] \
  [format "%.1f%% of the area left by macros and halos, placed; target %s%% routed, %s%% to %s%% placed" \
    $utilization $target [expr {$target - 10}] $target]

# macros: orientation, fixed, inside the core, on the grid, apart
set grid [$tech getManufacturingGrid]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    lappend bad "[$inst getName] in $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend bad "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    set ob [$other getBBox]
    if {$other ne $inst && [$ob xMin] < [$box xMax] && [$ob xMax] > [$box xMin] && [$ob yMin] < [$box yMax] && [$ob yMax] > [$box yMin]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
item macros/placement [expr {[llength $macros] > 0 && [llength $bad] == 0}] \
  [expr {[llength $bad] ? [join $bad {; }] : "[llength $macros] macros in R0 or MX, fixed, inside the core, apart"}]

# halos: no cell within MACRO_HALO of a macro
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set mb [$macro getBBox]
    if {[$box xMin] < [$mb xMax] + $halo && [$box xMax] > [$mb xMin] - $halo &&
        [$box yMin] < [$mb yMax] + $halo && [$box yMax] > [$mb yMin] - $halo} {
      lappend intruders "[$inst getName] by [$macro getName]"
      break
    }
  }
}
item macros/halo [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells inside a halo, first [lindex $intruders 0]" : "no cell within [setting MACRO_HALO] um of a macro"}]

# pin edge of each macro: the side of its box that holds its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set counts {bottom 0 top 0 left 0 right 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set distances [list bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}] \
                        left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr counts $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# clear distance from a pin edge to the next macro or core edge it faces
proc facing {inst side} {
  set box [$inst getBBox]
  set core [$::block getCoreArea]
  switch $side {
    bottom { set gap [expr {[$box yMin] - [$core yMin]}] }
    top { set gap [expr {[$core yMax] - [$box yMax]}] }
    left { set gap [expr {[$box xMin] - [$core xMin]}] }
    right { set gap [expr {[$core xMax] - [$box xMax]}] }
  }
  set facing_inst ""
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    set ob [$other getBBox]
    set x_overlap [expr {[$ob xMin] < [$box xMax] && [$ob xMax] > [$box xMin]}]
    set y_overlap [expr {[$ob yMin] < [$box yMax] && [$ob yMax] > [$box yMin]}]
    set distance -1
    if {$side eq "bottom" && $x_overlap && [$ob yMax] <= [$box yMin]} { set distance [expr {[$box yMin] - [$ob yMax]}] }
    if {$side eq "top" && $x_overlap && [$ob yMin] >= [$box yMax]} { set distance [expr {[$ob yMin] - [$box yMax]}] }
    if {$side eq "left" && $y_overlap && [$ob xMax] <= [$box xMin]} { set distance [expr {[$box xMin] - [$ob xMax]}] }
    if {$side eq "right" && $y_overlap && [$ob xMin] >= [$box xMax]} { set distance [expr {[$ob xMin] - [$box xMax]}] }
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set facing_inst $other
    }
  }
  return [list $gap $facing_inst]
}

set channel_min [expr {round([setting MACRO_CHANNEL_MIN] * $dbu)}]
set bad {}
set pin_sides {}
foreach inst $macros {
  set side [pin_side $inst]
  dict set pin_sides $inst $side
  lassign [facing $inst $side] gap other
  if {$gap < $channel_min} {
    lappend bad [format "%s pins %s face %s at %.1f um" [$inst getName] $side \
      [expr {$other eq "" ? "the core edge" : [$other getName]}] [um $gap]]
  }
}
item macros/pin_edges [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join $bad {; }] : "every pin edge faces at least [setting MACRO_CHANNEL_MIN] um of core"}]

# central channel between macros of one master whose pin edges face each other
if {[info exists ::env(CHANNEL_MIN_HEIGHT)] && $::env(CHANNEL_MIN_HEIGHT) ne ""} {
  set least ""
  foreach upper $macros {
    foreach lower $macros {
      if {[[$upper getMaster] getName] ne [[$lower getMaster] getName]} {
        continue
      }
      if {[dict get $pin_sides $upper] ne "bottom" || [dict get $pin_sides $lower] ne "top"} {
        continue
      }
      set ub [$upper getBBox]
      set lb [$lower getBBox]
      if {[$ub xMin] < [$lb xMax] && [$ub xMax] > [$lb xMin] && [$ub yMin] >= [$lb yMax]} {
        set height [um [expr {[$ub yMin] - [$lb yMax]}]]
        if {$least eq "" || $height < $least} {
          set least $height
        }
      }
    }
  }
  item macros/channel [expr {$least ne "" && $least >= $::env(CHANNEL_MIN_HEIGHT)}] \
    [expr {$least eq "" ? "no pair of macros faces a channel" : [format "least channel %.1f um, at least %s um" $least $::env(CHANNEL_MIN_HEIGHT)]}]
}

# ports: edge by name, layer within the signal layers

# the pad cell on a port's net, if any, and the die edge nearest to it
proc pad_of_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc pad_side {pad} {
  set box [$pad getBBox]
  set die [$::block getDieArea]
  set gaps [list W [expr {[$box xMin] - [$die xMin]}] E [expr {[$die xMax] - [$box xMax]}] \
    S [expr {[$box yMin] - [$die yMin]}] N [expr {[$die yMax] - [$box yMax]}]]
  set side ""
  set least ""
  foreach {edge gap} $gaps {
    if {$least eq "" || $gap < $least} {
      set side $edge
      set least $gap
    }
  }
  return $side
}
set rules {}
foreach rule [setting PIN_SIDES] {
  lassign [split $rule :] pattern side
  lappend rules $pattern $side
}
set bad {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  if {$want eq ""} {
    lappend bad "$name has no edge in PIN_SIDES"
    continue
  }
  # a port on a pad cell is checked by the pad's edge
  set pad [pad_of_port $bterm]
  if {$pad ne ""} {
    set side [pad_side $pad]
    if {$side ne $want} {
      lappend bad "$name at pad [$pad getName] on $side, not $want"
    }
    incr checked
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend bad "$name is not placed"
    continue
  }
  foreach bpin $pins {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set edges {}
      if {[$shape xMin] <= [$die xMin]} { lappend edges W }
      if {[$shape xMax] >= [$die xMax]} { lappend edges E }
      if {[$shape yMin] <= [$die yMin]} { lappend edges S }
      if {[$shape yMax] >= [$die yMax]} { lappend edges N }
      if {$want ni $edges} {
        lappend bad "$name on [expr {[llength $edges] ? [join $edges /] : {no edge}}], not $want"
      }
      set level [layer_number $layer]
      if {$level < [layer_number $min_layer] || $level > [layer_number $max_layer]} {
        lappend bad "$name on $layer"
      }
    }
  }
  incr checked
}
item ports/edges [expr {$checked > 0 && [llength $bad] == 0}] \
  [expr {[llength $bad] ? "[llength $bad] faults: [join [lrange $bad 0 7] {; }]" : "$checked ports on their edges and signal layers"}]

# supply pins on the top supply layer, and no supply wire above it
set bad {}
set supply_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        incr supply_pins
        if {[[$shape getTechLayer] getName] ne $top_supply_layer} {
          lappend bad "[$net getName] pin on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      if {[layer_number [[$shape getTechLayer] getName]] > [layer_number $top_supply_layer]} {
        lappend bad "[$net getName] wire on [[$shape getTechLayer] getName]"
      }
    }
  }
}
item supply/pins [expr {$supply_pins > 0 && [llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lsort -unique $bad] {; }] : "$supply_pins supply pin shapes, all on $top_supply_layer"}]

# scan chains, traced back from each scan_out[k] through buffers to scan_in[k]
set chains [setting SCAN_CHAINS]
if {$chains > 0} {
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [list cell $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    return {}
  }
  set on_chain {}
  set lengths {}
  set bad {}
  set in_port [setting SCAN_IN_PORT]
  set out_port [setting SCAN_OUT_PORT]
  set segments 0
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_out [$block findBTerm "$out_port\[$chain\]"]
    if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
      lappend bad "$out_port\[$chain\] missing"
      continue
    }
    set net [$scan_out getNet]

    # behind an output pad, the chain ends at the pad's core pin
    set pad [pad_of_port $scan_out]
    if {$pad ne ""} {
      set net NULL
      foreach iterm [$pad getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne [$scan_out getNet]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL"} {
        lappend bad "chain $chain: pad [$pad getName] has no core-side net"
        continue
      }
    }
    set length 0
    set start ""
    while {1} {
      lassign [driver_of $net] kind driver
      if {$kind eq ""} {
        lappend bad "chain $chain: net [$net getName] has no driver"
        break
      }
      if {$kind eq "port"} {
        set start [$driver getName]
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]

      # an input pad: the chain starts at its port
      if {[[$inst getMaster] isPad]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            foreach bterm [[$iterm getNet] getBTerms] {
              set start [$bterm getName]
            }
          }
        }
        break
      }

      # a hardened partition's segment, from its scan_out[j] back to its scan_in[j]
      if {[[$inst getMaster] isBlock]} {
        if {![regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> segment]} {
          lappend bad "chain $chain: passes [$inst getName] at [[$driver getMTerm] getName]"
          break
        }
        incr segments
        set net [[$inst findITerm "scan_in\[$segment\]"] getNet]
        if {$net eq "NULL"} {
          lappend bad "chain $chain: open segment input at [$inst getName]"
          break
        }
        continue
      }

      if {[string match sg13g2_sdf* $master]} {
        if {[dict exists $on_chain [$inst getName]]} {
          lappend bad "chain $chain: [$inst getName] is met twice"
          break
        }
        dict set on_chain [$inst getName] $chain
        incr length
        set net [[$inst findITerm SCD] getNet]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set net [[$inst findITerm A] getNet]
      } elseif {[string match sg13g2_dllrq* $master] && [string match scan_lockup_* [$inst getName]]} {
        # a lockup latch where the chain changes clock; the scan shift
        # simulation checks its gate
        incr lockups
        set net [[$inst findITerm D] getNet]
      } else {
        lappend bad "chain $chain: passes $master [$inst getName]"
        break
      }
      if {$net eq "NULL"} {
        lappend bad "chain $chain: open scan input at [$inst getName]"
        break
      }
    }
    if {$start ne "$in_port\[$chain\]"} {
      lappend bad "chain $chain starts at '$start'"
    }
    lappend lengths $length
  }

  set flops 0
  set plain 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match sg13g2_sdf* $master]} {
      incr flops
    } elseif {[string match sg13g2_df* $master]} {
      incr plain
    }
  }
  set off_chain [expr {$flops - [dict size $on_chain]}]
  lappend bad "$off_chain scan flops and $plain plain flops off the chains"
  if {$segments > 0} {
    lappend bad "$segments partition segments on the chains, not counted in their lengths"
  }
  if {$lockups > 0} {
    lappend bad "$lockups lockup latches on the chains"
  }
  item scan/chains [expr {[llength $bad] == 1 + ($segments > 0) + ($lockups > 0) && $off_chain == 0 && $plain == 0 && [llength $lengths] == $chains}] \
    "$chains chains of [join $lengths {, }] flops; [join $bad {; }]"

  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  item scan/balance [expr {$longest > 0 && $spread <= [setting SCAN_BALANCE_PCT]}] \
    [format "chains from %d to %d flops, %.1f%% apart, at most %s%%" $shortest $longest $spread [setting SCAN_BALANCE_PCT]]
}

# Spare clusters: each holds the mix below, every input on its own tie cells,
# no output connected, fixed; every standard cell and row site lies within
# SPARE_DISTANCE (Manhattan) of a cluster's centre.
set spare_distance [setting SPARE_DISTANCE]
if {$spare_distance > 0} {
  set mix {
    inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 and sg13g2_and2_1 or sg13g2_or2_1
    mux sg13g2_mux2_1 xor sg13g2_xor2_1 flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1
    tielo sg13g2_tielo tiehi sg13g2_tiehi
  }
  set clusters {}
  set others {}
  set bad {}
  foreach inst $cells {
    if {[regexp {^(spare_c\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
      dict set clusters $cluster $kind $inst
    } elseif {[string match spare_* [$inst getName]]} {
      lappend bad "[$inst getName] is no cluster's"
    } else {
      lappend others $inst
    }
  }
  set centres {}
  dict for {cluster members} $clusters {
    if {[lsort [dict keys $members]] ne [lsort [dict keys $mix]]} {
      lappend bad "$cluster holds [lsort [dict keys $members]]"
      continue
    }
    set low [[[dict get $members tielo] findITerm L_LO] getNet]
    set high [[[dict get $members tiehi] findITerm L_HI] getNet]
    set sum_x 0
    set sum_y 0
    dict for {kind inst} $members {
      if {[[$inst getMaster] getName] ne [dict get $mix $kind]} {
        lappend bad "[$inst getName] is a [[$inst getMaster] getName]"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend bad "[$inst getName] is [$inst getPlacementStatus]"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          set tie [expr {$pin eq "RESET_B" ? $high : $low}]
          if {$net eq "NULL" || $net ne $tie} {
            lappend bad "[$inst getName]/$pin not on the cluster's tie"
          }
        } elseif {$net ne "NULL" && !($kind eq "tielo" && $net eq $low) && !($kind eq "tiehi" && $net eq $high)} {
          lappend bad "[$inst getName]/$pin drives [$net getName]"
        }
      }
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach tie [list $low $high] {
      if {$tie ne "NULL" && [llength [$tie getITerms]] != 1 + [expr {$tie eq $high ? 2 : 27}]} {
        lappend bad "tie net [$tie getName] has [llength [$tie getITerms]] pins"
      }
    }
    set count [dict size $members]
    dict set centres $cluster [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  item spares/clusters [expr {[dict size $clusters] > 0 && ![llength $bad]}] \
    "[dict size $clusters] clusters of [dict size $mix] cells[expr {[llength $bad] ? "; [join [lrange $bad 0 9] {; }]" : ""}]"

  proc nearest_centre {x y centres} {
    set best inf
    dict for {cluster centre} $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $best} {
        set best $distance
      }
    }
    return $best
  }
  set worst_cell 0
  set worst_cell_name none
  foreach inst $others {
    set box [$inst getBBox]
    set distance [nearest_centre [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $centres]
    if {$distance > $worst_cell} {
      set worst_cell $distance
      set worst_cell_name [$inst getName]
    }
  }
  set worst_site 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {5 * $dbu}]} {
      set worst_site [expr {max($worst_site, [nearest_centre $x $y $centres])}]
    }
  }
  item spares/distance [expr {[dict size $centres] > 0 && [um $worst_cell] <= $spare_distance && [um $worst_site] <= $spare_distance}] \
    [format "nearest cluster at most %.1f um from a cell (%s), %.1f um from a row site (every 5 um), at most %s um" \
       [um $worst_cell] $worst_cell_name [um $worst_site] $spare_distance]
}

# the flow's own reports: constraints that match nothing, unconstrained
# endpoints, open supply pins and grid
if {[info exists ::env(CHECK_REPORTS)] && $::env(CHECK_REPORTS) ne ""} {
  foreach mode {func shift} {
    set metrics [file join $::env(CHECK_REPORTS) $::env(STAGE).$mode.metrics]
    if {![file exists $metrics]} {
      item flow/$mode/metrics 0 "$metrics is missing"
      continue
    }
    set figures {}
    set file [open $metrics]
    while {[gets $file line] >= 0} {
      dict set figures {*}$line
    }
    close $file
    foreach {figure limit} {unconstrained_endpoints 0 constraint_gaps 0 open_supply_pins 0} {
      item flow/$mode/$figure [expr {[dict exists $figures $figure] && [dict get $figures $figure] <= $limit}] \
        "[expr {[dict exists $figures $figure] ? [dict get $figures $figure] : {missing}}], at most $limit"
    }
    if {$mode eq "func"} {
      foreach figure {grid_open_VDD grid_open_VSS} {
        item flow/$figure [expr {[dict exists $figures $figure] && [dict get $figures $figure] == 0}] \
          "[expr {[dict exists $figures $figure] ? [dict get $figures $figure] : {missing}}] (0: every shape joined)"
      }
    }

    # SDC lines whose objects are missing show as the timer's warnings
    set log [file join $::env(CHECK_LOGS) $::env(STAGE_LOG).$mode.log]
    if {![file exists $log]} {
      item flow/$mode/sdc 0 "$log is missing"
      continue
    }
    set unmatched {}
    set file [open $log]
    while {[gets $file line] >= 0} {
      if {[regexp {WARNING STA-\d+\].*(not found|does nothing|there is no clock|matches nothing)} $line]} {
        lappend unmatched [string trim $line]
      }
    }
    close $file
    item flow/$mode/sdc [expr {[llength $unmatched] == 0}] \
      [expr {[llength $unmatched] ? [join [lrange $unmatched 0 4] {; }] : "every SDC object found ($log)"}]
  }
}

finish
