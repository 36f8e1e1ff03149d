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
