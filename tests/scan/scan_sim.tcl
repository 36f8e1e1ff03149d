# Scan shift check of a gate netlist (see README.rst beside this file).
# usage: tclsh tests/scan/scan_sim.tcl -top MODULE -netlist FILE... -model FILE...
#          -chains N -clock PORT -scan-in PORT -scan-out PORT -out DIR
#          -simulator COMMAND -bench FILE... [-lengths-from FILE...]
#          [-balance PCT] [-first-stage GLOB]
# -lengths-from takes the expected lengths from an intact copy, so that the
# simulation of a broken copy can be seen to fail.

source [file join [file dirname [info script]] scan_netlist.tcl]

set options [dict create -netlist {} -model {} -bench {} -lengths-from {} \
               -balance 2 -first-stage {*.stage1*} -chains 4]
foreach {name value} $argv {
  if {$name in {-netlist -model -bench -lengths-from}} {
    dict lappend options $name $value
  } else {
    dict set options $name $value
  }
}
foreach name {-top -clock -scan-in -scan-out -out -simulator} {
  if {![dict exists $options $name]} {
    puts stderr "scan_sim: $name is missing"
    exit 2
  }
}
set top [dict get $options -top]
set chains [dict get $options -chains]
set out [dict get $options -out]
file mkdir $out

set passed 0
set failed 0
proc result {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $text"
  } else {
    incr failed
    puts "FAIL  $text"
  }
}
proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# a missing input is a failure, not a skip
foreach file [concat [dict get $options -netlist] [dict get $options -model] \
                     [dict get $options -bench] [dict get $options -lengths-from]] {
  if {![file readable $file]} {
    result 0 "input $file is missing"
  }
}
if {$failed} {
  finish
}

# chains of a set of netlists, each {ok flops inverted names edges shift_cycles
# latches stages} or {error text}. Edges are those of the scan flops, stages
# hold every flop and lockup latch in chain order as {rise|fall|lockup PATH}.
proc trace_chains {files} {
  global options top chains
  array unset netlist::modules
  array unset netlist::instances
  array unset netlist::drivers
  foreach file [dict get $options -model] {
    netlist::read_models $file
  }
  foreach file $files {
    netlist::read_design $file
  }
  foreach module [array names netlist::modules] {
    netlist::index_drivers $module
  }
  set clock [dict get $options -clock]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_port "[dict get $options -scan-in]\[$chain\]"
    set out_port "[dict get $options -scan-out]\[$chain\]"
    if {[catch {netlist::trace_back $top $out_port} trace]} {
      lappend result [list error "chain $chain: $trace"]
      continue
    }
    if {[dict get $trace start] ne $in_port} {
      lappend result [list error "chain $chain: $out_port leads back to [dict get $trace start], not $in_port"]
      continue
    }
    set edges {}
    set latches {}
    set stages {}
    set fault ""
    set before {}
    foreach stage [dict get $trace stages] {
      lassign $stage kind path
      set pin [expr {$kind eq "latch" ? "GATE_N" : "CLK"}]
      if {[catch {netlist::clock_source $top $path $pin} source]} {
        set fault $source
        break
      }
      lassign $source port clock_inverted sources
      if {$port ne $clock} {
        set fault "$path is clocked from $port in shift, not $clock"
        break
      }
      if {$kind eq "flop"} {
        set edge [expr {$clock_inverted ? "fall" : "rise"}]
        lappend edges $edge
      } else {
        # A lockup latch holds while its gate is high. Its gate must come
        # from the clock of the rising-edge flop that launches into it,
        # from that flop's own tree or from a point higher up on its way.
        lassign $before before_edge before_path before_sources
        if {$clock_inverted} {
          set fault "lockup latch $path has an inverted gate, so it is open while $clock is high"
        } elseif {$before_edge eq ""} {
          set fault "lockup latch $path has no scan flop before it"
        } elseif {$before_edge ne "rise"} {
          set fault "lockup latch $path follows $before_path, which is not a rising-edge flop"
        } elseif {[lindex $sources 0] ni $before_sources} {
          set fault "the gate of lockup latch $path comes from [lindex $sources 0], not from the clock of $before_path ([join $before_sources {, }])"
        }
        if {$fault ne ""} {
          break
        }
        set edge lockup
        lappend latches $path
      }
      lappend stages [list $edge $path]
      set before [list $edge $path $sources]
    }
    if {$fault ne ""} {
      lappend result [list error "chain $chain: $fault"]
      continue
    }
    lappend result [list ok [llength [dict get $trace flops]] [dict get $trace inverted] [dict get $trace flops] \
                      $edges [shift_cycles [lmap stage $stages {lindex $stage 0}]] $latches $stages]
  }
  return $result
}

