# fft_engine's abstract for the chip, from the partition's placed database: its
# LEF, and its Liberty at one corner (ABSTRACT_CORNER: slow, fast or typ), with
# that corner alone loaded.

set corner [string toupper $::env(ABSTRACT_CORNER)]
read_db $::env(PARTITION_DB)
read_liberty $::env(LIB_$corner)
foreach lib $::env(PARTITION_LIBS_$corner) {
  read_liberty $lib
}

# The partition's constraints without set_driving_cell, which would count the
# input buffer's delay into every arc of the model.
set source [open $::env(PARTITION_SDC)]
set text [read $source]
close $source
set sdc $::env(ABSTRACT_BASE).sdc
set out [open $sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $out $line
  }
}
close $out
read_sdc $sdc
source $::env(SET_RC)
estimate_parasitics -placement

if {$corner eq "SLOW"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_BASE).lef
  write_timing_model -library_name fft_engine_slow -cell_name fft_engine $::env(ABSTRACT_BASE).lib
} else {
  set suffix [string tolower $corner]
  write_timing_model -library_name fft_engine_$suffix -cell_name fft_engine $::env(ABSTRACT_BASE)_$suffix.lib
}
