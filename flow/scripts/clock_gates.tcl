# Clock gates of the routed layout, with the registers and tree cells below
# each gate and their core_clk arrivals at the slow and fast corners.

set ::checkpoint $::env(BUILD)/6_final.odb
set ::corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/load.tcl
foreach corner $::corners {
  read_spef -corner $corner $::env(BUILD)/6_final.$corner.spef
}
# The constraints leave the clocks ideal, so the routed tree's arrivals need
# the clocks propagated.
set_propagated_clock [all_clocks]

set clock core_clk
set dbu [$::block getDbUnitsPerMicron]

# kind of a cell master on a clock net: tree, gate, register or other
proc kind_of {master} {
  if {[info exists ::kinds($master)]} {
    return $::kinds($master)
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  set kind other
  if {$cell ne ""} {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind tree
    } elseif {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $cell is_sequential]} {
      set kind register
    }
  }
  set ::kinds($master) $kind
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Down a clock net through buffers and inverters. Tree cells, register clock
# pins and other sinks are filed under the owner: the gate above them, or ""
# above every gate. A gate met on the way is filed too and not entered.
proc walk {net owner} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    switch [kind_of $master] {
      tree {
        lappend ::tree($owner) $inst
        set next [output_net $inst]
        if {$next ne "NULL"} {
          walk $next $owner
        }
      }
      gate {
        lappend ::gates_under($owner) $inst
        set ::clock_pin($inst) $pin
      }
      register {
        if {[get_property $pin is_register_clock]} {
          lappend ::registers($owner) $pin
        } else {
          lappend ::others($owner) "$master/[[$iterm getMTerm] getName]"
        }
      }
      default {
        lappend ::others($owner) "$master/[[$iterm getMTerm] getName]"
        if {$master in $::env(SYNTH_BLACKBOXES)} {
          lappend ::partition_pins $pin
        }
      }
    }
  }
}

# a new owner's lists, then its walk
proc walk_below {net owner} {
  foreach list {tree registers others gates_under} {
    set ::${list}($owner) {}
  }
  if {$net ne "NULL"} {
    walk $net $owner
  }
}

# latest arrival of the clock's rising edge as a rising transition at a pin
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($::clock \\^\\) r \\S+:(\\S+)" $text -> late] || ![string is double -strict $late]} {
    error "clock_gates: no rising $::clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return $late
}

# "name count" pairs of a list, joined, or none
proc tally {names} {
  set counts [dict create]
  foreach name [lsort $names] {
    dict incr counts $name
  }
  if {![dict size $counts]} {
    return none
  }
  join [lmap {name count} $counts {format "%s %d" $name $count}] {, }
}

# min, 1st percentile, 99th percentile and max of a list (nearest rank)
proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set low [lindex $sorted [expr {max(0, int(ceil(0.01 * $count)) - 1)}]]
  set high [lindex $sorted [expr {max(0, int(ceil(0.99 * $count)) - 1)}]]
  list [lindex $sorted 0] $low $high [lindex $sorted end]
}

# the tree from the clock's port, then below each gate
set source [get_property [get_clocks $clock] sources]
set root [lindex [core_pin_of_port [get_full_name $source]] 1]
if {$root eq "" || [$root getNet] eq "NULL"} {
  error "clock_gates: no net at the $clock port [get_full_name $source]"
}
set ::partition_pins {}
walk_below [$root getNet] ""
set gates {}
set pending $::gates_under()
while {[llength $pending]} {
  set pending [lassign $pending gate]
  set name [$gate getName]
  lappend gates $gate
  walk_below [output_net $gate] $name
  lappend pending {*}$::gates_under($name)
}

set all_gates {}
foreach inst [$::block getInsts] {
  if {[kind_of [[$inst getMaster] getName]] eq "gate"} {
    lappend all_gates $inst
  }
}
if {![llength $all_gates]} {
  error "clock_gates: no clock gate in $::checkpoint"
}
if {![llength $gates]} {
  error "clock_gates: no clock gate on the $clock tree"
}
set free $::registers()
set gated {}
foreach gate $gates {
  lappend gated {*}$::registers([$gate getName])
}
if {![llength $free] && ![llength $gated]} {
  error "clock_gates: no register on the $clock tree"
}

# one line for each gate, sorted by name
set lines {}
lappend lines "Clock gates of $::env(TOP), $::checkpoint"
lappend lines "Arrivals in ns: latest arrival of the $clock rising edge, derates included,"
lappend lines "at the slow and fast corners with their parasitics. x and y are the gate's origin."
lappend lines "regs: registers below the gate, tree: buffers and inverters below it,"
lappend lines "clk: arrival at its clock pin, min and max: at its registers' clock pins."
lappend lines ""
lappend lines [format "%-48s %8s %8s %-20s %5s %5s | %-8s %6s %6s %6s | %-8s %6s %6s %6s" \
  gate x y unit regs tree clk_slow min max skew clk_fast min max skew]
