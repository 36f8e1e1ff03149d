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

# spare flops stay off the chains
set flops {}
foreach inst [$::block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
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

# Functional clock of a flop or a partition, and the pin it arrives at: the
# first clock of SCAN_CLOCK_ORDER found on any of its pins. Without an order
# every register is of one domain.
set clock_order {}
if {[info exists ::env(SCAN_CLOCK_ORDER)]} {
  set clock_order $::env(SCAN_CLOCK_ORDER)
}
proc clock_of {inst} {
  set best [llength $::clock_order]
  set best_pin ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    foreach clock [get_property $pin clocks] {
      set position [lsearch -exact $::clock_order [get_name $clock]]
      if {$position >= 0 && $position < $best} {
        set best $position
        set best_pin [get_property $pin lib_pin_name]
      }
    }
  }
  return [list $best $best_pin]
}
set domain [dict create]
set clock_pin [dict create]
foreach inst [concat $flops $partitions] {
  lassign [clock_of $inst] rank pin
  dict set domain $inst $rank
  dict set clock_pin $inst $pin
}
set main_domain [expr {max(0, [llength $clock_order] - 1)}]

# Slices by location. The registers of each clock other than the last of
# SCAN_CLOCK_ORDER (the scan clock's own) sort as one block at their mean x, so
# that each such clock's registers fill one chain, or two side by side.
set domain_x [dict create]
foreach rank [lsort -unique [dict values $domain]] {
  set sum 0.0
  set members 0
  foreach inst $flops {
    if {[dict get $domain $inst] == $rank} {
      set sum [expr {$sum + [flop_x $inst]}]
      incr members
    }
  }
  if {$members} {
    dict set domain_x $rank [expr {$sum / $members}]
  }
}
proc slice_key {inst} {
  set rank [dict get $::domain $inst]
  if {$rank == $::main_domain} {
    return [list [flop_x $inst] 0 0 [flop_x $inst]]
  }
  return [list [dict get $::domain_x $rank] 1 $rank [flop_x $inst]]
}
proc compare_slice_keys {a b} {
  foreach x [slice_key $a] y [slice_key $b] {
    if {$x < $y} {
      return -1
    }
    if {$x > $y} {
      return 1
    }
  }
  return 0
}
set flops [lsort -command compare_slice_keys $flops]

# A synchronizer's first stage is followed on its chain by its own second
# stage, so that its output feeds nothing but that stage.
proc second_stage {inst} {
  set name [$inst getName]
  if {![string match *.stage1* $name]} {
    return NULL
  }
  set partner [$::block findInst [string map {.stage1 .stage2} $name]]
  if {$partner eq "NULL" || [lsearch -exact $::flops $partner] < 0} {
    return NULL
  }
  return $partner
}
proc is_synchronizer_stage {inst} {
  expr {[string match *.stage1* [$inst getName]] || [string match *.stage2* [$inst getName]]}
}

set orders {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains}]
  set slice [lrange $flops $first [expr {$last - 1}]]
  set first $last
  set half [expr {[llength $slice] / 2}]
  lappend orders [concat [serpentine [lrange $slice 0 [expr {$half - 1}]] $band 1] \
                         [serpentine [lrange $slice $half end] $band 0]]
}
# second stages that a slice boundary parted from their first
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach inst [lindex $orders $chain] {
    set partner [second_stage $inst]
    if {$partner eq "NULL" || [lsearch -exact [lindex $orders $chain] $partner] >= 0} {
      continue
    }
    for {set other 0} {$other < $chains} {incr other} {
      set index [lsearch -exact [lindex $orders $other] $partner]
      if {$index >= 0} {
        lset orders $other [lreplace [lindex $orders $other] $index $index]
      }
    }
    lset orders $chain [concat [lindex $orders $chain] [list $partner]]
  }
}

