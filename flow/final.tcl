source [file dirname [info script]]/common.tcl

read_lefs
read_corner_libraries {slow fast}
read_db $::env(FLOW_DIR)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
kit_cut_resistances
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# the timer reads extracted parasitics only through a SPEF
extract_parasitics -ext_model_file $rules
write_spef $::env(FLOW_DIR)/routed.spef
read_spef $::env(FLOW_DIR)/routed.spef
report_stage routed

# The last setup and hold misses are mended on the routed design: resized and
# new cells are placed and routed again, and the rest stays as it is.
proc tie_loaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      return [expr {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)}]
    }
  }
  return 0
}
set loaded_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && [tie_loaded $inst]} {
    lappend loaded_ties $inst
  }
}

if {[info exists ::env(ECO_HOOK)]} {
  source $::env(ECO_HOOK)
}

# The repair gives the loads of a crowded tie ties of their own and leaves the
# first one with no load. Those are removed, and fill takes their sites.
set unloaded 0
foreach inst $loaded_ties {
  if {![tie_loaded $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr unloaded
  }
}
puts "final: $unloaded ties left without a load removed"
if {$unloaded > 0} {
  filler_placement $FILL_CELLS
}

check_placement
global_connect

# written before the extraction, which drops the router's patches
write_stage final
extract_parasitics -ext_model_file $rules
write_spef $::env(FLOW_DIR)/final.spef
read_spef $::env(FLOW_DIR)/final.spef
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_DIR)/final.electrical.rpt
