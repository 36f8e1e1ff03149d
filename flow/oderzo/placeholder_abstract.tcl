# Placeholder LEF and slow Liberty of fft_engine, until the partition has its own
# usage: tclsh flow/oderzo/placeholder_abstract.tcl RTL FFT_W OUT.lef OUT.lib

# Planned outline. ld_ pins sit on the west edge below CAP0's halo, the other
# signal pins on the south edge, and VDD and VSS run upright on TopMetal1 as in
# the partition's own grid. Every port is taken as registered inside.

lassign $argv rtl_file fft_w lef_file lib_file

set width 900.0
set height 830.0
set west_pin_top 460.0
set pin_depth 0.8
set strap_width 2.2
set strap_pitch 75.6
set input_setup 0.60
set input_hold 0.05
set output_delay 1.20

# ports of the RTL, bit by bit, and the buses
set ports {}
set buses {}
set source [open $rtl_file]
set text [read $source]
close $source
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[[^\]]+\])?\s*(\w+)} $text] {
  set bits 1
  if {$range ne ""} {
    regexp {\[(.+):(.+)\]} $range - msb lsb
    set msb [expr [string map [list FFT_W $fft_w] $msb]]
    set lsb [expr [string map [list FFT_W $fft_w] $lsb]]
    set bits [expr {$msb - $lsb + 1}]
    dict set buses $name [list $direction $msb $lsb]
  }
  for {set bit 0} {$bit < $bits} {incr bit} {
    if {$range eq ""} {
      lappend ports [list $name $direction]
    } else {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
}

# pin positions
set west {}
set south {}
foreach port $ports {
  if {[string match ld_* [lindex $port 0]]} {
    lappend west $port
  } else {
    lappend south $port
  }
}
set west_pitch [expr {floor(($west_pin_top - 20.0) / [llength $west] / 0.42) * 0.42}]
set south_pitch [expr {floor(($width - 40.0) / [llength $south] / 0.48) * 0.48}]

# LEF
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO fft_engine\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN fft_engine 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"
set index 0
foreach port $west {
  lassign $port name direction
  set y [format %.3f [expr {20.16 + $index * $west_pitch}]]
  puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal3 ;"
  puts $lef "        RECT 0 [expr {$y - 0.1}] $pin_depth [expr {$y + 0.1}] ;\n    END\n  END $name"
  incr index
}
set index 0
foreach port $south {
  lassign $port name direction
  set x [format %.3f [expr {20.16 + $index * $south_pitch}]]
  set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;\n    PORT\n      LAYER Metal2 ;"
  puts $lef "        RECT [expr {$x - 0.1}] 0 [expr {$x + 0.1}] $pin_depth ;\n    END\n  END $name"
  incr index
}
foreach {net use offset} [list VDD POWER 20.0 VSS GROUND [expr {20.0 + $strap_pitch / 2}]] {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER TopMetal1 ;"
  for {set x $offset} {$x + $strap_width < $width} {set x [expr {$x + $strap_pitch}]} {
    puts $lef "        RECT $x 1.0 [expr {$x + $strap_width}] [expr {$height - 1.0}] ;"
  }
  puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $lef "    LAYER $layer ;\n      RECT 1.0 1.0 [expr {$width - 1.0}] [expr {$height - 1.0}] ;"
}
puts $lef "    LAYER TopMetal1 ;\n      RECT 0 0 $width $height ;"
puts $lef "  END\nEND fft_engine\n\nEND LIBRARY"
close $lef

# Liberty
set lib [open $lib_file w]
puts $lib "library (fft_engine_placeholder) {
  delay_model : table_lookup;
  time_unit : \"1ns\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1nW\";
  nom_process : 1;
  nom_voltage : 1.08;
  nom_temperature : 125;
  operating_conditions (slow) { process : 1; voltage : 1.08; temperature : 125; }
  default_operating_conditions : slow;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;"
dict for {name bus} $buses {
  lassign $bus direction msb lsb
  puts $lib "  type (${name}_type) { base_type : array; data_type : bit; bit_width : [expr {$msb - $lsb + 1}]; bit_from : $msb; bit_to : $lsb; downto : true; }"
}
puts $lib "  cell (fft_engine) {
    area : [expr {$width * $height}];
    dont_use : true;
    interface_timing : true;"

proc port_body {direction} {
  if {$direction eq "input"} {
    return "direction : input;
      capacitance : 0.005;
      timing () { related_pin : \"clk\"; timing_type : setup_rising;
        rise_constraint (scalar) { values (\"$::input_setup\"); }
        fall_constraint (scalar) { values (\"$::input_setup\"); } }
      timing () { related_pin : \"clk\"; timing_type : hold_rising;
        rise_constraint (scalar) { values (\"$::input_hold\"); }
        fall_constraint (scalar) { values (\"$::input_hold\"); } }"
  }
  return "direction : output;
      max_capacitance : 0.2;
      timing () { related_pin : \"clk\"; timing_type : rising_edge;
        cell_rise (scalar) { values (\"$::output_delay\"); }
        cell_fall (scalar) { values (\"$::output_delay\"); }
        rise_transition (scalar) { values (\"0.2\"); }
        fall_transition (scalar) { values (\"0.2\"); } }"
}

foreach port $ports {
  lassign $port name direction
  if {[string match {*\[*} $name]} continue
  if {$name eq "clk"} {
    puts $lib "    pin (clk) { direction : input; clock : true; capacitance : 0.02; }"
  } else {
    puts $lib "    pin ($name) {\n      [port_body $direction]\n    }"
  }
}
dict for {name bus} $buses {
  puts $lib "    bus ($name) {\n      bus_type : ${name}_type;\n      [port_body [lindex $bus 0]]\n    }"
}
puts $lib "  }\n}"
close $lib
