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

# slack at the partitions' pins, partitions by their Liberty views against flat timing
FLAT_GROUP_VIEWS ?= build/layout/fex_group
BOUNDARY_DIR := $(FLAT_DIR)/boundary
BOUNDARY_LIMIT ?= 0.020
BOUNDARY_WORST ?= 20

TARGETS += flat-boundary

.PHONY: flat-boundary

# $(1) view or flat, $(2) mode, $(3) corner, $(4) partition view, $(5) table
boundary_session = spef=$$([ $(3) = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
  PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(layout_macros)" LEVEL=$(1) MODE=$(2) CORNER=$(3) GROUP_VIEW=$(4) \
  GROUP_NETLIST=$(FLAT_GROUP_RUN)/layout/final.v TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
  GROUP_SPEF=$(FLAT_GROUP_RUN)/parasitics/$$spef TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$$spef REPORT=$(5) \
  $(call layout_tool,flow/boundary_timing.tcl,$(basename $(5)).log)

# $(1) pairs of view and flat tables, $(2) folder of the summary
boundary_compare = python3 scripts/boundary_compare.py $(foreach pair,$(1),--pair $(subst :, ,$(pair))) \
  --limit $(BOUNDARY_LIMIT) --worst $(BOUNDARY_WORST) --summary $(2)/summary.txt --table $(2)/pins.tsv

boundary_pairs := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
  $(BOUNDARY_DIR)/$(mode).$(corner).view.tsv:$(BOUNDARY_DIR)/$(mode).$(corner).flat.tsv))

flat-boundary:
	mkdir -p $(BOUNDARY_DIR)
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do for level in view flat; do \
	  rm -f $(BOUNDARY_DIR)/$$mode.$$corner.$$level.tsv; \
	  $(call boundary_session,$$level,$$mode,$$corner,$(FLAT_GROUP_VIEWS)/fex_group_$$corner.lib,$(BOUNDARY_DIR)/$$mode.$$corner.$$level.tsv) \
	  || exit 1; \
	done; done; done
	rm -f $(BOUNDARY_DIR)/summary.txt
	$(call boundary_compare,$(boundary_pairs),$(BOUNDARY_DIR)) > $(BOUNDARY_DIR)/compare.log 2>&1; status=$$?; \
	cat $(BOUNDARY_DIR)/summary.txt || tail -n 20 $(BOUNDARY_DIR)/compare.log; \
	echo "$$(grep -c '^FAIL  ' $(BOUNDARY_DIR)/compare.log) failure lines in $(BOUNDARY_DIR)/compare.log"; exit $$status
