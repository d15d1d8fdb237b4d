source [file dirname [info script]]/common.tcl

# Every corner is loaded with the parasitics that are handed over, so that
# each reference pin is the register nearest the mean clock arrival at all
# three. Output budgets count from that pin together with the clock tree's
# common path, so the choice of pin moves output slacks. Chosen at the slow
# corner alone, the pins put hold 36 ps away from the project's own
# constraints, and chosen on the flow's extraction 12 ps.
read_lefs
read_corner_libraries [dict keys $::env(HANDOFF_SPEFS)]
read_db $::env(FLOW_DIR)/final.odb
dict for {corner spef} $::env(HANDOFF_SPEFS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(HANDOFF_SDC)

# With several corners loaded, set_driving_cell names the slow library, which
# a session at another corner cannot find. The name is taken out, so that the
# cell is found in whichever library is read.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file $text
close $file
