# Clock arrival at every register's clock pin of the signed-off chip, in ns,
# one corner a session (METAL_ECO_CORNER) with its extracted parasitics.

set ::checkpoint $::env(METAL_ECO_START)/6_final.odb
set ::corners [list $::env(METAL_ECO_CORNER)]
set ::clock_tree_built 1
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]
read_spef -corner $::env(METAL_ECO_CORNER) $::env(METAL_ECO_START)/6_final.$::env(METAL_ECO_CORNER).spef

set out [open $::env(METAL_ECO_ARRIVALS) w]
puts $out "register arrival_ns"
set count 0
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    continue
  }
  puts $out [format "%s %.4f" [$inst getName] $arrival]
  incr count
}
close $out
puts "metal_eco_arrivals: $count registers at the $::env(METAL_ECO_CORNER) corner"
