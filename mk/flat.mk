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

TARGETS += flat-boundary flat-boundary-bad

.PHONY: flat-boundary flat-boundary-bad

# $(1) view or flat, $(2) mode, $(3) corner, $(4) partition view, $(5) table
boundary_session = spef=$$([ $(3) = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
  PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(layout_macros)" LEVEL=$(1) MODE=$(2) CORNER=$(3) GROUP_VIEW=$(4) \
  GROUP_NETLIST=$(FLAT_GROUP_RUN)/layout/final.v TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
  GROUP_SPEF=$(FLAT_GROUP_RUN)/parasitics/$$spef TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$$spef REPORT=$(5) \
  $(call layout_tool,flow/boundary_timing.tcl,$(basename $(5)).log)

# $(1) pairs of view and flat tables, $(2) folder of the summary
# In shift mode the top bounds rst_n into the partitions with
# set_max_delay -ignore_clock_latency. A view's arcs count from its clock pin
# through the partition's own clock tree (about 1.3 ns), which such a bound
# leaves out, so this pin is judged by its slack in flat timing alone.
BOUNDARY_FLAT_ONLY ?= shift:rst_n
boundary_compare = python3 scripts/boundary_compare.py $(foreach pair,$(1),--pair $(subst :, ,$(pair))) \
  $(foreach item,$(BOUNDARY_FLAT_ONLY),--flat-only $(item)) \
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

# A bad view lowers the setup of one input pin by 0.5 ns, and a pin is taken
# out of the flat table. Both must be refused in func mode at the slow corner.
# A pin judged by flat timing alone must be refused when its flat slack is
# negative, here in the shift tables of flat-boundary.
boundary_bad := $(BOUNDARY_DIR)/bad
boundary_bad_pin := cfg_strip[66]
boundary_bad_missing := u_group2/hit_valid
boundary_bad_late := u_group1/rst_n

flat-boundary-bad:
	mkdir -p $(boundary_bad)
	python3 scripts/boundary_bad_view.py --pin '$(boundary_bad_pin)' --shift 0.5 \
	  --input $(FLAT_GROUP_VIEWS)/fex_group_slow.lib --output $(boundary_bad)/fex_group_slow.lib
	$(call boundary_session,view,func,slow,$(boundary_bad)/fex_group_slow.lib,$(boundary_bad)/func.slow.view.tsv)
	$(call boundary_session,flat,func,slow,,$(boundary_bad)/func.slow.flat.tsv)
	awk -F'\t' '$$1 != "$(boundary_bad_missing)"' $(boundary_bad)/func.slow.flat.tsv > $(boundary_bad)/func.slow.short.tsv
	$(call boundary_compare,$(boundary_bad)/func.slow.view.tsv:$(boundary_bad)/func.slow.short.tsv,$(boundary_bad)) \
	  > $(boundary_bad)/compare.log 2>&1; \
	$(call expect_failure,$(boundary_bad)/compare.log,^FAIL  func slow setup u_group[0-3]/cfg_strip\[66\]: required .* optimistic by 0\.[45][0-9]{2} ns); \
	grep -F -e '/$(boundary_bad_pin):' -e 'missing from' $(boundary_bad)/compare.log; \
	grep -q '^FAIL  func slow setup $(boundary_bad_missing): missing from flat timing' $(boundary_bad)/compare.log || \
	  { echo "$@: the missing pin was not refused"; exit 1; }
	awk -F'\t' -v OFS='\t' '$$1 == "$(boundary_bad_late)" { $$4 = -0.100 } { print }' \
	  $(BOUNDARY_DIR)/shift.slow.flat.tsv > $(boundary_bad)/shift.slow.late.tsv
	$(call boundary_compare,$(BOUNDARY_DIR)/shift.slow.view.tsv:$(boundary_bad)/shift.slow.late.tsv,$(boundary_bad)) \
	  > $(boundary_bad)/late.log 2>&1; \
	$(call expect_failure,$(boundary_bad)/late.log,^FAIL  shift slow setup $(boundary_bad_late): judged by flat timing alone, slack -0\.100 ns)
