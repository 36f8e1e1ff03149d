# Signal wiring above the top signal layer, only at the pad connections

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

set def [setting SIGNAL_DEF]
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
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]

# layers above the top signal layer, in the technology's order
set top_name [setting SIGNAL_TOP_LAYER]
set top_layer [$tech findLayer $top_name]
if {$top_layer eq "NULL"} {
  item settings/SIGNAL_TOP_LAYER 0 "no layer $top_name in the technology"
  finish
}
set top_number [$top_layer getNumber]
foreach layer [$tech getLayers] {
  set above($layer) [expr {[$layer getNumber] > $top_number}]
}

# The kit's bond pad is a COVER macro and its I/O cells are PAD macros.
# Corners and fillers (PAD SPACER) carry no signal and are left out.
set outlines {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match COVER* $type]} {
    set role($inst) bond
  } elseif {[string match PAD* $type] && $type ne "PAD_SPACER"} {
    set role($inst) pad
  } else {
    continue
  }
  set box [$inst getBBox]
  lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# what is left of a box outside the outlines, cut into rectangles
proc uncovered {box outlines} {
  set pieces [list $box]
  foreach outline $outlines {
    lassign $outline left bottom right top
    set rest {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} {
        lappend rest $piece
        continue
      }
      if {$x0 < $left} { lappend rest [list $x0 $y0 $left $y1] }
      if {$x1 > $right} { lappend rest [list $right $y0 $x1 $y1] }
      set cx0 [expr {max($x0, $left)}]
      set cx1 [expr {min($x1, $right)}]
      if {$y0 < $bottom} { lappend rest [list $cx0 $y0 $cx1 $bottom] }
      if {$y1 > $top} { lappend rest [list $cx0 $top $cx1 $y1] }
    }
    set pieces $rest
  }
  return $pieces
}

# A pad connection joins bond pads and pad cells, at least one of each,
# and no other instance.
proc pad_net {net} {
  set roles {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![info exists ::role($inst)]} {
      return 0
    }
    lappend roles $::role($inst)
  }
  return [expr {"bond" in $roles && "pad" in $roles}]
}

set printed_limit 50
set unprinted 0
proc judge {net is_pad what box {undecided ""}} {
  incr ::high_shapes
  if {$is_pad} {
    incr ::pad_shapes
  }
  set reasons {}
  if {!$is_pad} {
    lappend reasons "on a net that is no pad connection"
  }
  if {$undecided ne ""} {
    if {$is_pad} {
      lappend reasons $undecided
    }
  } elseif {[llength [uncovered $box $::outlines]]} {
    lappend reasons "outside the bond pads and pad cells"
  }
  if {![llength $reasons]} {
    return
  }
  if {$::failed >= $::printed_limit} {
    incr ::unprinted
    return
  }
  lassign $box x0 y0 x1 y1
  item layers/[$net getName] 0 [format "%s at %.3f %.3f um %s" $what \
    [expr {($x0 + $x1) / 2 / $::dbu}] [expr {($y0 + $y1) / 2 / $::dbu}] [join $reasons " and "]]
}
proc via_name {via} {
  return "via [$via getName] ([[$via getBottomLayer] getName] to [[$via getTopLayer] getName])"
}
proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

set nets 0
set pad_nets 0
set shapes 0
set high_shapes 0
set pad_shapes 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  set is_pad [pad_net $net]
  incr pad_nets $is_pad

  # routed wires and vias
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        incr shapes
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {$above([$via getTopLayer])} {
            judge $net $is_pad [via_name $via] [box_of $shape]
          }
        } elseif {$above([$shape getTechLayer])} {
          judge $net $is_pad "[[$shape getTechLayer] getName] wire" [box_of $shape]
        }
      }
    }

    # The path walk skips patches (DEF RECT), and the decoder gives only
    # their layer and anchor point. A patch above the top layer therefore
    # fails, even on a pad connection.
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_RECT} {
        incr shapes
        set layer [$decoder getLayer]
        if {$above($layer)} {
          lassign [$decoder getPoint] x y
          judge $net $is_pad "[$layer getName] patch" [list $x $y $x $y] "whose extent the database does not give"
        }
      }
    }
  }

  # special wiring, which holds the pad connections
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$above([$via getTopLayer])} {
          judge $net $is_pad [via_name $via] [box_of $box]
        }
      } elseif {$above([$box getTechLayer])} {
        judge $net $is_pad "[[$box getTechLayer] getName] wire" [box_of $box]
      }
    }
  }

  # port shapes
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr shapes
        if {$above([$box getTechLayer])} {
          judge $net $is_pad "[[$box getTechLayer] getName] shape of port [$bterm getName]" [box_of $box]
        }
      }
    }
  }
}

if {$unprinted} {
  item layers/more 0 "$unprinted more shapes fail as above, not printed"
}
item signal_shapes [expr {$shapes > 0}] \
  "$nets signal nets with $shapes shapes, $high_shapes above $top_name, $pad_shapes of them on the $pad_nets pad connections"

finish
