source [file dirname [info script]]/common.tcl

# one corner in each session, so that no view takes another corner's delays
read_lefs
read_libraries $::env(CORNER)
read_db $::env(FLOW_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
kit_cut_resistances
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

write_timing_model -library_name fex_group_$::env(CORNER) -cell_name fex_group $::env(FLOW_DIR)/fex_group_$::env(CORNER).lib

if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_DIR)/fex_group.lef
}
