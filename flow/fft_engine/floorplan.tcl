# fft_engine floorplan. The four banks form a 2 x 2 block: the north pair in R0
# and the south pair in MX, so that every pin edge faces one central channel that
# holds the read registers, the crossbar and the butterfly. TWID sits at the east
# end of the channel with its pins down, toward the octant unit below it. The
# south pair stands apart by a port gap that carries the south-edge ports into
# the channel; the load port enters the channel from the west edge.

set halo $::env(MACRO_HALO)
set site_width 0.48
set row_height 3.78
set die_margin 7.56

proc um {dbu} { ord::dbu_to_microns $dbu }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set banks [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set tables [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $banks] != 4 || [llength $tables] != 1} {
  error "expected four 512x32 banks and one 256x32 table, found [llength $banks] and [llength $tables]"
}
set twid [lindex $tables 0]

set bank_master [[lindex $banks 0] getMaster]
set bank_w [um [$bank_master getWidth]]
set bank_h [um [$bank_master getHeight]]
set twid_w [um [[$twid getMaster] getWidth]]
set twid_h [um [[$twid getMaster] getHeight]]

# south-edge ports; the port gap gives each a track pair on Metal2 or Metal4
set west_ports [get_ports ld_*]
set south_ports {}
foreach port [get_ports *] {
  if {[lsearch -exact $west_ports $port] < 0} {
    lappend south_ports $port
  }
}
set port_gap [snap_up [expr {max(120.0, 0.55 * [llength $south_ports])}] $site_width]

# cell area, grown by what the clock tree and repair will add
set cell_area 0.0
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
# The routed cell area: once the outline is frozen, the figure of a routed
# run (ROUTED_CELL_AREA), else the netlist's cells grown by AREA_GROWTH percent.
if {[info exists ::env(ROUTED_CELL_AREA)] && $::env(ROUTED_CELL_AREA) ne ""} {
  set routed_area $::env(ROUTED_CELL_AREA)
} else {
  set routed_area [expr {$cell_area * (1.0 + $::env(AREA_GROWTH) / 100.0)}]
}
set free_area [expr {$routed_area / ($::env(CORE_UTILIZATION) / 100.0)}]

# Macros stand against the core's edges, so only their inner sides carry a halo.
set core_w [snap_up [expr {2 * $bank_w + $port_gap}] $site_width]
set kept_out [expr {4 * ($bank_w + $halo) * ($bank_h + $halo) + ($twid_w + $halo) * ($twid_h + 2 * $halo)}]
set core_h [expr {($free_area + $kept_out) / $core_w}]

# The channel must hold 250 um of cells between the halos, and beside TWID a
# strip for each east bank's pin registers.
set channel_min [expr {max($::env(CHANNEL_MIN_HEIGHT) + 2 * $halo, $twid_h + 6 * $halo + 2 * 40.0)}]
set core_h [expr {max($core_h, 2 * $bank_h + $channel_min)}]
set core_h [snap_up $core_h $row_height]

set die_w [expr {$core_w + 2 * $die_margin}]
set die_h [expr {$core_h + 2 * $die_margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_w}] [expr {$die_margin + $core_h}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# the core as the rows came out
set core [$::block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_w [expr {[um [$core xMax]] - $core_x0}]
set core_h [expr {[um [$core yMax]] - $core_y0}]
set channel_h [expr {$core_h - 2 * $bank_h}]

# banks by name order: the two first on the west, north then south
set x_west $core_x0
set x_east [expr {$core_x0 + [snap_down [expr {$core_w - $bank_w}] $site_width]}]
set y_south $core_y0
set y_north [expr {$core_y0 + [snap_down [expr {$core_h - $bank_h}] 0.01]}]
set bank_places [list \
  [list $x_west $y_north R0] [list $x_west $y_south MX] \
  [list $x_east $y_north R0] [list $x_east $y_south MX]]
foreach bank $banks place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
}

# TWID: the strip below it (its own pins and the south-east bank's) gets three
# fifths of the channel height that TWID leaves
set spare [expr {$channel_h - $twid_h}]
set twid_x [expr {$core_x0 + [snap_down [expr {$core_w - $twid_w}] $site_width]}]
set twid_y [expr {$core_y0 + $bank_h + [snap_down [expr {0.6 * $spare}] $row_height]}]
place_macro -macro_name [$twid getName] -location [list $twid_x $twid_y] -orientation R0 -exact

foreach inst [concat $banks $tables] {
  $inst setPlacementStatus FIRM
}

# halos: no rows within them
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins: the load port on the west edge beside the channel, the rest in the port gap
set channel_low [expr {$core_y0 + $bank_h + $halo}]
set channel_high [expr {$core_y0 + $core_h - $bank_h - $halo}]
set gap_low [expr {$core_x0 + $bank_w}]
set gap_high [expr {$core_x0 + $core_w - $bank_w}]
set_io_pin_constraint -pin_names $west_ports -region left:$channel_low-$channel_high
set_io_pin_constraint -pin_names $south_ports -region bottom:$gap_low-$gap_high
place_pin -pin_name clk -layer Metal4 -location [list [expr {($gap_low + $gap_high) / 2}] 0] -force_to_die_boundary
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}

puts [format "floorplan: core %.2f x %.2f um, channel %.2f um, port gap %.2f um, cell area %.0f um2 (routed estimate %.0f)" \
  $core_w $core_h $channel_h $port_gap $cell_area $routed_area]
set ::floorplan_figures [list core_width_um $core_w core_height_um $core_h channel_height_um $channel_h \
  port_gap_um $port_gap cell_area_um2 $cell_area]