set by_unit [dict create]
set skews [dict create]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set name [$gate getName]
  set full [get_full_name [get_cells $name]]
  set unit [join [lrange [split $full .] 0 end-2] .]
  while {[string match g_* [lindex [split $unit .] end]]} {
    set unit [join [lrange [split $unit .] 0 end-1] .]
  }
  if {$unit eq ""} {
    set unit $::env(TOP)
  }
  lassign [$gate getLocation] x y
  set pins $::registers($name)
  set figures {}
  foreach corner $::corners {
    set at_gate [arrival $::clock_pin($gate) $corner]
    if {[llength $pins]} {
      set times [lmap pin $pins {arrival $pin $corner}]
      set first [tcl::mathfunc::min {*}$times]
      set last [tcl::mathfunc::max {*}$times]
      lappend figures [format "%8.3f %6.3f %6.3f %6.3f" $at_gate $first $last [expr {$last - $first}]]
      dict set skews $name $corner [expr {$last - $first}]
    } else {
      lappend figures [format "%8.3f %6s %6s %6s" $at_gate - - -]
      dict set skews $name $corner 0.0
    }
  }
  lappend lines [format "%-48s %8.2f %8.2f %-20s %5d %5d | %s | %s" $full \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $unit \
    [llength $pins] [llength $::tree($name)] {*}$figures]
  dict lappend by_unit $unit $name
}

# by unit
lappend lines ""
lappend lines [format "%-20s %5s %9s %10s %10s %10s" unit gates registers tree_below skew_slow skew_fast]
dict for {unit names} $by_unit {
  set count 0
  set cells 0
  set worst {slow 0.0 fast 0.0}
  foreach name $names {
    incr count [llength $::registers($name)]
    incr cells [llength $::tree($name)]
    foreach corner $::corners {
      dict set worst $corner [expr {max([dict get $worst $corner], [dict get $skews $name $corner])}]
    }
  }
  lappend lines [format "%-20s %5d %9d %10d %10.3f %10.3f" $unit [llength $names] $count $cells \
    [dict get $worst slow] [dict get $worst fast]]
}

# totals over the tree
set below 0
set others_below {}
foreach gate $gates {
  incr below [llength $::tree([$gate getName])]
  lappend others_below {*}$::others([$gate getName])
}
lappend lines ""
lappend lines "clock gates: [llength $all_gates] in the layout, [llength $gates] on the $clock tree"
foreach inst $all_gates {
  if {$inst ni $gates} {
    lappend lines "  off the $clock tree: [get_full_name [get_cells [$inst getName]]]"
  }
}
lappend lines "$clock tree cells: [llength $::tree()] above the gates, $below below them"
lappend lines "$clock registers: [expr {[llength $free] + [llength $gated]}], free [llength $free], gated [llength $gated]"
lappend lines "other sinks above the gates: [tally $::others()]"
lappend lines "other sinks below the gates: [tally $others_below]"

# A hardened partition's gates lie inside it, out of sight here; its own
# layout reports them.
foreach pin $::partition_pins {
  lappend lines [format "partition clock pin %s: %.3f slow, %.3f fast" [get_full_name $pin] \
    [arrival $pin slow] [arrival $pin fast]]
}
lappend lines ""
lappend lines [format "%-14s %-6s %6s %7s %7s %7s %7s %7s" registers corner count min p1 p99 max spread]
foreach {label pins} [list all [concat $free $gated] free $free gated $gated] {
  if {![llength $pins]} {
    continue
  }
  foreach corner $::corners {
    lassign [spread [lmap pin $pins {arrival $pin $corner}]] first low high last
    lappend lines [format "%-14s %-6s %6d %7.3f %7.3f %7.3f %7.3f %7.3f" $label $corner [llength $pins] \
      $first $low $high $last [expr {$last - $first}]]
  }
}

# The repair steps name their hold buffers hold<number>. Delay cells are on
# their dont-use list, so a count of them shows that no hold cell came in
# another way.
set hold {}
set delay_cells 0
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold $master
  }
  if {[string match sg13g2_dlygate* $master]} {
    incr delay_cells
  }
}
lappend lines ""
lappend lines "hold buffers: [llength $hold] ([tally $hold]), delay cells: $delay_cells"

set out [open $::env(CLOCK_GATE_REPORT) w]
puts $out [join $lines \n]
close $out
puts "clock gates: [llength $gates] on $clock, [llength $gated] gated and [llength $free] free registers,\
  tree cells [llength $::tree()] above and $below below, [llength $hold] hold buffers"
