# A level's timing view in a wrapper of its ports, one corner a session. The
# kit's cells are read for the inputs' driving cell.
set names [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $names $::env(CORNER)].lib
read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(VIEW_TOP)
read_sdc $::env(VIEW_SDC)

source [file dirname [info script]]/port_slacks.tcl
