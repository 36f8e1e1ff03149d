# Bad input for the scan shift check: a copy of a netlist in which two flops of
# one chain, a third and two thirds of the way along it, have their scan inputs
# swapped. The chain then skips the flops between them, which shift in a loop.
#
# usage: tclsh tests/scan/scan_break.tcl -top MODULE -netlist IN [-netlist FILE...]
#          -out OUT -model FILE... -scan-out PORT -chain K
# Only the first netlist, the top module's, is copied and changed.

source [file join [file dirname [info script]] scan_netlist.tcl]

set options [dict create -model {} -netlist {} -chain 1]
foreach {name value} $argv {
  if {$name in {-model -netlist}} {
    dict lappend options $name $value
  } else {
    dict set options $name $value
  }
}
set top [dict get $options -top]
set chain [dict get $options -chain]

foreach file [dict get $options -model] {
  netlist::read_models $file
}
foreach file [dict get $options -netlist] {
  netlist::read_design $file
}
foreach module [array names netlist::modules] {
  netlist::index_drivers $module
}

set trace [netlist::trace_back $top "[dict get $options -scan-out]\[$chain\]"]
set flops [lsearch -all -inline -not [dict get $trace flops] */*]
if {[llength $flops] < 6} {
  error "chain $chain has [llength $flops] flops of $top's own, too few to break"
}
set first [lindex $flops [expr {[llength $flops] / 3}]]
set second [lindex $flops [expr {2 * [llength $flops] / 3}]]

set channel [open [lindex [dict get $options -netlist] 0]]
set text [read $channel]
close $channel

# the SCD connection of an instance: {start end expression}
proc scan_input {text name} {
  regsub -all {[][{}()*+?.\\^$|]} $name {\\&} quoted
  if {![regexp -indices "\\msg13g2_sdf\\S*\\s+$quoted\\s*\\(" $text range]} {
    error "instance $name not found"
  }
  set start [lindex $range 0]
  set end [string first ";" $text $start]
  if {![regexp -indices -start $start {\.SCD\(\s*([^()]*?)\s*\)} $text -> range]} {
    error "$name has no SCD connection"
  }
  lassign $range from to
  if {$to > $end} {
    error "$name has no SCD connection"
  }
  return [list $from $to [string range $text $from $to]]
}

lassign [scan_input $text $first] first_from first_to first_net
lassign [scan_input $text $second] second_from second_to second_net

# the later one first, so that the earlier offsets hold
if {$first_from > $second_from} {
  set text [string replace $text $first_from $first_to $second_net]
  set text [string replace $text $second_from $second_to $first_net]
} else {
  set text [string replace $text $second_from $second_to $first_net]
  set text [string replace $text $first_from $first_to $second_net]
}

set channel [open [dict get $options -out] w]
puts -nonewline $channel $text
close $channel
puts "chain $chain of [llength [dict get $trace flops]] flops: scan inputs of $first ($first_net) and $second ($second_net) swapped"
