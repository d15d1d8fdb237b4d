# timing across both levels from each level's sign-off netlist and parasitics
FLAT_GROUP_RUN ?= build/signoff/fex_group
FLAT_TOP_RUN ?= build/signoff/noatak_fex
FLAT_DIR := build/flat
FLAT_MODES := func standby shift bist
FLAT_CORNERS := slow fast

TARGETS += flat-timing

.PHONY: flat-timing

flat-timing: export CHECK_PENDING := signoff/pending
flat-timing:
	mkdir -p $(FLAT_DIR)
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  spef=$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(layout_macros)" CORNER=$$corner MODE=$$mode \
	  GROUP_NETLIST=$(FLAT_GROUP_RUN)/layout/final.v TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
	  GROUP_SPEF=$(FLAT_GROUP_RUN)/parasitics/$$spef TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$$spef \
	  REPORT=$(FLAT_DIR)/$$mode.$$corner \
	  $(call layout_tool,flow/flat_timing.tcl,$(FLAT_DIR)/$$mode.$$corner.log) || exit 1; \
	done; done
	python3 scripts/flat_summary.py $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode).$(corner).txt))
