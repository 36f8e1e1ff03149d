# Placement stage: global placement, scan stitching, port buffers and repair of
# slew, load and fanout, detailed placement.

set ::checkpoint $::env(BUILD)/2_floorplan.odb
source flow/scripts/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_IOPad* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlygate*}

# PLACE_TIMING_REPAIR 0 has global placement weight nets by timing but leave the
# netlist to repair_design below, without its rebuffering of every late-looking net.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow $::env(PLACE_TIMING_REPAIR)

if {$::env(SCAN_CHAINS) > 0} {
  source flow/scripts/scan_stitch.tcl
}

# A buffer at every port, unless pad cells drive the ports (PORT_BUFFERS = 0),
# and one on the scan enable, which is under case analysis.
estimate_parasitics -placement
if {$::env(PORT_BUFFERS)} {
  buffer_ports -inputs -outputs
}
set scan_enable_port [get_ports $::env(SCAN_ENABLE_PORT)]
set scan_enable_net NULL
set enable_pin [core_pin_of_port $::env(SCAN_ENABLE_PORT)]
if {$enable_pin ne ""} {
  set scan_enable_net [[lindex $enable_pin 1] getNet]
}
if {$scan_enable_net ne "NULL" && [llength [$scan_enable_net getITerms]] > 1} {
  insert_buffer -net [$scan_enable_net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name scan_enable_port_buffer -net_name scan_enable_buffered
}

repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_design

# The scan enable port's own net keeps the one buffer that it has now. Hold
# repair on the shift paths in a later stage once hung a flop's SCE pin on
# the port itself, which leaves the port without a buffer.
set scan_enable_bterm [$::block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$scan_enable_bterm ne "NULL" && [$scan_enable_bterm getNet] ne "NULL"} {
  [$scan_enable_bterm getNet] setDoNotTouch 1
}

# Spare clusters go in after the scan chains and repair, so that neither uses
# them, and stay fixed where legalization puts them.
if {$::env(SPARE_DISTANCE) > 0} {
  source flow/scripts/spares.tcl
}
detailed_placement
foreach inst [$::block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
optimize_mirroring
check_placement -verbose

write_checkpoint_files 3_place
write_verilog $::env(BUILD)/3_place.v
