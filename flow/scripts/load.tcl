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

# The slow corner alone, unless the stage names its corners in ::corners
# (slow, fast, typ), each with the cells' and the macros' Liberty.
if {[info exists ::corners]} {
  define_corners {*}$::corners
  foreach corner $::corners {
    set name [string toupper $corner]
    read_liberty -corner $corner $::env(LIB_$name)
    foreach lib $::env(MACRO_LIBS_$name) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  read_liberty $::env(LIB_SLOW)
  foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $lib
  }
}

if {![info exists ::checkpoint]} {
  read_verilog $::env(BUILD)/1_synth.v
  link_design $::env(TOP)
}

read_sdc $::env(SDC_FUNC)
source $::env(SET_RC)

set ::db [ord::get_db]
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

# Where a port's signal meets the core: the port itself, or behind a pad cell
# the pad's pin on the core side. Returns {bterm BTERM}, {iterm ITERM} or {}.
proc core_pin_of_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isPad]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne $net} {
          return [list iterm $pin]
        }
      }
    }
  }
  return [list bterm $bterm]
}
