# Spare cell clusters for later metal-only changes. Each cluster holds the
# cells below with every input on its own tie cells and no output connected.
# The clusters are placed so that every row site lies within SPARE_DISTANCE
# (Manhattan) of a cluster's centre, less SPARE_MARGIN for the cluster's own
# extent, the sampling and legalization. The caller legalizes and fixes them.

set spare_mix {
  inv0 sg13g2_inv_1 inv1 sg13g2_inv_1
  nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
  and sg13g2_and2_1 or sg13g2_or2_1
  mux sg13g2_mux2_1 xor sg13g2_xor2_1
  flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1
  tielo sg13g2_tielo tiehi sg13g2_tiehi
}

# the cells' rows within a cluster: row offset and order from the west
set spare_rows {
  0 {flop0 tielo inv0 nand0 nor0}
  1 {flop1 tiehi inv1 nand1 nor1}
  -1 {and or mux xor}
}

set dbu [$::block getDbUnitsPerMicron]
set reach [expr {($::env(SPARE_DISTANCE) - $::env(SPARE_MARGIN)) * $dbu}]

# sample points along the rows, every fifth row and every 20 um
set row_height 0
set samples {}
set row_list [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [$::block getRows]]
set row_index 0
foreach row $row_list {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  if {$row_index % 5 == 0 || $row eq [lindex $row_list end]} {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {20 * $dbu}]} {
      lappend samples [list $x $y]
    }
    lappend samples [list [$box xMax] $y]
  }
  incr row_index
}
set sample_count [llength $samples]
set core [$::block getCoreArea]

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# nearest sample point, which puts a centre that falls into a macro or its
# halo at the edge of the rows around it
proc nearest_sample {point samples} {
  set best ""
  set best_distance inf
  foreach sample $samples {
    set distance [manhattan $point $sample]
    if {$distance < $best_distance} {
      set best $sample
      set best_distance $distance
    }
  }
  return $best
}

