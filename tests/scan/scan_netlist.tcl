# Reads structural Verilog netlists and traces scan chains in them, backwards
# from each scan output through buffers, inverters, pads, scan flops, lockup
# latches and the scan segments of hardened partitions to a scan input. Pin
# directions of the kit's cells come from their Verilog models. Sourced by
# scan_sim.tcl and scan_break.tcl.

namespace eval netlist {
  variable ports
  variable modules
  variable drivers
  variable instances
  array set ports {}
  array set modules {}
  array set drivers {}
  array set instances {}
}

proc netlist::strip_comments {text} {
  regsub -all -line {//.*$} $text {} text
  regsub -all {/\*([^*]|\*+[^*/])*\*+/} $text {} text
  return $text
}

# port directions and ranges of every module in a model file
proc netlist::read_models {file} {
  variable ports
  set channel [open $file]
  set text [strip_comments [read $channel]]
  close $channel
  regsub -all {\mendprimitive\M} $text {endmodule} text
  foreach chunk [regsplit_endmodule $text] {
    if {![regexp {\mmodule\s+(\S+?)\s*[(;]} $chunk -> name]} {
      continue
    }

    # ports declared in the header
    if {[regexp {\mmodule\s+\S+?\s*\(([^;]*)\)\s*;} $chunk -> header]} {
      set direction ""
      foreach item [split $header ","] {
        set item [string trim $item]
        if {[regexp {^(input|output|inout)\s+(?:(?:wire|reg|logic)\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(\S+)$} \
               $item -> direction msb lsb port]} {
          set ports($name,$port) [list $direction $msb $lsb]
        } elseif {$direction ne "" && [regexp {^\S+$} $item]} {
          set ports($name,$item) [list $direction $msb $lsb]
        }
      }
    }
    foreach statement [split $chunk ";"] {
      set statement [string trim $statement]
      if {[regexp {^(input|output|inout)\s+(?:(?:wire|reg)\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$} \
             $statement -> direction msb lsb names]} {
        foreach port [split $names ","] {
          set port [string trim $port]
          if {$port ne ""} {
            set ports($name,$port) [list $direction $msb $lsb]
          }
        }
      }
    }
    set ports($name) 1
  }
}

proc netlist::regsplit_endmodule {text} {
  set chunks {}
  set start 0
  foreach match [regexp -all -indices -inline {\mendmodule\M} $text] {
    lassign $match first last
    lappend chunks [string range $text $start $first-1]
    set start [expr {$last + 1}]
  }
  lappend chunks [string range $text $start end]
  return $chunks
}

# bits of one expression, MSB first; a bit is a net name or 1'b0 / 1'b1
proc netlist::bits {module expression} {
  variable ports
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\{"} {
    if {[string index $expression end] ne "\}"} {
      error "$module: unparsed concatenation '$expression'"
    }
    set inner [string range $expression 1 end-1]
    if {[string first "\{" $inner] >= 0} {
      error "$module: nested concatenation '$expression'"
    }
    set result {}
    foreach part [split $inner ","] {
      lappend result {*}[bits $module $part]
    }
    return $result
  }
  if {[string index $expression 0] eq "\\"} {
    return [list [lindex [split $expression " "] 0]]
  }
  if {[regexp {^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$} $expression -> width base digits]} {
    set digits [string map {_ {}} $digits]
    if {$base eq "h"} {
      set value [expr {"0x$digits"}]
      set digits ""
      for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        append digits [expr {($value >> $bit) & 1}]
      }
    }
    set digits [string range [string repeat 0 $width]$digits end-[expr {$width - 1}] end]
    set result {}
    foreach digit [split $digits ""] {
      lappend result "1'b$digit"
    }
    return $result
  }
  if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$} $expression -> name msb lsb]} {
    return [range_bits $name $msb $lsb]
  }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*\s*\[\s*\d+\s*\]$} $expression]} {
    return [list [string map {" " ""} $expression]]
  }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $expression]} {
    if {[info exists ports($module,$expression)]} {
      lassign $ports($module,$expression) direction msb lsb
      if {$msb ne ""} {
        return [range_bits $expression $msb $lsb]
      }
    }
    return [list $expression]
  }
  error "$module: unparsed expression '$expression'"
}

