# the router runs every layout stage, called from mk/flow.mk with a stage script and a log
LAYOUT_TOOL := laypnr

# seed of global placement, pinned so that a run repeats
LAYOUT_SEED ?= 1
placer_args := -random_seed $(LAYOUT_SEED)

# $(1) stage script, $(2) log
layout_tool = $(LAYOUT_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1 || (tail -n 40 $(2); exit 1)

# the router's own finishing pass after detailed routing
ROUTE_HOOK := tools/hooks/route.tcl

# the router's repair on the routed design, ahead of the final netlist
ECO_HOOK := tools/hooks/eco.tcl

# the router's repair after an ECO, with the start's cells held in place
ECO_FROZEN_HOOK := tools/hooks/eco_frozen.tcl
