# The router's repair after an ECO. The cells of the start are locked, so
# only the ECO's own cells and new buffers are sized or placed. It aims at
# the level's own setup margin, which every path of the start meets, since
# sign-off reads the patch's paths 0.33 ns later than the router's
# extraction does (+0.233 ns in the flow, -0.102 ns at sign-off). Like the
# top's own routed repair it takes any gain.
set block [ord::get_db_block]
set new_cells [split [string trim [read [open $::env(FLOW_DIR)/eco_new_cells.txt]]] \n]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $new_cells [$inst getName]] < 0
      && ![string match FILLER_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

repair_routed_timing -setup_margin $ECO_SETUP_MARGIN -hold_margin $ECO_HOLD_MARGIN \
  -extract_args [list -ext_model_file $rules] -route_args {-verbose 0} \
  -design_args [list -cap_margin $ECO_LIMIT_MARGIN -slew_margin $ECO_LIMIT_MARGIN] -all_gains

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
