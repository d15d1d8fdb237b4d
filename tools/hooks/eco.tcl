# The strip has twice its cells' area free, so the repair may spend more area
# for each step of slack than its default allows.
if {[info exists ECO_AREA_PER_PERIOD]} {
  set_opt_config -area_per_period $ECO_AREA_PER_PERIOD
}

# The router's own repair on extracted parasitics, rerouting what it changes.
# By default it stops where setup is too far from its target for new wires to
# pay (RCX-0970); ECO_ALL_GAINS has it route a round for any gain.
set eco_options {}
if {[info exists ECO_ALL_GAINS] && $ECO_ALL_GAINS} {
  lappend eco_options -all_gains
}
repair_routed_timing -setup_margin $ECO_SETUP_MARGIN -hold_margin $ECO_HOLD_MARGIN \
  -extract_args [list -ext_model_file $rules] -route_args {-verbose 0} \
  -design_args [list -cap_margin $ECO_LIMIT_MARGIN -slew_margin $ECO_LIMIT_MARGIN] {*}$eco_options