proc netlist::range_bits {name msb lsb} {
  set result {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {1} {incr bit $step} {
    lappend result "$name\[$bit\]"
    if {$bit == $lsb} {
      break
    }
  }
  return $result
}

# bits of a port of a cell or module, MSB first
proc netlist::pin_bits {master pin} {
  variable ports
  if {![info exists ports($master,$pin)]} {
    error "$master has no port $pin"
  }
  lassign $ports($master,$pin) direction msb lsb
  if {$msb eq ""} {
    return [list $pin]
  }
  return [range_bits $pin $msb $lsb]
}

# the design netlist: modules, wires, assigns and instances
proc netlist::read_design {file} {
  variable ports
  variable modules
  variable instances
  set channel [open $file]
  set text [strip_comments [read $channel]]
  close $channel

  set module ""
  set pending {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    while {[regexp {^endmodule\M\s*(.*)$} $statement -> rest]} {
      set module ""
      set statement [string trim $rest]
    }
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+?)\s*\((.*)\)$} $statement -> name port_list]} {
      set module $name
      set modules($module) {}
      set ports($module) 1
      continue
    }
    if {$module eq ""} {
      if {[regexp {^`} $statement]} {
        continue
      }
      error "$file: statement outside a module: [string range $statement 0 80]"
    }
    if {[regexp {^(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$} \
           $statement -> kind msb lsb names]} {
      foreach port [split $names ","] {
        set ports($module,[string trim $port]) [list $kind $msb $lsb]
      }
      continue
    }
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      lappend pending [list assign $module $left $right]
      continue
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} \
           $statement -> master name connections]} {
      set pins [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)} $connections]
      set expected [regexp -all {\.[A-Za-z_][A-Za-z0-9_]*\s*\(} $connections]
      if {[llength $pins] != 3 * $expected} {
        error "$file: unparsed connections of $name"
      }
      set pin_list {}
      foreach {all pin expression} $pins {
        lappend pin_list $pin $expression
      }
      lappend modules($module) $name
      set instances($module,$name) [list $master $pin_list]
      continue
    }
    if {[regexp {^`} $statement]} {
      continue
    }
    error "$file: unparsed statement in $module: [string range $statement 0 80]"
  }
  foreach item $pending {
    lassign $item kind module left right
    set instances($module,assign) [concat [expr {[info exists instances($module,assign)] ? $instances($module,assign) : {}}] \
                                          [list [list $left $right]]]
  }
}

# net bit -> driver, for one module: {port BIT}, {assign BIT} or {cell INST PINBIT}
proc netlist::index_drivers {module} {
  variable ports
  variable modules
  variable drivers
  variable instances
  array unset drivers $module,*
  foreach key [array names ports $module,*] {
    lassign $ports($key) direction msb lsb
    if {$direction eq "input"} {
      set name [string range $key [string length $module,] end]
      foreach bit [bits $module $name] {
        set drivers($module,$bit) [list port $bit]
      }
    }
  }
  if {[info exists instances($module,assign)]} {
    foreach pair $instances($module,assign) {
      lassign $pair left right
      foreach to [bits $module $left] from [bits $module $right] {
        if {$to eq "" || $from eq ""} {
          error "$module: assign widths differ: $left = $right"
        }
        set drivers($module,$to) [list assign $from]
      }
    }
  }
  foreach name $modules($module) {
    lassign $instances($module,$name) master pin_list
    if {![info exists ports($master)]} {
      error "$module: no model or module for $master ($name)"
    }
    foreach {pin expression} $pin_list {
      if {![info exists ports($master,$pin)]} {
        error "$module: $master has no pin $pin ($name)"
      }
      # an output pad drives its inout pad pin
      set direction [lindex $ports($master,$pin) 0]
      if {$direction eq "inout" && [string match sg13g2_IOPadOut* $master] && $pin eq "pad"} {
        set direction output
      }
      if {$direction ne "output"} {
        continue
      }
      if {$expression eq ""} {
        continue
      }
      foreach net [bits $module $expression] pin_bit [pin_bits $master $pin] {
        if {$net eq "" || $pin_bit eq ""} {
          error "$module: width of $name.$pin differs from its connection"
        }
        if {[string match "1'b*" $net]} {
          continue
        }
        if {[info exists drivers($module,$net)]} {
          error "$module: net $net has two drivers"
        }
        set drivers($module,$net) [list cell $name $pin_bit]
      }
    }
  }
}

