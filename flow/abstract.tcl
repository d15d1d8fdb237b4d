source [file dirname [info script]]/common.tcl

# one corner in each session, so that no view takes another corner's delays
set corner $::env(CORNER)
read_lefs
read_libraries $corner
read_db $::env(FLOW_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The timer sees extracted wires only through a SPEF. Both levels' views
# read sign-off's extraction of the routed layout for their corner: the flow's
# own extraction, scaled by corner, put the partition's inputs up to 37 ps
# away from flat timing (route-12), and the top's port paths up to 24 ps.
if {![info exists ::env(ABSTRACT_SPEF)] || ![file exists $::env(ABSTRACT_SPEF)]} {
  error "abstract: no parasitics for corner $corner (ABSTRACT_SPEF)"
}
read_spef $::env(ABSTRACT_SPEF)

write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME $::env(FLOW_DIR)/${DESIGN_NAME}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_DIR)/$DESIGN_NAME.lef
}