# Drop clusters whose samples all have another cluster in reach, those that
# reach fewest samples first.
proc prune {centres samples reach} {
  set reached_by {}
  foreach centre $centres {
    set list {}
    set index 0
    foreach sample $samples {
      if {[manhattan $sample $centre] <= $reach} {
        lappend list $index
      }
      incr index
    }
    dict set reached_by $centre $list
  }
  set count [lrepeat [llength $samples] 0]
  dict for {centre list} $reached_by {
    foreach index $list {
      lset count $index [expr {[lindex $count $index] + 1}]
    }
  }
  set order [lsort -command [list apply {{reached_by a b} {
    expr {[llength [dict get $reached_by $a]] - [llength [dict get $reached_by $b]]}
  }} $reached_by] [dict keys $reached_by]]
  set kept {}
  foreach centre $order {
    set needed 0
    foreach index [dict get $reached_by $centre] {
      if {[lindex $count $index] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $centre
    } else {
      foreach index [dict get $reached_by $centre] {
        lset count $index [expr {[lindex $count $index] - 1}]
      }
    }
  }
  return $kept
}

# Clusters for one offset of the staggered grid: grid points snapped to the
# rows, points for any sample still out of reach, then clusters that no
# sample needs are dropped.
proc cover {offset_x offset_y samples core reach} {
  set pitch_y $reach
  set pitch_x [expr {2 * $reach}]
  set centres {}
  set line 0
  for {set y [expr {[$core yMin] + $offset_y}]} {$y < [$core yMax] + $pitch_y} {incr y $pitch_y} {
    set stagger [expr {($line % 2) * $reach}]
    for {set x [expr {[$core xMin] + $offset_x + $stagger - $pitch_x}]} {$x < [$core xMax] + $pitch_x} {incr x $pitch_x} {
      set point [list $x $y]
      if {$x < [$core xMin] - $reach || $x > [$core xMax] + $reach} {
        continue
      }
      lappend centres [nearest_sample $point $samples]
    }
    incr line
  }
  set centres [lsort -unique $centres]

  # samples out of reach: add the centre that reaches most of them
  while {1} {
    set open {}
    foreach sample $samples {
      set reached 0
      foreach centre $centres {
        if {[manhattan $sample $centre] <= $reach} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend open $sample
      }
    }
    if {![llength $open]} {
      break
    }
    set best ""
    set best_count -1
    foreach candidate $samples {
      if {[manhattan $candidate [lindex $open 0]] > $reach} {
        continue
      }
      set count 0
      foreach sample $open {
        if {[manhattan $candidate $sample] <= $reach} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    lappend centres $best
  }

  prune $centres $samples $reach
}

# Greedy cover from the samples themselves: each new centre reaches most of
# the samples still open.
proc cover_greedy {samples reach} {
  set reached_by {}
  foreach candidate $samples {
    set list {}
    set index 0
    foreach sample $samples {
      if {[manhattan $candidate $sample] <= $reach} {
        lappend list $index
      }
      incr index
    }
    lappend reached_by $list
  }
  set open [lrepeat [llength $samples] 1]
  set left [llength $samples]
  set centres {}
  while {$left > 0} {
    set best -1
    set best_count 0
    set candidate 0
    foreach list $reached_by {
      set count 0
      foreach index $list {
        incr count [lindex $open $index]
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
      incr candidate
    }
    lappend centres [lindex $samples $best]
    foreach index [lindex $reached_by $best] {
      if {[lindex $open $index]} {
        lset open $index 0
        incr left -1
      }
    }
  }
  prune $centres $samples $reach
}

# the grid's offset that needs fewest clusters
set best_centres {}
set step [expr {$reach / 4}]
for {set offset_y 0} {$offset_y < $reach} {incr offset_y $step} {
  for {set offset_x 0} {$offset_x < 2 * $reach} {incr offset_x $step} {
    set centres [cover $offset_x $offset_y $samples $core $reach]
    if {![llength $best_centres] || [llength $centres] < [llength $best_centres]} {
      set best_centres $centres
      set best_offset [list $offset_x $offset_y]
    }
  }
}
set greedy_centres [cover_greedy $samples $reach]
puts "spares: [llength $best_centres] clusters from the grid, [llength $greedy_centres] from the greedy cover"
if {[llength $greedy_centres] < [llength $best_centres]} {
  set best_centres $greedy_centres
}
# Every row site within SPARE_DISTANCE less 5 um, which legalization may
# move a cluster's centre: sites out of that reach, on every row and every
# 5 um, get clusters of their own.
set fine_reach [expr {($::env(SPARE_DISTANCE) - 5) * $dbu}]
set fine {}
foreach row $row_list {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {5 * $dbu}]} {
    lappend fine [list $x $y]
  }
}
set added 0
while {1} {
  set open {}
  foreach sample $fine {
    set reached 0
    foreach centre $best_centres {
      if {[manhattan $sample $centre] <= $fine_reach} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend open $sample
    }
  }
  if {![llength $open]} {
    break
  }
  set best ""
  set best_count -1
  foreach candidate $open {
    set count 0
    foreach sample $open {
      if {[manhattan $candidate $sample] <= $fine_reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  lappend best_centres $best
  incr added
}
puts "spares: $added clusters added for row sites out of reach"

set centres [lsort -command {apply {{a b} {
  set dy [expr {[lindex $a 1] - [lindex $b 1]}]
  expr {$dy != 0 ? $dy : [lindex $a 0] - [lindex $b 0]}
}}} $best_centres]
puts "spares: [llength $centres] clusters for $sample_count row samples, reach [expr {$reach / $dbu}] um"

# cells of each cluster around its centre, ties to every input
set cluster 0
foreach centre $centres {
  set prefix [format "spare_c%02d" $cluster]
  set low [odb::dbNet_create $::block ${prefix}_low]
  set high [odb::dbNet_create $::block ${prefix}_high]
  foreach {row_offset kinds} $spare_rows {
    set width 0
    foreach kind $kinds {
      set width [expr {$width + [[$::db findMaster [dict get $spare_mix $kind]] getWidth]}]
    }
    set x [expr {[lindex $centre 0] - $width / 2}]
    set y [expr {[lindex $centre 1] - $row_height / 2 + $row_offset * $row_height}]
    foreach kind $kinds {
      set master [$::db findMaster [dict get $spare_mix $kind]]
      set inst [odb::dbInst_create $::block $master ${prefix}_$kind]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$pin eq "RESET_B"} {
          [$inst findITerm $pin] connect $high
        } else {
          [$inst findITerm $pin] connect $low
        }
      }
      if {$kind eq "tielo"} {
        [$inst findITerm L_LO] connect $low
      } elseif {$kind eq "tiehi"} {
        [$inst findITerm L_HI] connect $high
      }
      # Gates and ties must not be resized or removed by repair. The flops
      # are left free, since a dont-touch flop stops the clock tree builder.
      if {![string match flop* $kind]} {
        $inst setDoNotTouch 1
      }
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr cluster
}
global_connect
