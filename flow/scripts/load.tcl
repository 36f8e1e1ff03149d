# Libraries, design and constraints for a stage. A stage that sets ::checkpoint
# reads that database; the first layout stage reads the synthesized netlist.

if {[info exists ::checkpoint]} {
  read_db $::checkpoint
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}

if {![info exists ::checkpoint]} {
  read_verilog $::env(BUILD)/1_synth.v
  link_design $::env(TOP)
}

read_sdc $::env(SDC_FUNC)
source $::env(SET_RC)

set ::block [ord::get_db_block]
set ::reports $::env(BUILD)/reports
file mkdir $::reports

# stage output: database and DEF of the same state
proc write_checkpoint_files {name} {
  set base $::env(BUILD)/$name
  write_db $base.odb.tmp
  write_def $base.def
  file rename -force $base.odb.tmp $base.odb
}

# plain "name value" lines for the checks and the run table
proc write_metrics {file pairs} {
  set out [open $file w]
  foreach {name value} $pairs {
    puts $out "$name $value"
  }
  close $out
}
