source [file dirname [info script]]/common.tcl

read_lefs
read_corner_libraries {slow fast}
read_db $::env(FLOW_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
# constraints that only the ECO reads, on top of the layout's
if {[info exists ::env(ECO_SDC)]} {
  read_sdc $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Sign-off's own extraction of the routed level, so that the repair sees the
# long paths as sign-off does. The router's extraction read them up to 0.4 ns
# better.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts "eco timing: before, setup [format %.3f $setup_before] ns, hold [format %.3f $hold_before] ns"

if {$setup_before < $ECO_TIMING_SETUP_MARGIN || $hold_before < $ECO_TIMING_HOLD_MARGIN} {
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
  foreach {layer share} $ROUTING_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $share
  }

  # cells and net pins as routed, to find what the repair changes
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set start_pins [dict create]
  foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
  }

  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $ECO_TIMING_SETUP_MARGIN -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $ECO_TIMING_HOLD_MARGIN

  # Unchanged cells are locked while the new and resized ones are legalized,
  # so that only their own nets need new wires.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco timing: [llength $changed] cells new or resized"

  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net])} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  puts "eco timing: $rerouted nets with other pins routed again"
  global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/eco_timing_congestion.rpt {*}$GLOBAL_ROUTE_ARGS
  detailed_route -output_drc $::env(FLOW_DIR)/eco_timing.drc.rpt -droute_end_iter 64 -verbose 1
  repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
  detailed_placement
  detailed_route -output_drc $::env(FLOW_DIR)/eco_timing.drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $FILL_CELLS
  global_connect
  check_placement
  if {[info exists ::env(ROUTE_HOOK)]} {
    source $::env(ROUTE_HOOK)
  }
}

write_stage final
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
kit_cut_resistances
extract_parasitics -ext_model_file $rules
write_spef $::env(FLOW_DIR)/final.spef
read_spef $::env(FLOW_DIR)/final.spef
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_DIR)/final.electrical.rpt
