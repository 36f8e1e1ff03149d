# Chip power grid: core ring fed by the supply pads, straps, rails, SRAM and partition grids

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The ring sits in the gap between the pad ring and the core, and
# the supply pad straps below join it to the pads. TopMetal1 runs upright and
# TopMetal2 across the core, down to the Metal1 rails of the rows. The ring's
# wires are 10 um wide and run the length of each side, so the kit's spacing
# of TopMetal2 lines wider than 5 um over a run of more than 50 um, 5 um,
# holds between them; it is kept on TopMetal1 too.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid. VDD!, VDDARRAY! and VSS! run upright on Metal4. Metal5 straps
# across each SRAM reach them and the TopMetal1 straps above. A 24 um pitch puts
# a VDD strap over the periphery's VDD! pins, which cover only the 39 um at the
# pin edge, whichever way the SRAM faces.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams [$inst getName]
  }
}
define_pdn_grid -name sram -macro -instances $srams -halo 2.0 -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partition grid. fft_engine brings its own grid up to TopMetal1 supply pins,
# and the TopMetal2 straps of the core grid cross it.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fft_engine"} {
    lappend partitions [$inst getName]
  }
}
define_pdn_grid -name partition -macro -instances $partitions -halo 2.0 -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# A first build places the ring for the supply pad straps below. Not yet
# joined to the pads, it is reported cut off from them (PSM-9098).
pdngen -dont_add_pins

# Supply pad straps. Each VDD and VSS pad joins the ring of its net by one
# strap onto its own pin, centred on the pad, and no other pad cell joins the
# ring. The pad cells' rails of the two nets run round the whole pad ring, so
# joined at every cell they would carry part of the core current, and a pad's
# current would reach the ring through the rails of the cells beside it. A
# strap is at most 20 um wide, since TopMetal over 30 um wide needs slits, and
# keeps 5 um, the wide-line spacing of TopMetal2, from other nets beside it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strap_max [expr {round(20.0 * $dbu)}]
set strap_min [expr {round(10.0 * $dbu)}]
set clearance [expr {round(5.0 * $dbu)}]
set via_enclosure [expr {round(0.6 * $dbu)}]
set snap [expr {round(0.01 * $dbu)}]
set strap_layers {TopMetal2 TopMetal1}
set cut_layer [$tech findLayer TopVia2]
set supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}

# A box seen from one side of the core: {along0 along1 depth0 depth1}, the
# depth growing toward the pads, and back to die coordinates
proc side_box {side x0 y0 x1 y1} {
  switch $side {
    E {list $y0 $y1 $x0 $x1}
    W {list $y0 $y1 [expr {-$x1}] [expr {-$x0}]}
    N {list $x0 $x1 $y0 $y1}
    S {list $x0 $x1 [expr {-$y1}] [expr {-$y0}]}
  }
}

proc die_box {side a0 a1 d0 d1} {
  switch $side {
    E {list $d0 $a0 $d1 $a1}
    W {list [expr {-$d1}] $a0 [expr {-$d0}] $a1}
    N {list $a0 $d0 $a1 $d1}
    S {list $a0 [expr {-$d1}] $a1 [expr {-$d0}]}
  }
}

proc core_side {inst} {
  set box [$inst getBBox]
  if {[$box xMin] >= [$::core xMax]} {
    return E
  } elseif {[$box xMax] <= [$::core xMin]} {
    return W
  } elseif {[$box yMin] >= [$::core yMax]} {
    return N
  } elseif {[$box yMax] <= [$::core yMin]} {
    return S
  }
  error "grid: pad [$inst getName] overlaps the core"
}

# {layer x0 y0 x1 y1} of each pin shape of an instance on the strap layers
proc pin_shapes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $::strap_layers} {
        continue
      }
      set corner0 [odb::new_Point [$box xMin] [$box yMin]]
      set corner1 [odb::new_Point [$box xMax] [$box yMax]]
      $transform apply $corner0
      $transform apply $corner1
      lappend shapes [list [$layer getName] \
        [expr {min([$corner0 x], [$corner1 x])}] [expr {min([$corner0 y], [$corner1 y])}] \
        [expr {max([$corner0 x], [$corner1 x])}] [expr {max([$corner0 y], [$corner1 y])}]]
    }
  }
  return $shapes
}

# {layer x0 y0 x1 y1} of the supply wiring: wires on their layer, vias on
# their cut layer and both metals
proc wiring_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set bottom [$via getBottomLayer]
        set layers [list [$bottom getName] [[$bottom getUpperLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $::strap_layers || $layer eq "TopVia2"} {
          lappend shapes [list $layer {*}$rect]
        }
      }
    }
  }
  return $shapes
}

