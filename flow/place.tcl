source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

read_lefs
read_libraries slow
read_db $::env(FLOW_DIR)/global_place.odb
read_sdc $::env(SDC)
advance_memory_clocks
source $::env(PLATFORM_DIR)/setRC.tcl

# Repair would replace a tie cell that drives a load by a copy at the load,
# and a REVISION bit would lose its pair, so the pairs are held as synthesized.
if {[info exists REVISION_TIES]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$REVISION_TIES.*" [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# chains by location, then placement again with them
source $::env(FLOW_DIR)/scan_stitch.tcl
global_placement -incremental -timing_driven -density $PLACE_DENSITY {*}$GLOBAL_PLACEMENT_ARGS {*}$PLACER_ARGS

if {[info exists PLACEMENT_ONLY_REGIONS]} {
  release_regions $PLACEMENT_ONLY_REGIONS
}

# a buffer at every port, as sign-off asks of each port that switches
buffer_ports
if {[info exists UNBUFFERED_PORTS]} {
  unbuffer_ports $UNBUFFERED_PORTS
}
estimate_parasitics -placement
repair_design {*}$REPAIR_DESIGN_ARGS
repair_timing -setup
detailed_placement
improve_placement

# Legalization and the wire-length pass undid the buffering of a few long
# wires (a memory address input went from +0.81 to -0.28 ns), so timing is
# repaired once more on the legal places.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
release_pin_flops
hold_port_buffers_at_pins

# tie pairs of REVISION beside their read cells
if {[info exists REVISION_TIES]} {
  source [file dirname [info script]]/revision_pairs.tcl
}
check_placement

estimate_parasitics -placement
report_stage place
write_stage placed
