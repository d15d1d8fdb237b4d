source [file dirname [info script]]/common.tcl

read_lefs
read_corner_libraries {slow fast}
read_db $::env(FLOW_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists BLOCK_INSTANCES]} {
  protect_block_pins $BLOCK_INSTANCES $ANTENNA_DIODE
  global_connect
  detailed_placement
}

# global route
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer share} $ROUTING_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $::env(FLOW_DIR)/congestion.rpt -verbose {*}$GLOBAL_ROUTE_ARGS

# repair on the routes' parasitics, then the guides again for what moved
estimate_parasitics -global_routing
repair_design {*}$REPAIR_DESIGN_ARGS
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement
global_route -congestion_report_file $::env(FLOW_DIR)/congestion.rpt -verbose {*}$GLOBAL_ROUTE_ARGS
estimate_parasitics -global_routing
report_stage global_route
write_stage global_route

# Antennas are mended on the guides with diodes, before the fillers take the room.
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
detailed_placement
filler_placement $FILL_CELLS
global_connect
check_placement

# detailed route
detailed_route -output_drc $::env(FLOW_DIR)/route.drc.rpt -droute_end_iter 64 -verbose 1
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

write_stage routed
