# Hold of CS_N's rising edge at the SPI holding register and request toggle.
# CS_N rising clears the SPI frame flops at once, and the same SCLK rise that
# takes a write's last bit loads the holding register and toggle from those
# flops, so the clear must not reach their data pins within the hold time. The
# timer traces a clear to the flop outputs only with its reset-to-output arcs
# enabled, which this check turns on. One session times the functional mode
# at one corner (HOLD_CORNER) on the final netlist with that corner's
# parasitics. It fails on negative slack, on a register that no timed path from
# CS_N rising reaches, and on any file or command that it cannot read.

set passed 0
set failed 0
proc item {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    item settings/$name 0 "not set"
    finish
  }
  return $::env($name)
}

set corner [setting HOLD_CORNER]
set tag cs_n_hold/$corner
set build [setting BUILD]
set sdc [setting HOLD_SDC]
set out_dir [setting HOLD_REPORTS]
set libs [list [setting LIB_[string toupper $corner]] {*}[setting MACRO_LIBS_[string toupper $corner]]]
set lefs [list [setting TECH_LEF] [setting CELL_LEF] {*}[setting MACRO_LEFS]]
set netlist $build/6_final.v
set spef $build/6_final.$corner.spef
file mkdir $out_dir

set missing {}
foreach file [list {*}$lefs {*}$libs $netlist $spef $sdc] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
item $tag/files [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "$netlist, $spef, Liberty and $sdc present"}]
if {[llength $missing]} {
  finish
}

set error ""
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design [setting TOP]
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set ::sta_preset_clear_arcs_enabled 1
} error]} {
  item $tag/session 0 "could not load the design: [lindex [split $error \n] 0]"
  finish
}
item $tag/arcs [expr {$::sta_preset_clear_arcs_enabled == 1}] \
  "reset-to-output arcs enabled ($::sta_preset_clear_arcs_enabled)"

# Data pins of each register group: D, and separately the scan data pin that
# the chains stitch, which the functional mode also times
proc data_pins {pattern kind} {
  set pins {}
  foreach cell [get_cells -quiet -hierarchical $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq $kind} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set groups {
  hold_write *u_spi.hold_write*
  hold_addr *u_spi.hold_addr*
  hold_data *u_spi.hold_data*
  req_toggle *u_spi.req_toggle*
}
set report $out_dir/cs_n_hold.$corner.rpt
set out [open $report w]
puts $out "Hold from CS_N rising, functional mode, $corner corner, reset-to-output arcs enabled"
close $out
# worst path from CS_N rising to some pins, or {} where none is timed
proc worst_path {pins} {
  return [lindex [find_timing_paths -path_delay min -rise_from [get_ports CS_N] -to $pins \
    -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] 0]
}

# Each group's D pins must be reached by a timed path. Its scan data pins are
# reached only where a chain runs from a frame flop into the group.
foreach {group pattern} $groups {
  set data [data_pins $pattern D]
  set scan [data_pins $pattern SCD]
  set path [expr {[llength $data] ? [worst_path $data] : ""}]
  if {$path eq ""} {
    item $tag/$group 0 "no timed hold path from CS_N rising to the [llength $data] D pins of $pattern"
    continue
  }
  set data_slack [get_property $path slack]
  set data_end [get_full_name [get_property $path endpoint]]
  set worst [worst_path [concat $data $scan]]
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  sta::with_output_to_variable text {
    report_checks -path_delay min -rise_from [get_ports CS_N] -to [concat $data $scan] -digits 3 -fields {slew cap}
  }
  set out [open $report a]
  puts $out "\n== $group\n$text"
  close $out
  item $tag/$group [expr {$slack >= 0.0 && $data_slack >= 0.0}] \
    [format "worst hold slack %.3f ns at %s, %.3f ns at the D pins (%s; %d D and %d scan data pins, %s)" \
      $slack $endpoint $data_slack $data_end [llength $data] [llength $scan] $report]
}

finish
