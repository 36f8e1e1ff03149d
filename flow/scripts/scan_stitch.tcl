# Stitch the scan flops into SCAN_CHAINS balanced chains by location. The flops
# are cut into vertical slices of equal count, one a chain from west to east.
# Each chain climbs the west half of its slice and comes down the east half,
# row band by row band in alternating directions, so that it starts and ends
# near the south edge where the scan ports are.

set band_height 7.56

proc flop_x {inst} { lindex [$inst getLocation] 0 }
proc flop_y {inst} { lindex [$inst getLocation] 1 }

# serpentine over row bands, upward or downward
proc serpentine {flops band upward} {
  set bands {}
  foreach inst $flops {
    dict lappend bands [expr {int([flop_y $inst] / $band)}] $inst
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock's rising edge reaches the flop's clock pin as a fall
proc falling_edge {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  regexp {\(\S+ \^\) r ---} $text
}

# A reset pin that a tie cell holds, directly or through buffers and
# inverters, is no reset.
proc has_async_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 500} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
      return 0
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[$cell getMaster] isSequential] || ![[$cell getMaster] isCore]} {
      return 1
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# its own Q within four gates of its D: a register with an enable, or a counter
proc holds_value {inst} {
  set q [[$inst findITerm Q] getNet]
  set frontier [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      if {$net eq $q} {
        return 1
      }
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      if {![[$cell getMaster] isCore] || [[$cell getMaster] isSequential]} {
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set flops {}
foreach inst [$::block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set count [llength $flops]

# hardened partitions with scan segments of their own
set partitions {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm "scan_in\[0\]"] ne "NULL"} {
    lappend partitions $inst
  }
}
set chains $::env(SCAN_CHAINS)
set dbu [$::block getDbUnitsPerMicron]
set band [expr {int($band_height * $dbu)}]

set flops [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
set lengths {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains}]
  set slice [lrange $flops $first [expr {$last - 1}]]
  set first $last

  set half [expr {[llength $slice] / 2}]
  set order [concat [serpentine [lrange $slice 0 [expr {$half - 1}]] $band 1] \
                    [serpentine [lrange $slice $half end] $band 0]]

  # A hardened partition's segment k joins chain k ahead of the flops, from its
  # scan_in[k] to its scan_out[k]. With SCAN_CLOCK_ORDER, the flops of each
  # functional clock follow one another in that order, the segments ahead of
  # their own clock's flops, so that the chain crosses between clocks only
  # where the constraints expect a crossing.
  set order [concat $partitions $order]
  if {[info exists ::env(SCAN_CLOCK_ORDER)] && $::env(SCAN_CLOCK_ORDER) ne ""} {
    set groups [dict create]
    foreach inst $order {
      set rank [llength $::env(SCAN_CLOCK_ORDER)]
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        foreach clock [get_property $pin clocks] {
          set position [lsearch -exact $::env(SCAN_CLOCK_ORDER) [get_name $clock]]
          if {$position >= 0 && $position < $rank} {
            set rank $position
          }
        }
      }
      dict lappend groups $rank $inst
    }
    set order {}
    foreach rank [lsort -integer [dict keys $groups]] {
      lappend order {*}[dict get $groups $rank]
    }
  }

  # Falling-edge flops lead the chain. Behind a rising-edge flop one would
  # only copy it half a period later and add no shift stage of its own.
  set leading {}
  set following {}
  foreach inst $order {
    if {[lsearch -exact $partitions $inst] < 0 && [falling_edge $inst]} {
      lappend leading $inst
    } else {
      lappend following $inst
    }
  }
  set order [concat $leading $following]

  # The scan output must be known after reset in functional mode, so the chain
  # ends on a rising-edge flop with an asynchronous reset that holds its value
  # until written. An SRAM's read register, which loads the SRAM's unknown
  # output every cycle, and a synchronizer's first stage don't qualify. The
  # nearest such flop to the end moves there. A segment without a pad at its
  # end, which feeds a flop of the level above, may end on any flop with a
  # reset where its slice has none that holds.
  set end_pin [core_pin_of_port "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set hold_needs [expr {[lindex $end_pin 0] eq "iterm" ? {1} : {1 0}}]
  set end_index -1
  foreach need_hold $hold_needs {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0 && $end_index < 0} {incr index -1} {
      set inst [lindex $order $index]
      if {[lsearch -exact $partitions $inst] >= 0 || [lsearch -exact $leading $inst] >= 0} {
        continue
      }
      if {[string match *.stage1* [$inst getName]]} {
        continue
      }
      if {[has_async_reset $inst] && (!$need_hold || [holds_value $inst])} {
        set end_index $index
      }
    }
  }
  if {$end_index < 0} {
    error "chain $chain has no flop with a reset to end on"
  }
  set order [concat [lreplace $order $end_index $end_index] [list [lindex $order $end_index]]]

  # the chain's ports, behind their pads where the level has pads
  set in_pin [core_pin_of_port "$::env(SCAN_IN_PORT)\[$chain\]"]
  set out_pin [core_pin_of_port "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$in_pin eq "" || $out_pin eq ""} {
    error "scan ports of chain $chain are missing"
  }
  set previous [[lindex $in_pin 1] getNet]

  foreach inst $order {
    if {[lsearch -exact $partitions $inst] >= 0} {
      set segment_in [$inst findITerm "scan_in\[$chain\]"]
      set segment_out [$inst findITerm "scan_out\[$chain\]"]
      if {$segment_in eq "NULL" || $segment_out eq "NULL"} {
        error "[$inst getName] has no scan segment $chain"
      }
      if {[$segment_in getNet] ne $previous} {
        if {[$segment_in getNet] ne "NULL"} {
          $segment_in disconnect
        }
        $segment_in connect $previous
      }
      set previous [$segment_out getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $::block "[$inst getName]_scan_out_$chain"]
        $segment_out connect $previous
      }
      continue
    }
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [q_net $inst]
  }

  # The scan output, tied low until now, takes the last flop's Q: at its pad,
  # at the port's buffer, or at the port itself.
  lassign $out_pin kind scan_out
  set driver_found 0
  if {$kind eq "iterm"} {
    if {[$scan_out getNet] ne "NULL"} {
      $scan_out disconnect
    }
    $scan_out connect $previous
    set driver_found 1
  } else {
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set driver_input [$driver findITerm A]
        if {$driver_input eq "NULL"} {
          error "[$scan_out getName] is driven by [$driver getName], which is no buffer"
        }
        $driver_input disconnect
        $driver_input connect $previous
        set driver_found 1
      }
    }
  }
  if {!$driver_found} {
    $scan_out disconnect
    $scan_out connect $previous
  }
  lappend lengths [expr {[llength $order] - [llength $partitions]}]
  puts "scan_stitch: chain $chain leads with [llength $leading] falling-edge flops, ends on [[lindex $order end] getName]"
}

# tie cells left without loads
foreach inst [$::block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set loaded 1
      }
    }
    if {!$loaded} {
      puts "scan_stitch: removed unloaded [$inst getName]"
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
    }
  }
}

puts "scan_stitch: $count flops in chains of [join $lengths {, }], after the segments of [llength $partitions] partitions"
set ::scan_lengths $lengths
