source [file dirname [info script]]/common.tcl

read_lefs
read_corner_libraries {slow fast}
read_db $::env(FLOW_DIR)/placed.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The memories' clock pins are asked to lead the flops by the advance, and
# the tree builds that lead as skew instead of leaving it ideal.
advance_memory_clocks

# leaves of eight sinks, the fanout limit of the library
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -latency_as_skew {*}$CTS_ARGS
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency > $::env(FLOW_DIR)/cts.latency.rpt

# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives, so the constraints are read again. Before this the
# ports were timed from an ideal edge and hold repair padded every input.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design {*}$REPAIR_DESIGN_ARGS
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
write_stage cts
