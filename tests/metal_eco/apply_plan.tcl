# A metal-only plan applied to the signed-off chip without routing, for the
# buffer case: the planner's connections, the load count of every touched net
# against FANOUT_LIMIT, then the netlist and DEF for the equivalence steps.

set ::checkpoint $::env(METAL_ECO_START)/6_final.odb
source flow/scripts/load.tcl

proc connect_pin {inst_name pin net} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "apply_plan: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "apply_plan: $inst_name has no pin $pin"
  }
  foreach object [list $inst [$iterm getNet] $net] {
    if {$object ne "NULL"} {
      $object setDoNotTouch 0
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "apply_plan: no net $name"
  }
  return $net
}

# plan lines
set touched {}
set plan [open $::env(PLAN)]
while {[gets $plan line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] command inst pin value
  switch $command {
    net {
      odb::dbNet_create $::block $inst
    }
    connect {
      connect_pin $inst $pin [find_net $value]
    }
    tie {
      regexp {^(spare_c\d+)_} $inst -> cluster
      connect_pin $inst $pin [find_net [expr {$value ? "${cluster}_high" : "${cluster}_low"}]]
    }
    default {
      error "apply_plan: cannot read plan line '$line'"
    }
  }
}
close $plan

# loads of the touched nets; tie nets have no limit
set over 0
set report [open $::env(LOADS_REPORT) w]
puts $report "net loads"
foreach name [lsort -unique $touched] {
  set loads 0
  foreach iterm [[find_net $name] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  puts $report "$name $loads"
  if {$loads > $::env(FANOUT_LIMIT) && ![regexp {^spare_c\d+_(low|high)$} $name]} {
    puts "apply_plan: $name has $loads loads, limit $::env(FANOUT_LIMIT)"
    incr over
  }
}
close $report
if {$over} {
  error "apply_plan: $over touched nets over the fan-out limit"
}

write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $::env(OUT_BASE).v
write_def $::env(OUT_BASE).def
puts "apply_plan: [llength [lsort -unique $touched]] nets touched"