# Shift cycles from a bit at the scan input to the same bit at the output, for
# the bench's timing: input 10 ns after the rising edge, output strobed 10 ns
# before the next. Times are in quarter periods, rising edges at 4n. A
# falling-edge flop takes the bit half a period after a rising-edge one before
# it, so it adds no cycle there. A lockup latch is open from the falling edge
# to the next rising edge. It passes a bit launched at a rising edge at the
# falling edge, and the next register takes it at the rising edge after, so it
# adds no cycle either.
proc shift_cycles {edges} {
  set time 1
  foreach edge $edges {
    if {$edge eq "lockup"} {
      if {$time % 4 < 2} {
        set time [expr {$time - $time % 4 + 2}]
      }
      continue
    }
    set phase [expr {$edge eq "rise" ? 0 : 2}]
    set time [expr {$time + 1 + ($phase - $time - 1) % 4}]
  }
  return [expr {$time / 4}]
}

if {[catch {trace_chains [dict get $options -netlist]} traced]} {
  result 0 "netlist read: $traced"
  finish
}

# structure: each chain, then all chains together
set lengths {}
set inversions {}
set latencies {}
set late_falling {}
set on_chain {}
set latch_on_chain {}
set traced_ok 1
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $traced $chain] status length inverted flops edges cycles latches
  if {$status ne "ok"} {
    result 0 "trace $length"
    set traced_ok 0
    lappend lengths 0
    lappend inversions 0
    lappend latencies 0
    lappend late_falling {}
    continue
  }
  set twice 0
  foreach flop $flops {
    if {[dict exists $on_chain $flop]} {
      incr twice
    }
    dict set on_chain $flop $chain
  }
  foreach latch $latches {
    if {[dict exists $latch_on_chain $latch]} {
      incr twice
    }
    dict set latch_on_chain $latch $chain
  }
  set polarity [expr {$inverted ? "inverted" : "true"}]
  set falling [llength [lsearch -all -exact $edges fall]]
  result [expr {$length > 0 && $twice == 0}] \
    "trace chain $chain: $length scan flops ($falling on the falling edge, [llength $latches] lockup latches), $cycles shift cycles, $polarity, [lindex $flops 0] to [lindex $flops end]"
  lappend lengths $length
  lappend inversions $inverted
  lappend latencies $cycles

  # A falling-edge flop behind a rising-edge one copies it half a period later
  # at every shift, so it can't be loaded with a value of its own.
  set late {}
  set rising_seen 0
  foreach flop $flops edge $edges {
    if {$edge eq "rise"} {
      set rising_seen 1
    } elseif {$rising_seen} {
      lappend late $flop
    }
  }
  lappend late_falling $late
}

# coverage, where a plain flop or latch other than a chain's lockup latch fails
set all_flops [netlist::scan_flops $top]
set off_chain 0
foreach flop $all_flops {
  if {![dict exists $on_chain $flop]} {
    incr off_chain
    if {$off_chain <= 5} {
      puts "      off the chains: $flop"
    }
  }
}
set plain {}
foreach cell [netlist::plain_flops $top] {
  if {![dict exists $latch_on_chain $cell]} {
    lappend plain $cell
    if {[llength $plain] <= 5} {
      puts "      plain flop or latch: $cell"
    }
  }
}
result [expr {$traced_ok && $off_chain == 0 && [llength $plain] == 0}] \
  "coverage: [dict size $on_chain] of [llength $all_flops] scan flops on the chains, $off_chain off them, [dict size $latch_on_chain] lockup latches on the chains, [llength $plain] plain flops or latches"