# net bit on a pin bit of an instance
proc netlist::pin_net {module name pin_bit} {
  variable instances
  lassign $instances($module,$name) master pin_list
  regexp {^([^\[]+)} $pin_bit -> pin
  foreach {connected expression} $pin_list {
    if {$connected eq $pin} {
      foreach net [bits $module $expression] bit [pin_bits $master $pin] {
        if {$bit eq $pin_bit} {
          return $net
        }
      }
    }
  }
  return ""
}

proc netlist::is_design_module {master} {
  variable modules
  return [info exists modules($master)]
}

# kinds of cells that a chain may pass: scan flop, lockup latch, buffer,
# inverter, pad
proc netlist::cell_role {master pin_bit} {
  if {[regexp {^sg13g2_sdf} $master]} {
    if {$pin_bit eq "Q"} {
      return {flop SCD 0}
    }
    if {$pin_bit eq "Q_N"} {
      return {flop SCD 1}
    }
  }
  if {[regexp {^sg13g2_dllrq_} $master] && $pin_bit eq "Q"} {
    return {latch D 0}
  }
  if {[regexp {^sg13g2_(buf|dlygate|dlyhold)} $master] && $pin_bit eq "X"} {
    return {pass A 0}
  }
  if {[regexp {^sg13g2_inv_} $master] && $pin_bit eq "Y"} {
    return {pass A 1}
  }
  if {[regexp {^sg13g2_IOPadIn} $master] && $pin_bit eq "p2c"} {
    return {pass pad 0}
  }
  if {[regexp {^sg13g2_IOPadOut} $master] && $pin_bit eq "pad"} {
    return {pass c2p 0}
  }
  return {}
}

# Trace back from a net bit of a module to one of its input ports. Returns a
# dict: start (input port bit), flops (scan flop instance paths from the start
# to the end), stages (the scan flops and lockup latches in the same order,
# each {flop PATH} or {latch PATH}), inverted (0 or 1).
proc netlist::trace_back {module net {prefix ""}} {
  variable drivers
  variable instances
  set flops {}
  set stages {}
  set inverted 0
  set seen {}
  while {1} {
    if {[string match "1'b*" $net]} {
      error "the chain is tied to $net in $module"
    }
    if {[dict exists $seen $net]} {
      error "the chain loops at $net in $module"
    }
    dict set seen $net 1
    if {![info exists drivers($module,$net)]} {
      error "net $net in $module has no driver"
    }
    set driver $drivers($module,$net)
    switch [lindex $driver 0] {
      port {
        return [dict create start [lindex $driver 1] flops $flops stages $stages inverted $inverted]
      }
      assign {
        set net [lindex $driver 1]
        continue
      }
    }
    lassign $driver kind name pin_bit
    set master [lindex $instances($module,$name) 0]
    if {[is_design_module $master]} {
      set inner [trace_back $master $pin_bit "$prefix$name/"]
      set flops [concat [dict get $inner flops] $flops]
      set stages [concat [dict get $inner stages] $stages]
      set inverted [expr {$inverted ^ [dict get $inner inverted]}]
      set net [pin_net $module $name [dict get $inner start]]
      if {$net eq ""} {
        error "[dict get $inner start] of $name is open in $module"
      }
      continue
    }
    set role [cell_role $master $pin_bit]
    if {$role eq ""} {
      error "the chain passes $master $name at $pin_bit in $module"
    }
    lassign $role kind input flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "flop"} {
      set flops [linsert $flops 0 "$prefix$name"]
    }
    if {$kind in {flop latch}} {
      set stages [linsert $stages 0 [list $kind "$prefix$name"]]
    }
    set net [pin_net $module $name $input]
    if {$net eq ""} {
      error "$input of $name is open in $module"
    }
  }
}

