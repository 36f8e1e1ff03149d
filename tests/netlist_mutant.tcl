# Bad input for the equivalence check: a copy of a gate netlist in which one
# two-input NAND (the first, or the Nth) becomes a NOR with the same pins.
# usage: tclsh tests/netlist_mutant.tcl IN OUT [N]

lassign $argv in_file out_file index
if {$index eq ""} {
  set index 1
}

set source [open $in_file]
set text [read $source]
close $source

set matches [regexp -all -indices -inline {\msg13g2_nand2_1(\s+)(\S+)} $text]
set count [expr {[llength $matches] / 3}]
if {$index < 1 || $index > $count} {
  error "the netlist has $count sg13g2_nand2_1 instances, none numbered $index"
}

lassign [lindex $matches [expr {3 * ($index - 1)}]] start
lassign [lindex $matches [expr {3 * ($index - 1) + 2}]] name_start name_end
set name [string range $text $name_start $name_end]
set text [string replace $text $start [expr {$start + 13}] sg13g2_nor2_1]
puts "instance $name: sg13g2_nand2_1 changed to sg13g2_nor2_1"

set sink [open $out_file w]
puts -nonewline $sink $text
close $sink
