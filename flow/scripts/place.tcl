# Placement stage: global placement, scan stitching, port buffers and repair of
# slew, load and fanout, detailed placement.

set ::checkpoint $::env(BUILD)/2_floorplan.odb
source flow/scripts/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_IOPad* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlygate*}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

if {$::env(SCAN_CHAINS) > 0} {
  source flow/scripts/scan_stitch.tcl
}

# a buffer at every port, and one on the scan enable, which is under case analysis
estimate_parasitics -placement
buffer_ports -inputs -outputs
set scan_enable_port [get_ports $::env(SCAN_ENABLE_PORT)]
set scan_enable_net [$::block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable_net ne "NULL" && [llength [$scan_enable_net getITerms]] > 1} {
  insert_buffer -net $::env(SCAN_ENABLE_PORT) -buffer_cell sg13g2_buf_4 \
    -buffer_name scan_enable_port_buffer -net_name scan_enable_buffered
}

repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

write_checkpoint_files 3_place
write_verilog $::env(BUILD)/3_place.v