# scan flop instance paths of a module, partitions included; a spare flop
# whose clock is still on its cluster's tie net is left out by name
proc netlist::scan_flops {module {prefix ""}} {
  variable modules
  variable instances
  set result {}
  foreach name $modules($module) {
    set master [lindex $instances($module,$name) 0]
    if {[regexp {^\\?spare_} $name] && [regexp {^\\?spare_c\d+_low} [pin_net $module $name CLK]]} {
      continue
    }
    if {[regexp {^sg13g2_sdf} $master]} {
      lappend result "$prefix$name"
    } elseif {[is_design_module $master]} {
      lappend result {*}[scan_flops $master "$prefix$name/"]
    }
  }
  return $result
}

# plain (non-scan) flip-flops and latches, lockup latches included
proc netlist::plain_flops {module {prefix ""}} {
  variable modules
  variable instances
  set result {}
  foreach name $modules($module) {
    set master [lindex $instances($module,$name) 0]
    if {[regexp {^sg13g2_(df|dl)} $master]} {
      lappend result "$prefix$name"
    } elseif {[is_design_module $master]} {
      lappend result {*}[plain_flops $master "$prefix$name/"]
    }
  }
  return $result
}

# Clock of a flop or latch (an instance path from trace_back) at its clock pin,
# traced up to a top-level port through clock buffers, inverters, clock gates
# and, as in test mode, the test input of clock muxes. Returns {port inverted
# sources}. The sources are the clock gate and pad outputs on the way and the
# port, or, where a clock mux comes first, those up to and including that
# mux's output. The first is the root of the pin's own tree, whatever buffers
# the tree builder put below it, and all of them carry one functional clock.
proc netlist::clock_source {top path {pin CLK}} {
  variable drivers
  variable instances
  set names [split $path /]
  set modules [list $top]
  foreach name [lrange $names 0 end-1] {
    lappend modules [lindex $instances([lindex $modules end],$name) 0]
  }
  set level [expr {[llength $names] - 1}]
  set module [lindex $modules $level]
  set net [pin_net $module [lindex $names end] $pin]
  set inverted 0
  set sources {}
  set muxed 0
  set seen {}
  while {1} {
    if {$net eq "" || [string match "1'b*" $net]} {
      error "clock of $path is open or tied"
    }
    if {[dict exists $seen $module,$net]} {
      error "clock of $path loops at $net"
    }
    dict set seen $module,$net 1
    if {![info exists drivers($module,$net)]} {
      error "clock net $net in $module has no driver"
    }
    set driver $drivers($module,$net)
    switch [lindex $driver 0] {
      port {
        if {$level == 0} {
          if {!$muxed} {
            lappend sources [lindex $driver 1]
          }
          return [list [lindex $driver 1] $inverted $sources]
        }
        incr level -1
        set parent [lindex $modules $level]
        set net [pin_net $parent [lindex $names $level] [lindex $driver 1]]
        set module $parent
        continue
      }
      assign {
        set net [lindex $driver 1]
        continue
      }
    }
    lassign $driver kind name pin_bit
    set master [lindex $instances($module,$name) 0]
    if {!$muxed && ![regexp {^sg13g2_(buf|dlygate|inv_)} $master]} {
      lappend sources [join [concat [lrange $names 0 [expr {$level - 1}]] [list $name $pin_bit]] /]
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin_bit eq "X"} {
      set input A
    } elseif {[regexp {^sg13g2_inv_} $master] && $pin_bit eq "Y"} {
      set input A
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^sg13g2_s?lgcp} $master] && $pin_bit eq "GCLK"} {
      set input CLK
    } elseif {[regexp {^sg13g2_mux2_} $master] && $pin_bit eq "X"} {
      set input A1
      set muxed 1
    } elseif {[regexp {^sg13g2_IOPadIn} $master] && $pin_bit eq "p2c"} {
      set input pad
    } else {
      error "clock of $path passes $master $name"
    }
    set net [pin_net $module $name $input]
  }
}
