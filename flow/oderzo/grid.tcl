# Chip power grid: core ring fed by the supply pads, straps, rails, SRAM and partition grids

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The ring sits in the gap between the pad ring and the core, and
# joins the inner supply pins of the seven VDD and VSS pads. TopMetal1 runs
# upright and TopMetal2 across the core, down to the Metal1 rails of the rows.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 4.0 \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid. VDD!, VDDARRAY! and VSS! run upright on Metal4. Metal5 straps
# across each SRAM reach them and the TopMetal1 straps above. A 24 um pitch puts
# a VDD strap over the periphery's VDD! pins, which cover only the 39 um at the
# pin edge, whichever way the SRAM faces.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams [$inst getName]
  }
}
define_pdn_grid -name sram -macro -instances $srams -halo 2.0 -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partition grid. fft_engine brings its own grid up to TopMetal1 supply pins,
# and the TopMetal2 straps of the core grid cross it.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fft_engine"} {
    lappend partitions [$inst getName]
  }
}
define_pdn_grid -name partition -macro -instances $partitions -halo 2.0 -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
