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

  # scan_in[k] to the first flop
  set scan_in [$::block findBTerm "scan_in\[$chain\]"]
  set scan_out [$::block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }
  set previous [$scan_in getNet]
  foreach inst $order {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [q_net $inst]
  }

  # The scan output's buffer, tied low until now, takes the last flop's Q.
  set out_net [$scan_out getNet]
  set driver_found 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_input [$driver findITerm A]
      if {$driver_input eq "NULL"} {
        error "scan_out\[$chain\] is driven by [$driver getName], which is no buffer"
      }
      $driver_input disconnect
      $driver_input connect $previous
      set driver_found 1
    }
  }
  if {!$driver_found} {
    $scan_out disconnect
    $scan_out connect $previous
  }
  lappend lengths [llength $order]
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

puts "scan_stitch: $count flops in chains of [join $lengths {, }]"
set ::scan_lengths $lengths
