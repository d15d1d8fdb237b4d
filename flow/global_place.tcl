source [file dirname [info script]]/common.tcl

read_lefs
read_libraries slow
read_db $::env(FLOW_DIR)/floorplan.odb
read_sdc $::env(SDC)
advance_memory_clocks
source $::env(PLATFORM_DIR)/setRC.tcl

# flops at the macro pins first, so that their logic is placed against them
source $::env(FLOW_DIR)/macro_flops.tcl

global_placement -timing_driven -density $PLACE_DENSITY {*}$GLOBAL_PLACEMENT_ARGS {*}$PLACER_ARGS

write_stage global_place
