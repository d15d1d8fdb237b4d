source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

read_lefs
read_libraries slow
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Buffer trees from synthesis know nothing of the floorplan: the clamp enable's
# tree zigzagged between the groups' clamps. They go, and repair builds new ones.
remove_buffers

# outline, macros, regions and pin sides
source $::env(FLOW_DIR)/floorplan_objects.tcl
source $::env(PLATFORM_DIR)/make_tracks.tcl
source $::env(FLOW_DIR)/floorplan_pins.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# scan flops before the grid
source $::env(FLOW_DIR)/scan_swap.tcl

source [file dirname [info script]]/pdn_$DESIGN_NAME.tcl

set pin_options {}
if {[info exists PIN_EXCLUDE]} {
  foreach stretch $PIN_EXCLUDE {
    lappend pin_options -exclude $stretch
  }
}
place_pins -hor_layers $PIN_LAYER_HORIZONTAL -ver_layers $PIN_LAYER_VERTICAL -min_distance 2 -min_distance_in_tracks {*}$pin_options

write_stage floorplan