# spans less the interval lo to hi
proc cut_span {spans lo hi} {
  set kept {}
  foreach span $spans {
    lassign $span a b
    if {$hi <= $a || $lo >= $b} {
      lappend kept $span
      continue
    }
    if {$lo > $a} {
      lappend kept [list $a $lo]
    }
    if {$hi < $b} {
      lappend kept [list $hi $b]
    }
  }
  return $kept
}

# Array of TopVia2 cuts centred in a box, on a 10 nm grid
proc via_array {swire x0 y0 x1 y1} {
  set snap $::snap
  set cut [$::cut_layer getWidth]
  set space [$::cut_layer getSpacing]
  set pitch [expr {$cut + $space}]
  set cols [expr {($x1 - $x0 - 2 * $::via_enclosure - $snap + $space) / $pitch}]
  set rows [expr {($y1 - $y0 - 2 * $::via_enclosure - $snap + $space) / $pitch}]
  if {$cols < 1 || $rows < 1} {
    return 0
  }
  set x_enclosure [expr {(($x1 - $x0 - $snap - $cols * $pitch + $space) / 2) / $snap * $snap}]
  set y_enclosure [expr {(($y1 - $y0 - $snap - $rows * $pitch + $space) / 2) / $snap * $snap}]
  set name "supply_pad_via_${cols}_${rows}_${x_enclosure}_${y_enclosure}"
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $::block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$::tech findLayer TopMetal1]
    $params setCutLayer $::cut_layer
    $params setTopLayer [$::tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    $via setViaParams $params
  }
  set x [expr {($x0 + $x1) / (2 * $snap) * $snap}]
  set y [expr {($y0 + $y1) / (2 * $snap) * $snap}]
  odb::dbSBox_create $swire $via $x $y STRIPE
  return [expr {$cols * $rows}]
}

# Strap from the ring of a pad's net to the pad's pin on the core side, as
# {pad net side layer ring_layer p0 p1 d0 d1 crossings}: its span along the
# side and from the ring to the pin, and where it meets the ring or the pin on
# the other layer. It takes TopMetal2 unless the other net's ring or pin lies
# across its path on that layer, and then TopMetal1. The other net's core
# straps give way to it, unless it lies on its own ring's layer.
proc plan_pad_strap {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set side [core_side $inst]
  set pad_box [$inst getBBox]
  lassign [side_box $side [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]] \
    pad_a0 pad_a1 pad_d0 pad_d1

  # nearest ring wire of the net on this side
  set ring {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      lassign [side_box $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]] a0 a1 d0 d1
      if {$d1 > $pad_d0 || $a1 <= $pad_a0 || $a0 >= $pad_a1 || $a1 - $a0 <= $d1 - $d0} {
        continue
      }
      if {$ring eq {} || $d1 > [lindex $ring 4]} {
        set ring [list [[$box getTechLayer] getName] $a0 $a1 $d0 $d1]
      }
    }
  }
  if {$ring eq {}} {
    error "grid: no ring of [$net getName] faces pad [$inst getName]"
  }

  # the pin's shapes in the core-side half of the pad, nearest first
  set targets {}
  foreach shape [pin_shapes $iterm] {
    lassign $shape layer x0 y0 x1 y1
    lassign [side_box $side $x0 $y0 $x1 $y1] a0 a1 d0 d1
    if {$d0 < ($pad_d0 + $pad_d1) / 2} {
      lappend targets [list $layer $a0 $a1 $d0 $d1]
    }
  }
  set targets [lsort -integer -index 3 $targets]

  # the other net's rings and pins, and all its other wiring
  set fixed {}
  set wiring {}
  foreach other [$::block getNets] {
    if {$other eq $net || [$other getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] eq "RING"} {
          lappend fixed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend wiring {*}[wiring_shapes $other]
  }
  foreach other [$inst getITerms] {
    if {[$other getNet] ne $net} {
      lappend fixed {*}[pin_shapes $other]
    }
  }

  # the widest strap allowed in a free span, nearest the pin's centre
  foreach layer $::strap_layers {
    set target [lsearch -inline -index 0 $targets $layer]
    if {$target eq {}} {
      set target [lindex $targets 0]
    }
    if {$target eq {}} {
      error "grid: pad [$inst getName] has no pin of [$net getName] on the core side"
    }
    lassign $target target_layer target_a0 target_a1 target_d0 target_d1
    set a0 [expr {max($target_a0, $pad_a0 + $::clearance, [lindex $ring 1])}]
    set a1 [expr {min($target_a1, $pad_a1 - $::clearance, [lindex $ring 2])}]
    set d0 [lindex $ring 3]
    set d1 $target_d1
    set blockers $fixed
    if {$layer eq [lindex $ring 0]} {
      lappend blockers {*}$wiring
    }
    set spans [list [list $a0 $a1]]
    set spacing [[$::tech findLayer $layer] getSpacing]
    foreach shape $blockers {
      lassign $shape blocker_layer x0 y0 x1 y1
      if {$blocker_layer ne $layer} {
        continue
      }
      lassign [side_box $side $x0 $y0 $x1 $y1] b0 b1 e0 e1
      if {$e1 + $spacing > $d0 && $e0 - $spacing < $d1} {
        set spans [cut_span $spans [expr {$b0 - $::clearance}] [expr {$b1 + $::clearance}]]
      }
    }
    set centre [expr {($target_a0 + $target_a1) / 2}]
    set strap {}
    foreach span $spans {
      lassign $span s0 s1
      set s0 [expr {($s0 + $::snap - 1) / $::snap * $::snap}]
      set width [expr {min($s1 - $s0, $::strap_max) / $::snap * $::snap}]
      if {$width < $::strap_min} {
        continue
      }
      set p0 [expr {max($s0, min($s1 - $width, $centre - $width / 2)) / $::snap * $::snap}]
      set offset [expr {abs($p0 + $width / 2 - $centre)}]
      if {$strap eq {} || $offset < [lindex $strap 2]} {
        set strap [list $p0 [expr {$p0 + $width}] $offset]
      }
    }
    if {$strap ne {}} {
      break
    }
  }
  if {$strap eq {}} {
    error "grid: no free path from the ring to pad [$inst getName]"
  }

  lassign $strap p0 p1
  set crossings {}
  if {[lindex $ring 0] ne $layer} {
    lappend crossings [list $p0 $p1 {*}[lrange $ring 3 4]]
  }
  if {$target_layer ne $layer} {
    lappend crossings [list [expr {max($p0, $target_a0)}] [expr {min($p1, $target_a1)}] $target_d0 $target_d1]
  }
  return [list [$inst getName] [$net getName] $side $layer [lindex $ring 0] $p0 $p1 $d0 $d1 $crossings]
}

