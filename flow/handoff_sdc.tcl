source [file dirname [info script]]/common.tcl

# One corner in each session, with the parasitics that are handed over, as
# sign-off times each corner alone: each reference pin is then the register
# nearest the mean clock arrival at that corner, the pin that the project's
# own constraints choose there. Output budgets count from that pin together
# with the clock tree's common path, so the choice of pin moves output slacks.
set corner $::env(CORNER)
read_lefs
read_libraries $corner
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(HANDOFF_SDC)

# set_driving_cell names the library of the session's corner. The name is
# taken out, so that the cell is found in whichever library is read.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file $text
close $file
