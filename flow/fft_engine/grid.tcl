# fft_engine power grid: Metal1 rails, TopMetal1 straps that are also the
# partition's supply pins, and Metal5 straps over each SRAM down to its Metal4
# supply pins. The chip reaches the TopMetal1 straps from TopMetal2.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 39.36 -offset 9.84 -spacing 16.4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs, found by their masters
set sram_masters {}
foreach master $::env(MACROS) {
  if {[string match RM_IHPSG13_* $master]} {
    lappend sram_masters $master
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 19.2 -offset 4.8 -spacing 7.2
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
