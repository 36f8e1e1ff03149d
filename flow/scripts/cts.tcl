# Clock tree stage: the tree over the register clock pins, the SRAM clock pins
# hung on it, then setup and hold repair at the slow and fast corners
# in both modes, and detailed placement.

set ::checkpoint $::env(BUILD)/3_place.odb
set ::corners {slow fast}
source flow/scripts/load.tcl
source flow/scripts/figures.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_IOPad* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlygate*}
estimate_parasitics -placement

# The tree builder would give the SRAMs a tree of their own, clocked apart from
# the registers that drive and capture their pins. Their clock pins leave the
# clock net now and join the register tree afterwards. The clock net is the
# port's, or behind a pad the pad's core side. A hardened partition stays on it
# as a sink, which the tree clocks early by the latency that its timing model
# gives.
set sram_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[lindex [core_pin_of_port [get_full_name $source]] 1] getNet]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [lsearch -exact $::env(SYNTH_BLACKBOXES) [$master getName]] < 0} {
        lappend sram_clock_pins $iterm
      }
    }
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}

clock_tree_synthesis \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -max_skew $::env(CTS_MAX_SKEW)

# An SRAM's hold time is up to 0.84 ns at the slow corner, against 0.1 ns for a
# flop, while its inputs have over 8 ns of setup slack and its read data over
# 2 ns of hold. So each SRAM clock pin joins the register tree upstream of the
# leaf of the registers that drive its pins, at the first net of the same
# polarity that the clock reaches SRAM_CLOCK_ADVANCE earlier at the slow
# corner and that has room under the fanout limit. That spares a chain of hold
# buffers on every SRAM input.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# rising clock edge's latest arrival at a net's driver, slow corner; empty
# where the net carries the inverted clock
proc rise_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {[regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] && [string is double -strict $late]} {
    return $late
  }
  return ""
}

set ::dbu [$::block getDbUnitsPerMicron]
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set advance $::env(SRAM_CLOCK_ADVANCE)
foreach sram_pin $sram_clock_pins {
  set sram [$sram_pin getInst]

  # the leaf of the registers that drive the SRAM's pins, behind the buffers
  # that placement put on pins shared by two SRAMs
  set leaf NULL
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || $iterm eq $sram_pin} {
      continue
    }
    set driver [driver_of $net]
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [string match sg13g2_sdfrbp* [[[$driver getInst] getMaster] getName]]} {
      set leaf [[[$driver getInst] findITerm CLK] getNet]
      break
    }
  }
  if {$leaf eq "NULL"} {
    error "no register drives the pins of [$sram getName]"
  }

  set leaf_time [rise_arrival $leaf]
  set chosen NULL
  set net $leaf
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    set time [rise_arrival $net]
    if {$time ne "" && $leaf_time - $time >= $advance && [loads_of $net] < $fanout_limit} {
      set chosen $net
      break
    }
  }
  if {$chosen eq "NULL"} {
    error "no clock net [format %.2f $advance] ns ahead of [$leaf getName] with room for [$sram getName]"
  }
  # An SRAM whose clock pin lies SRAM_CLOCK_HOP um or more from the chosen
  # net's driver gets a buffer for each such stretch, the first beside that
  # driver. The tree's net then takes a short stub, not the long wire, which
  # on a weak tree buffer slowed every sink behind it (0.9 ns of port skew at
  # IRQ_N's register), and the pin's slew stays that of a strong driver.
  set driver [driver_of $chosen]
  lassign [[$driver getInst] getLocation] from_x from_y
  lassign [$sram_pin getAvgXY] found to_x to_y
  set distance [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($::dbu)}]
  set hops [expr {int($distance / $::env(SRAM_CLOCK_HOP))}]
  set master [$::db findMaster $::env(SRAM_CLOCK_BUFFER)]
  set net $chosen
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set name "[string map {. _} [$sram getName]]_clock_buffer_$hop"
    set buffer [odb::dbInst_create $::block $master $name]
    set x [expr {int($from_x + ($to_x - $from_x) * ($hop - 1) / double($hops))}]
    set y [expr {int($from_y + ($to_y - $from_y) * ($hop - 1) / double($hops))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input NULL
    set output NULL
    foreach iterm [$buffer getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set output $iterm
      } elseif {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    $input connect $net
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    $output connect $net
  }
  $sram_pin connect $net
  puts [format "cts: %s clocked from %s through %d buffers over %.0f um, %.3f ns ahead of its registers' leaf %s" \
    [$sram getName] [$chosen getName] $hops $distance [expr {$leaf_time - $time}] [$leaf getName]]
}

# supply pins of the SRAM clock buffers
global_connect

# Port budgets count from the tree's mean arrival once it is built, so the
# constraints are read again. The shift mode, which leaves scan_en free, joins
# the functional one here, so that the scan paths get hold repair too.
set ::clock_tree_built 1
add_shift_mode
estimate_parasitics -placement
set before [concat [timing_figures func] [timing_figures shift]]

# both modes, setup then hold
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
set func_figures [timing_figures func]
set shift_figures [timing_figures shift]

report_clock_skew -digits 3 > $::reports/4_cts.skew.rpt
foreach mode {func shift} {
  foreach corner $::corners {
    report_checks -path_delay max -scene [scene_name $mode $corner] -group_path_count 10 -digits 3 \
      > $::reports/4_cts.$mode.$corner.setup.rpt
    report_checks -path_delay min -scene [scene_name $mode $corner] -group_path_count 10 -digits 3 \
      > $::reports/4_cts.$mode.$corner.hold.rpt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/4_cts.drv.rpt

set clock_cells 0
foreach net [$::block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_cells
  }
}
set figures [concat $func_figures $shift_figures [list clock_nets $clock_cells] [area_figures]]
write_metrics $::reports/4_cts.metrics $figures
puts "cts: before repair [join $before { }]"
puts "cts: [join $figures { }]"

write_checkpoint_files 4_cts