set lengths {}
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  # The chain takes each clock's registers together, in the order of
  # SCAN_CLOCK_ORDER, except that a clock with falling-edge flops comes first:
  # behind a rising-edge flop, early or late, a falling-edge one would only copy
  # it half a period later and add no stage, so each clock's falling-edge flops
  # lead its rising-edge ones, and only the chain's first clock has any. A
  # hardened partition's segment k leads the rising-edge registers of its own
  # clock on chain k.
  set groups [dict create]
  set falling_ranks {}
  foreach inst $order {
    set rank [dict get $domain $inst]
    set falling [falling_edge $inst]
    if {$falling} {
      lappend falling_ranks $rank
    }
    dict lappend groups [list $rank [expr {!$falling}]] $inst
  }
  foreach partition [lreverse $partitions] {
    set key [list [dict get $domain $partition] 1]
    set members {}
    if {[dict exists $groups $key]} {
      set members [dict get $groups $key]
    }
    dict set groups $key [concat [list $partition] $members]
  }
  proc group_position {key} {
    set rank [lindex $key 0]
    if {$rank == $::main_domain} {
      return [list 2 $rank [lindex $key 1]]
    }
    return [list [expr {[lsearch -exact $::falling_ranks $rank] >= 0 ? 0 : 1}] $rank [lindex $key 1]]
  }
  proc compare_groups {a b} {
    foreach x [group_position $a] y [group_position $b] {
      if {$x != $y} {
        return [expr {$x < $y ? -1 : 1}]
      }
    }
    return 0
  }
  set falling_domains [llength [lsort -unique $falling_ranks]]
  if {$falling_domains > 1} {
    puts "scan_stitch: chain $chain has falling-edge flops of $falling_domains clocks, so some follow rising-edge ones"
  }
  set order {}
  set leading [llength $falling_ranks]
  foreach key [lsort -command compare_groups [dict keys $groups]] {
    foreach inst [dict get $groups $key] {
      if {[lsearch -exact $order $inst] >= 0} {
        continue
      }
      lappend order $inst
      if {[lsearch -exact $partitions $inst] >= 0} {
        continue
      }
      set partner [second_stage $inst]
      if {$partner ne "NULL"} {
        set index [lsearch -exact $order $partner]
        if {$index >= 0} {
          set order [lreplace $order $index $index]
        }
        lappend order $partner
      }
    }
  }

  # The scan output must be known after reset in functional mode, so the chain
  # ends on a rising-edge flop of the scan clock's own domain with an
  # asynchronous reset that holds its value until written. An SRAM's read
  # register, which loads the SRAM's unknown output every cycle, and a
  # synchronizer's stages don't qualify. The nearest such flop to the end moves
  # there. A segment without a pad at its end, which feeds a flop of the level
  # above, may end on any such flop with a reset where its slice has none that holds.
  set end_pin [core_pin_of_port "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set hold_needs [expr {[lindex $end_pin 0] eq "iterm" ? {1} : {1 0}}]
  set end_index -1
  foreach need_hold $hold_needs {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0 && $end_index < 0} {incr index -1} {
      set inst [lindex $order $index]
      if {[lsearch -exact $partitions $inst] >= 0 || [dict get $domain $inst] != $main_domain} {
        continue
      }
      if {[falling_edge $inst] || [is_synchronizer_stage $inst]} {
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

  # Where the chain passes to another clock's registers behind a rising-edge
  # flop or a partition, a lockup latch on the launching clock, open while it is
  # low, holds the bit through the high phase, so that the next tree's edge,
  # early or late, takes it one cycle later: hold is then met by half a period.
  set launcher NULL
  set stage 0
  foreach inst $order {
    if {$launcher ne "NULL" && [dict get $domain $inst] != [dict get $domain $launcher] &&
        ([lsearch -exact $partitions $launcher] >= 0 || ![falling_edge $launcher])} {
      set gate_net [[$launcher findITerm [dict get $clock_pin $launcher]] getNet]
      set name "scan_lockup_${chain}_$stage"
      incr stage
      incr lockups
      set latch [odb::dbInst_create $::block [$::db findMaster sg13g2_dllrq_1] $name]
      set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] ${name}_tie]
      set location [list [[$launcher getBBox] xMin] [[$launcher getBBox] yMin]]
      if {[lsearch -exact $partitions $launcher] >= 0} {
        set location [[$launcher findITerm [dict get $clock_pin $launcher]] getAvgXY]
        set location [lrange $location 1 2]
      }
      foreach cell [list $latch $tie] {
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
      }
      set tie_net [odb::dbNet_create $::block ${name}_reset_b]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $gate_net
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $::block ${name}_q]
      [$latch findITerm Q] connect $previous
      puts "scan_stitch: chain $chain passes from [$launcher getName] to [$inst getName] through $name"
    }
    set launcher $inst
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
  puts "scan_stitch: chain $chain holds $leading falling-edge flops and $stage lockup latches, ends on [[lindex $order end] getName]"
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

# supply pins of the lockup latches and their ties
global_connect

puts "scan_stitch: $count flops in chains of [join $lengths {, }], after the segments of [llength $partitions] partitions, with $lockups lockup latches"
set ::scan_lengths $lengths
