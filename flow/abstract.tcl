source [file dirname [info script]]/common.tcl

read_lefs
read_libraries $::env(CORNER)
read_db $::env(FLOW_DIR)/placed.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name fex_group_$::env(CORNER) -cell_name fex_group $::env(FLOW_DIR)/fex_group_$::env(CORNER).lib

if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_DIR)/fex_group.lef
}
