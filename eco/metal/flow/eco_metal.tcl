source [file dirname [info script]]/common.tcl

read_lefs
read_corner_libraries {slow fast}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer share} $ROUTING_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $share
}

# every cell stays where it is
set start_status [dict create]
set start_cells [llength [$block getInsts]]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# spares rewired and REVISION bits moved, then only the nets whose pins changed are routed again
global_route -start_incremental
source $::env(ECO_EDITS)
write_db $::env(FLOW_DIR)/eco_edits.odb

set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    continue
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $rerouted] nets with other pins: [lsort $rerouted]"
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/eco_congestion.rpt {*}$GLOBAL_ROUTE_ARGS
write_db $::env(FLOW_DIR)/eco_global_route.odb

detailed_route -output_drc $::env(FLOW_DIR)/eco_route.drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(FLOW_DIR)/eco_detail_route.odb
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

# A diode would be a new cell, so antennas are only reported here.
check_antennas -report_file $::env(FLOW_DIR)/eco_antenna.rpt

# the cells as they were, and no cell added or removed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name]} {
    error "eco: $name is a new cell"
  }
  $inst setPlacementStatus [dict get $start_status $name]
}
if {[llength [$block getInsts]] != $start_cells} {
  error "eco: [llength [$block getInsts]] cells, the start had $start_cells"
}
write_stage routed
