source [file dirname [info script]]/common.tcl

# the abstract alone, as the chip holds it from an earlier release
read_lefs
read_db $::env(FLOW_DIR)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(FLOW_DIR)/$DESIGN_NAME.lef
