# Chip floorplan: core and die sizes, pad ring, macros and their keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set halo $::env(MACRO_HALO)
set channel [expr {2 * $halo}]

proc microns {value} {
  expr {double($value) / $::dbu}
}


proc up {offset step} {
  expr {ceil($offset / $step - 1e-9) * $step}
}

proc down {offset step} {
  expr {floor($offset / $step + 1e-9) * $step}
}

proc master_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# The one macro instance whose name matches the pattern.
proc macro_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern, one expected"
  }
  return [lindex $found 0]
}

# macros by role
set fft [macro_named *u_fft]
set cap0 [macro_named *u_cap0*]
set cap1 [macro_named *u_cap1*]
set coh0 [macro_named *u_coh0*]
set coh1 [macro_named *u_coh1*]
set code0 [macro_named *u_code0*]
set code1 [macro_named *u_code1*]
foreach name {fft cap0 cap1 coh0 coh1 code0 code1} {
  lassign [master_size [set $name]] ${name}_w ${name}_h
}

# Core size. Cells, grown by AREA_GROWTH percent for what placement, the clock
# tree and repair add, fill CORE_UTILIZATION percent of the core that the macros
# and their halos leave. Every macro stands on the north or south edge, so its
# halo counts on the inner sides only: one side across and one up or down for
# the corner macros, two across and one up or down for the others.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set macro_area 0.0
foreach name {cap0 cap1 code0 code1} {
  set macro_area [expr {$macro_area + ([set ${name}_w] + $halo) * ([set ${name}_h] + $halo)}]
}
foreach name {fft coh0 coh1} {
  set macro_area [expr {$macro_area + ([set ${name}_w] + 2 * $halo) * ([set ${name}_h] + $halo)}]
}
# The routed cell area: once the outline is frozen, the figure of a routed
# run (ROUTED_CELL_AREA), else the netlist's cells grown by AREA_GROWTH percent.
if {[info exists ::env(ROUTED_CELL_AREA)] && $::env(ROUTED_CELL_AREA) ne ""} {
  set routed_area $::env(ROUTED_CELL_AREA)
} else {
  set routed_area [expr {$cell_area * (1.0 + $::env(AREA_GROWTH) / 100.0)}]
}
set core_area [expr {$macro_area + $routed_area / ($::env(CORE_UTILIZATION) / 100.0)}]

# Near-square, but at least as wide as the longer macro row with its channels,
# and as tall as the taller macro column with a pin channel between facing
# edges. The north row holds CAP0 and the partition; CODE0 stands on the east
# edge below the partition's south-east corner, whose pin edge it faces across a
# pin channel, and faces CODE1 across the code unit's channel, so that the north
# row is no wider than the south one.
set north_row [expr {$cap0_w + $fft_w + $channel + 4 * $site_width}]
set south_row [expr {$cap1_w + $coh0_w + $coh1_w + $code1_w + 3 * $channel + 4 * $site_width}]
set pin_channel 60.0
set west_column [expr {$cap0_h + $cap1_h + 2 * $halo + $pin_channel}]
set middle_column [expr {$fft_h + $coh0_h + 2 * $halo + $pin_channel}]
set east_column [expr {$fft_h + $code0_h + $code1_h + 2 * $pin_channel}]
set core_w [up [tcl::mathfunc::max [expr {sqrt($core_area)}] $north_row $south_row] $site_width]
set core_h [up [tcl::mathfunc::max [expr {$core_area / $core_w}] $west_column $middle_column $east_column] $row_height]

# Die size. From the core edge outwards each side holds the core ring and its
# gap, the pad cell, the bond pad outside it and the seal ring. The kit's seal
# ring reaches 36.4 um in from the die's edge, and a bond pad keeps 25 um from
# it (Pad.dR, the distance that the rules recommend for wire bonding), so the
# bond pads start 62 um in.
set ring_and_gap 35.0
set pad_depth 180.0
set bond_pad 70.0
set seal_ring 62.0
set margin [expr {$ring_and_gap + $pad_depth + $bond_pad + $seal_ring}]
set core_x [up $margin $site_width]
set core_y [up $margin $row_height]
set die_w [expr {ceil($core_x + $core_w + $margin)}]
set die_h [expr {ceil($core_y + $core_h + $margin)}]

puts [format "floorplan: cells %.0f um2, macros with halos %.0f um2, core %.1f x %.1f um, die %.0f x %.0f um" \
  $cell_area $macro_area $core_w $core_h $die_w $die_h]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]

# tracks on the cells' grid, which the kit's default pitches miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macro positions on the site and row grid, from the core's lower left corner.
# The SRAMs have every pin on their bottom edge: R0 turns it down, MX up.
set core_top [expr {$core_y + $core_h}]
set core_right [expr {$core_x + $core_w}]
set top_row [down [expr {$core_h - $cap0_h}] $row_height]
set places [list \
  $cap0 0 $top_row R0 \
  $cap1 0 0 MX \
  $fft [up [expr {$cap0_w + $channel}] $site_width] [down [expr {$core_h - $fft_h}] $row_height] R0 \
  $code0 [down [expr {$core_w - $code0_w}] $site_width] \
    [down [expr {$core_h - $fft_h - $pin_channel - $code0_h}] $row_height] R0 \
  $code1 [down [expr {$core_w - $code1_w}] $site_width] 0 MX \
  $coh0 [up [expr {$cap1_w + $channel}] $site_width] 0 MX \
  $coh1 [up [expr {$cap1_w + $coh0_w + 2 * $channel}] $site_width] 0 MX]
