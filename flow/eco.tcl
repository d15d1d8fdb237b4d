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

# Every cell of the start is locked, so that only new cells can move.
set start_status [dict create]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  dict set start_status [$inst getName] $status
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# pins of every net, to find the nets whose wires must go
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

# edits, with the routes of the nets that they touch updated at the end
global_route -start_incremental
set eco_touched_nets {}
set eco_new_cells {}
if {[info exists ::env(ECO_PATCH)]} {
  source $::env(ECO_PATCH)
}
write_db $::env(FLOW_DIR)/eco_patch.odb

source $::env(ECO_PLACE)
global_connect
write_db $::env(FLOW_DIR)/eco_spares.odb

# The patch's cones come from synthesis without wires. They are repaired on
# the placement's estimate with every start cell held, and with every start
# net held but those into the new cells, so that the estimate's pessimism
# on routed paths buffers nothing outside the patch. The repair aims at the
# level's own margin, since sign-off reads the patch's paths about 0.33 ns
# later than the router does.
if {[info exists ::env(ECO_PATCH)]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && ![string match FILLER_* [$inst getName]]
        && ![$inst isDoNotTouch]} {
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $start_pins [$net getName]] || [$net isDoNotTouch] || [$net isSpecial]} {
      continue
    }
    set into_new 0
    foreach iterm [$net getITerms] {
      if {![dict exists $start_status [[$iterm getInst] getName]]} {
        set into_new 1
        break
      }
    }
    if {!$into_new} {
      lappend held $net
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  remove_fillers
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -skip_buffer_removal -setup_margin $ECO_SETUP_MARGIN
  foreach object $held {
    $object setDoNotTouch 0
  }
}
detailed_placement
check_placement
write_db $::env(FLOW_DIR)/eco_legal.odb

set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets with other pins destroyed"
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/eco_congestion.rpt {*}$GLOBAL_ROUTE_ARGS

# The patch's cells again on the global routes, which see the long wires
# that the placement's estimate missed, with the same cells and nets held.
if {[info exists ::env(ECO_PATCH)]} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  foreach object $held {
    $object setDoNotTouch 1
  }
  repair_design
  repair_timing -setup -skip_buffer_removal -setup_margin $ECO_SETUP_MARGIN
  foreach object $held {
    $object setDoNotTouch 0
  }
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/eco_congestion.rpt {*}$GLOBAL_ROUTE_ARGS
}
write_db $::env(FLOW_DIR)/eco_global_route.odb

detailed_route -output_drc $::env(FLOW_DIR)/eco_route.drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(FLOW_DIR)/eco_detail_route.odb

# antennas of the rerouted nets, then the free sites filled again
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
detailed_placement
detailed_route -output_drc $::env(FLOW_DIR)/eco_route.drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $FILL_CELLS
global_connect
check_placement
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

# the start's cells as they were, and the new ones listed for the repair
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  } elseif {![string match FILLER_* $name]} {
    lappend eco_new_cells $name
  }
}
set listing [open $::env(FLOW_DIR)/eco_new_cells.txt w]
puts $listing [join [lsort $eco_new_cells] \n]
close $listing
write_stage routed
