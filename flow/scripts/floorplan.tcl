# Floorplan stage: scan flops, outline, macros, pins and power grid.

source flow/scripts/load.tcl

# scan flops first, so that the outline counts their area
if {$::env(SCAN_CHAINS) > 0} {
  source flow/scripts/scan_replace.tcl
}

# the level's outline, macros, keep-outs and pins
source $::env(FLOORPLAN_TCL)

# every macro placed, fixed and inside the core
set core [$::block getCoreArea]
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
}

# power grid
source $::env(GRID_TCL)

write_checkpoint_files 2_floorplan
