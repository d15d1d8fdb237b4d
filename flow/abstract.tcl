source [file dirname [info script]]/common.tcl

# one corner in each session, so that no view takes another corner's delays
set corner $::env(CORNER)
read_lefs
read_libraries $corner
read_db $::env(FLOW_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The timer sees extracted wires only through a SPEF. An extraction in this
# session that was not read back left the views with pin loads alone, which
# read the partition 0.23 ns faster at the slow corner. The partition's views
# are needed before the top is laid out, so they read the final stage's SPEF
# with the wire capacitance scaled by corner as sign-off scales it (1.12 slow,
# 0.88 fast). The top's views are written after sign-off and read its
# parasitics, since the flow's extraction put the top's port paths up to
# 24 ps away from sign-off's.
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  set wire_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set source [open $::env(FLOW_DIR)/final.spef]
  set text [read $source]
  close $source
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line value unit]} {
    error "no C_UNIT in $::env(FLOW_DIR)/final.spef"
  }
  regsub -line {^\*C_UNIT .*$} $text "*C_UNIT [expr {$value * $wire_scale}] $unit" text
  set scaled $::env(FLOW_DIR)/abstract_$corner.spef
  set target [open $scaled w]
  puts -nonewline $target $text
  close $target
  unset text
  read_spef $scaled
  file delete $scaled
}

write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME $::env(FLOW_DIR)/${DESIGN_NAME}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_DIR)/$DESIGN_NAME.lef
}
