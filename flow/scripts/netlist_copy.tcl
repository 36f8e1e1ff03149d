# Copy of a gate netlist with some output ports made internal wires, the
# instances of some masters that connect to those ports left out, and some cell
# input pins tied low.
# usage: tclsh netlist_copy.tcl IN OUT TOP [-demote PORT].. [-drop MASTER].. [-tie PIN]..

set arguments [lassign $argv in_file out_file top]
set demoted {}
set dropped {}
set tied {}
foreach {option value} $arguments {
  switch -- $option {
    -demote {lappend demoted $value}
    -drop {lappend dropped $value}
    -tie {lappend tied $value}
    default {error "unknown option $option"}
  }
}

set source [open $in_file]
set text [read $source]
close $source

# header of the top module
if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\);" $text - list_range]} {
  error "no header of module $top in $in_file"
}
lassign $list_range list_start list_end
set header_ports {}
foreach port [split [string range $text $list_start $list_end] ,] {
  lappend header_ports [string trim $port]
}
set ports {}
foreach port $header_ports {
  if {$port ni $demoted} {
    lappend ports $port
  }
}
foreach port $demoted {
  if {$port ni $header_ports} {
    error "no port $port in the header of $top"
  }
}
set text [string replace $text $list_start $list_end [join $ports ",\n    "]]

# demoted ports become wires
foreach port $demoted {
  set pattern "\\n(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
  if {![regsub $pattern $text "\n\\1wire\\2 $port;" text]} {
    error "no output $port in $in_file"
  }
}

# instances of the dropped masters on a demoted port, such as its pad
foreach port $demoted {
  foreach master $dropped {
    set pattern "\\n\\s*$master\\s+(\\S+)\\s*\\(\[^;\]*\\m$port\\M\[^;\]*\\);"
    while {[regexp -indices $pattern $text match name]} {
      puts "left out [string range $text {*}$name] ($master) on $port"
      set text [string replace $text {*}$match ""]
    }
  }
}

# tied pins
foreach pin $tied {
  set count [regsub -all "\\.$pin\\(\[^()\]*\\)" $text ".$pin\(1'b0\)" text]
  puts "tied $count $pin pins"
}

set sink [open $out_file w]
puts -nonewline $sink $text
close $sink