proc draw_pad_strap {plan} {
  lassign $plan inst net side layer ring_layer p0 p1 d0 d1
  set swire [odb::dbSWire_create [$::block findNet $net] ROUTED]
  odb::dbSBox_create $swire [$::tech findLayer $layer] {*}[die_box $side $p0 $p1 $d0 $d1] STRIPE
}

# TopVia2 where the strap meets the ring or pin on the other layer, clear of
# the cuts that the grid has there already
proc pad_strap_vias {plan} {
  lassign $plan inst net side layer ring_layer p0 p1 d0 d1 crossings
  set net [$::block findNet $net]
  set own_cuts {}
  foreach shape [wiring_shapes $net] {
    if {[lindex $shape 0] eq "TopVia2"} {
      lappend own_cuts [side_box $side {*}[lrange $shape 1 end]]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set cuts 0
  foreach crossing $crossings {
    lassign $crossing c0 c1 c2 c3
    set spans [list [list $c0 $c1]]
    foreach box $own_cuts {
      lassign $box b0 b1 e0 e1
      if {$b1 > $c0 && $b0 < $c1 && $e1 > $c2 && $e0 < $c3} {
        set spans [cut_span $spans [expr {$b0 - $::via_enclosure}] [expr {$b1 + $::via_enclosure}]]
      }
    }
    foreach span $spans {
      incr cuts [via_array $swire {*}[die_box $side {*}$span $c2 $c3]]
    }
  }
  puts "grid: $inst ($side) joins the [$net getName] ring on $layer,\
    [format %.2f [expr {double($p1 - $p0) / $::dbu}]] um wide, $cuts TopVia2 cuts added"
}

# Straps that lie off their ring's layer are drawn before the grid is built
# again, so that the other net's core straps stop short of them; the others
# are drawn onto the finished grid, with which they merge. The first build's
# wiring goes, and the supply terminals at the bond pads stay.
set plans {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $supply_pins $master]} {
    lappend plans [plan_pad_strap $inst [dict get $supply_pins $master]]
  }
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
foreach plan $plans {
  if {[lindex $plan 3] ne [lindex $plan 4]} {
    draw_pad_strap $plan
  }
}
pdngen
foreach plan $plans {
  if {[lindex $plan 3] eq [lindex $plan 4]} {
    draw_pad_strap $plan
  }
  pad_strap_vias $plan
}