# balance of flops, and of shift cycles, which set the test time
proc spread {values} {
  set longest [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  return [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
}
set flop_spread [spread $lengths]
set cycle_spread [spread $latencies]
result [expr {max($flop_spread, $cycle_spread) <= [dict get $options -balance]}] \
  [format "balance: chains of %s flops, %.2f%% apart, and %s shift cycles, %.2f%% apart (longest less shortest over longest), at most %s%%" \
     [join $lengths {, }] $flop_spread [join $latencies {, }] $cycle_spread [dict get $options -balance]]

# The chain's last flop drives the scan output. A synchronizer's first stage
# there would put a possibly metastable value on the output in functional mode.
set pattern [dict get $options -first-stage]
set bad_ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $traced $chain 3]
  if {[llength $flops] && [string match $pattern [lindex $flops end]]} {
    lappend bad_ends "chain $chain ends on [lindex $flops end]"
  }
}
set first_stages [llength [lsearch -all -glob $all_flops $pattern]]
result [expr {$traced_ok && [llength $bad_ends] == 0}] \
  "chain ends: no chain ends on a synchronizer's first stage ($first_stages flops named $pattern in the netlist)[expr {[llength $bad_ends] ? ": [join $bad_ends {; }]" : ""}]"

set bad_order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set late [lindex $late_falling $chain]
  if {[llength $late]} {
    lappend bad_order "chain $chain has [llength $late] behind rising-edge flops, first [lindex $late 0]"
  }
}
result [expr {$traced_ok && [llength $bad_order] == 0}] \
  "edge order: falling-edge flops lead their chain[expr {[llength $bad_order] ? ": [join $bad_order {; }]" : ""}]"

set report [open [file join $out chains.rpt] w]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $report "chain $chain flops [lindex $lengths $chain] shift_cycles [lindex $latencies $chain] inverted [lindex $inversions $chain] lockup_latches [llength [lindex $traced $chain 6]]"
  foreach stage [lindex $traced $chain 7] {
    puts $report "  [join $stage]"
  }
}
close $report

# expected lengths, from the netlist itself or from an intact copy
set expected_lengths $latencies
set expected_inversions $inversions
if {[llength [dict get $options -lengths-from]]} {
  set reference [trace_chains [dict get $options -lengths-from]]
  set expected_lengths {}
  set expected_inversions {}
  foreach item $reference {
    lassign $item status length inverted flops edges cycles
    if {$status ne "ok"} {
      result 0 "reference netlist: $length"
      finish
    }
    lappend expected_lengths $cycles
    lappend expected_inversions $inverted
  }
  puts "      expected lengths from [join [dict get $options -lengths-from] {, }]: [join $expected_lengths {, }]"
}

if {!$traced_ok && ![llength [dict get $options -lengths-from]]} {
  result 0 "shift: not run, since a chain could not be traced"
  finish
}

# shift simulation
set plusargs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend plusargs "+length$chain=[lindex $expected_lengths $chain]" \
                   "+inverted$chain=[lindex $expected_inversions $chain]"
}
set command [concat [dict get $options -simulator] [dict get $options -bench] \
                    [dict get $options -netlist] $plusargs]
set log [file join $out shift.log]
set record [open [file join $out shift.cmd] w]
puts $record $command
close $record
set start [clock milliseconds]
set status [catch {exec {*}$command >& $log} message]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set channel [open $log]
set lines [split [read $channel] "\n"]
close $channel

set seen {}
foreach line $lines {
  if {[regexp {^scan chain (\d+): (PASS|FAIL)(.*)$} $line -> chain verdict detail]} {
    if {[dict exists $seen $chain]} {
      result 0 "shift chain $chain: reported twice"
      continue
    }
    dict set seen $chain 1
    result [expr {$verdict eq "PASS"}] "shift chain $chain:[string trimleft $detail ,]"
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $seen $chain]} {
    result 0 "shift chain $chain: no result in $log"
  }
}
set done [expr {[lsearch -exact $lines "scan shift: end"] >= 0}]
result [expr {$status == 0 && $done}] \
  [format "shift run: %s, %.1f s, log %s" \
     [expr {$status == 0 ? ($done ? "ended normally" : "no end line") : "simulator exit: [lindex [split $message "\n"] 0]"}] \
     $seconds $log]
finish
