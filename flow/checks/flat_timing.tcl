# Flat timing of a level with its hardened partitions: every level's final
# netlist linked as one hierarchy, the level's parasitics on the top and each
# partition's own parasitics on its instance (read_spef -path). One session
# times one mode at one corner (FLAT_MODE, FLAT_CORNER), with that corner's
# Liberty of cells, SRAMs and pads and that corner's extracted RC. It fails on
# negative setup or hold slack, on a loaded net without parasitics, and on
# any file, command or figure that it cannot read.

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

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top [setting TOP]
set tag $mode/$corner
set sdc [setting [dict get {func SDC_FUNC shift SDC_SHIFT} $mode]]
set out_dir [setting FLAT_REPORTS]
file mkdir $out_dir

# partitions: module name and SPEF of this corner
set blocks {}
if {[info exists ::env(FLAT_BLOCKS)]} {
  foreach {module spef_base} $::env(FLAT_BLOCKS) {
    lappend blocks $module $spef_base.$corner.spef
  }
}
set top_netlist [lindex [setting FLAT_NETLISTS] end]
set top_spef [setting FLAT_SPEF_BASE].$corner.spef
set libs [setting FLAT_LIBS_[string toupper $corner]]

# every input file must exist before the session reads any
set missing {}
foreach file [list {*}[setting FLAT_LEFS] {*}$libs {*}[setting FLAT_NETLISTS] $top_spef $sdc] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
foreach {module spef} $blocks {
  if {![file readable $spef]} {
    lappend missing $spef
  }
}
item $tag/files [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "netlists, parasitics, Liberty and $sdc present"}]
if {[llength $missing]} {
  finish
}

# instance of each partition in the top netlist, found by its module name
proc instance_of {netlist module} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set found [regexp -all -inline -line "^\\s*$module\\s+(\\\\\\S+|\\w+)\\s*\\(" $text]
  return [lmap {whole name} $found {string trimleft $name "\\"}]
}

set error ""
if {[catch {
  foreach lef [setting FLAT_LEFS] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  foreach netlist [setting FLAT_NETLISTS] {
    read_verilog $netlist
  }
  link_design -hier $top

  read_spef $top_spef
  foreach {module spef} $blocks {
    set instances [instance_of $top_netlist $module]
    item $tag/instance/$module [expr {[llength $instances] > 0}] \
      "instances [join $instances { }] of $module in $top_netlist"
    foreach instance $instances {
      read_spef -path $instance $spef
    }
  }

  # The SDC's port budgets count from the built tree's mean arrival.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} error]} {
  item $tag/session 0 "could not load the design: [lindex [split $error \n] 0]"
  finish
}

# drivers without parasitics: only those with loads count
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set parsed [regexp {Found (\d+) unannotated drivers} $annotation -> count]
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Found *" $pin]} {
    continue
  }
  set loads -1
  catch {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                     [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads != 0} {
    lappend unannotated $pin
  }
}
item $tag/parasitics [expr {$parsed && [llength $unannotated] == 0}] \
  [expr {!$parsed ? "annotation report not read" : [llength $unannotated] ?
    "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]" :
    "every loaded driver annotated ($count unannotated drivers have no load)"}]

# worst slack; a design with no timed path reads as infinite and fails
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set report $out_dir/flat.$mode.$corner.$check.rpt
  report_checks -path_delay $side -group_path_count 5 -digits 3 > $report
  set timed [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
  item $tag/$check [expr {$timed && $slack >= 0.0}] \
    [expr {$timed ? [format "worst slack %.3f ns (%s)" $slack $report] : "no timed path ($slack)"}]
}

finish