foreach {inst x y orientation} $places {
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# channels between the partition and CODE0, and at the east end of the south row,
# and the code unit's pin channel between CODE0 and CODE1
set fft_gap [expr {[microns [[$fft getBBox] yMin]] - [microns [[$code0 getBBox] yMax]]}]
set coh_gap [expr {[microns [[$code1 getBBox] xMin]] - [microns [[$coh1 getBBox] xMax]]}]
set code_gap [expr {[microns [[$code0 getBBox] yMin]] - [microns [[$code1 getBBox] yMax]]}]
if {$fft_gap < $pin_channel - 0.001 || $coh_gap < $channel - 0.001 || $code_gap < $pin_channel - 0.001} {
  error "floorplan: channels of $fft_gap um below the partition, $coh_gap um at the east end of the south row and $code_gap um between the code memories"
}

# Keep-outs: a hard halo around every macro, cut rows under it, and the
# channels between macros of one row left to the pad signals that pass them.
foreach {inst x y orientation} $places {
  set box [$inst getBBox]
  create_blockage -region [list \
    [tcl::mathfunc::max $core_x [expr {[microns [$box xMin]] - $halo}]] \
    [tcl::mathfunc::max $core_y [expr {[microns [$box yMin]] - $halo}]] \
    [tcl::mathfunc::min $core_right [expr {[microns [$box xMax]] + $halo}]] \
    [tcl::mathfunc::min $core_top [expr {[microns [$box yMax]] + $halo}]]]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pad ring. Each edge lists its pads in order, west to east on the north and
# south edges and south to north on the west and east edges. A signal pad is the
# one wired to that port, a supply pad the next of its kind on that edge.
set pinout {
  IO_WEST  W {IOVSS VSS VDD FE_I[0] FE_I[1] FE_CLK FE_Q[0] FE_Q[1] FE_EN VSS VDD IOVDD}
  IO_EAST  E {IOVDD VDD VSS RST_N CAPTURE SCLK CS_N MOSI MISO IRQ_N IOVSS VDD}
  IO_SOUTH S {VSS SCAN_IN[0] SCAN_IN[1] IOVDD TEST_MODE CORE_CLK VDD SCAN_EN IOVSS SCAN_IN[2] SCAN_IN[3] VSS}
  IO_NORTH N {VDD SCAN_OUT[0] VSS IOVDD SCAN_OUT[1] IOVSS VDD SCAN_OUT[2] VSS IOVDD SCAN_OUT[3] IOVSS}
}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

proc pad_of_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: no port $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "floorplan: no pad on port $name"
}

proc supply_pads {master edge} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "_${edge}\\d+\$" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# The pads join their supply pins by abutment, onto the chip's supply nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site \
  -offset [expr {$seal_ring + $bond_pad}]

# Pads stand at one pitch, centred on their edge. On the south edge CORE_CLK
# faces the channel between COH0 and COH1 instead, as far as the corner
# allows, and its neighbours follow.
set pad_pitch 120.0
set pad_width 80.0
set pad_lowest [expr {$seal_ring + $bond_pad + $pad_depth}]
set clock_channel [expr {([microns [[$coh0 getBBox] xMax]] + [microns [[$coh1 getBBox] xMin]]) / 2}]
foreach {row edge names} $pinout {
  set length [expr {$row in {IO_WEST IO_EAST} ? $die_h : $die_w}]
  set first [expr {$length / 2 - ([llength $names] - 1) * $pad_pitch / 2}]
  if {$row eq "IO_SOUTH"} {
    set first [expr {$clock_channel - [lsearch -exact $names CORE_CLK] * $pad_pitch}]
    set first [tcl::mathfunc::min $first \
      [expr {$length - $pad_lowest - $pad_width / 2 - ([llength $names] - 1) * $pad_pitch}]]
  }
  set last [expr {$first + ([llength $names] - 1) * $pad_pitch}]
  if {$first - $pad_width / 2 < $pad_lowest || $last + $pad_width / 2 > $length - $pad_lowest} {
    error "floorplan: the pads of $row run past its corners"
  }
  set taken {}
  foreach name $names {
    if {[dict exists $supply_masters $name]} {
      set pool [supply_pads [dict get $supply_masters $name] $edge]
      set pad [lindex $pool [llength [lsearch -all -exact $taken $name]]]
      lappend taken $name
    } else {
      set pad [[pad_of_port $name] getName]
    }
    place_pad -row $row -location [expr {round($first - $pad_width / 2)}] $pad
    set first [expr {$first + $pad_pitch}]
  }
}
place_corners sg13g2_Corner

# An I/O filler sits in every gap between pads, so no two supply pads abut.
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# bond pads, outside each pad
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] $pads
remove_io_rows
