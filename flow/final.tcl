source [file dirname [info script]]/common.tcl

read_lefs
read_corner_libraries {slow fast}
read_db $::env(FLOW_DIR)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
kit_cut_resistances
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# the timer reads extracted parasitics only through a SPEF
extract_parasitics -ext_model_file $rules
write_spef $::env(FLOW_DIR)/routed.spef
read_spef $::env(FLOW_DIR)/routed.spef
report_stage routed

# The last setup and hold misses are mended on the routed design: resized and
# new cells are placed and routed again, and the rest stays as it is.
if {[info exists ::env(ECO_HOOK)]} {
  source $::env(ECO_HOOK)
}

check_placement
global_connect

# written before the extraction, which drops the router's patches
write_stage final
extract_parasitics -ext_model_file $rules
write_spef $::env(FLOW_DIR)/final.spef
read_spef $::env(FLOW_DIR)/final.spef
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_DIR)/final.electrical.rpt
