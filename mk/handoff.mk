# views for the chip's integration, each level in a folder of its own
HANDOFF_DIR := build/handoff
HANDOFF_LEVELS := fex_group noatak_fex
HANDOFF_CORNERS := slow typ fast
modes_fex_group := func shift bist
modes_noatak_fex := func standby shift bist
spef_corner_slow := slow_1p08V_125C
spef_corner_typ := typ_1p20V_25C
spef_corner_fast := fast_1p32V_m40C

TARGETS += handoff layout-top-views

.PHONY: handoff layout-top-views

# The handed-over SDC of a mode, one for each corner, written by the timer
# with that corner's parasitics alone. A port budget counts from the register
# nearest the mean clock arrival, which sign-off chooses at each corner on its
# own; one file for all corners put an output budget of the top in shift
# mode 22 ps away from the project's constraints at the slow corner (route-12).
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(LAYOUT_DIR)/$(1)/final.odb constraints/$(1)_$(2).sdc constraints/$(1).sdc $(views_$(1)) \
  $(HANDOFF_DIR)/$(1)/$(1).$(spef_corner_$(3)).spef flow/handoff_sdc.tcl $(layout_scripts)
	mkdir -p $$(@D)
	$(call layout_env,$(1)) MODE_SDC=constraints/$(1)_$(2).sdc HANDOFF_SDC=$$@ CORNER=$(3) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).$(spef_corner_$(3)).spef \
	  $$(call layout_tool,flow/handoff_sdc.tcl,$(LAYOUT_DIR)/$(1)/handoff_$(2)_$(3).log)
endef

# files of each level: layout and views, netlists, constraints a mode, parasitics a corner
define handoff_level
handoff_spefs_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1).$(spef_corner_$(corner)).spef)
handoff_$(1) := $(foreach name,$(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(1).def $(1).v $(1).pg.v $(foreach mode,$(modes_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc)) \
  ,$(HANDOFF_DIR)/$(1)/$(name)) $$(handoff_spefs_$(1))

$(foreach name,$(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib),$(HANDOFF_DIR)/$(1)/$(name)): \
  $(HANDOFF_DIR)/$(1)/%: $(LAYOUT_DIR)/$(1)/%
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).def: $(LAYOUT_DIR)/$(1)/final.odb
	mkdir -p $$(@D)
	cp $(LAYOUT_DIR)/$(1)/final.def $$@

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v &: $(LAYOUT_DIR)/$(1)/final.odb $(views_$(1)) \
  flow/handoff_netlist.tcl $(layout_scripts)
	mkdir -p $$(@D)
	$(call layout_env,$(1)) HANDOFF_OUT=$$(@D) $$(call layout_tool,flow/handoff_netlist.tcl,$(LAYOUT_DIR)/$(1)/handoff_netlist.log)

$(foreach mode,$(modes_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(1),$(mode),$(corner)))))

# sign-off's parasitics, which make signoff-group and signoff-top extract from the current layout
$$(handoff_spefs_$(1)): $(HANDOFF_DIR)/$(1)/$(1).%.spef: build/signoff/$(1)/parasitics/%.spef $(LAYOUT_DIR)/$(1)/final.odb
	@[ $$< -nt $(LAYOUT_DIR)/$(1)/final.odb ] || { echo "$$<: older than the layout, run the level's sign-off first"; exit 1; }
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# the top's views, written as the partition's are but from sign-off's parasitics
top_views := $(top_dir)/noatak_fex.lef $(foreach corner,$(HANDOFF_CORNERS),$(top_dir)/noatak_fex_$(corner).lib)

$(top_dir)/abstract.sum: $(top_dir)/final.odb $(group_views) $(handoff_spefs_noatak_fex) layout-sums
	@$(call content_sum,$@,$(top_dir)/final.odb $(handoff_spefs_noatak_fex) $(TOP_SDC) $(group_views) flow/abstract.tcl \
	  $(layout_scripts))

$(top_dir)/abstract.sdc: $(TOP_SDC)
	grep -v set_driving_cell $< > $@

$(top_dir)/noatak_fex_%.lib: $(top_dir)/abstract.sum $(top_dir)/abstract.sdc
	$(call layout_env,noatak_fex) CORNER=$* SDC=$(top_dir)/abstract.sdc \
	  ABSTRACT_SPEF=$(HANDOFF_DIR)/noatak_fex/noatak_fex.$(spef_corner_$*).spef \
	  $(call layout_tool,flow/abstract.tcl,$(top_dir)/abstract_$*.log)

$(top_dir)/noatak_fex.lef: $(top_dir)/noatak_fex_slow.lib

layout-top-views: $(top_views)

$(HANDOFF_DIR)/noatak_fex/noatak_fex.upf: upf/noatak_fex.upf
	mkdir -p $(@D)
	cp $< $@

handoff: $(handoff_fex_group) $(handoff_noatak_fex) $(HANDOFF_DIR)/noatak_fex/noatak_fex.upf

# The handed-over constraints must give the worst slacks of the project's own
# on the same netlist and parasitics, setup at the slow corner and hold at
# the fast one. Each session loads one corner.
HANDOFF_CHECK_DIR := build/checks/handoff
HANDOFF_TOLERANCE ?= 0.010

TARGETS += handoff-check handoff-check-bad

.PHONY: handoff-check handoff-check-bad

handed_views_noatak_fex := BLOCK_LIB=$(HANDOFF_DIR)/fex_group/fex_group_CORNER.lib
handed_view_files_noatak_fex := $(foreach corner,slow fast,$(HANDOFF_DIR)/fex_group/fex_group_$(corner).lib)

# $(1) level, $(2) mode, $(3) corner, $(4) own or handed, $(5) constraints, $(6) session's files, $(7) views
handoff_timing = $(call layout_env,$(1)) MODE=$(2) CORNER=$(3) CONSTRAINTS=$(4) TIMING_SDC=$(5) \
  TIMING_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v TIMING_SPEF=$(HANDOFF_DIR)/$(1)/$(1).$(spef_corner_$(3)).spef \
  TIMING_SUMMARY=$(6).txt $(7) $(call layout_tool,flow/handoff_timing.tcl,$(6).log)

handoff_timing_inputs = $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).$(spef_corner_$(2)).spef \
  flow/handoff_timing.tcl $(layout_scripts)

define handoff_session
$(HANDOFF_CHECK_DIR)/$(1).$(2).$(3).own.txt: $(call handoff_timing_inputs,$(1),$(3)) constraints/$(1)_$(2).sdc \
  constraints/$(1).sdc $(views_$(1))
	mkdir -p $$(@D)
	$(call handoff_timing,$(1),$(2),$(3),own,constraints/$(1)_$(2).sdc,$(HANDOFF_CHECK_DIR)/$(1).$(2).$(3).own,)

$(HANDOFF_CHECK_DIR)/$(1).$(2).$(3).handed.txt: $(call handoff_timing_inputs,$(1),$(3)) $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc \
  $(handed_view_files_$(1))
	mkdir -p $$(@D)
	$(call handoff_timing,$(1),$(2),$(3),handed,$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc,$(HANDOFF_CHECK_DIR)/$(1).$(2).$(3).handed,$(handed_views_$(1)))
endef
handoff_summaries := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(modes_$(level)),$(foreach corner,slow fast,\
  $(foreach constraints,own handed,$(HANDOFF_CHECK_DIR)/$(level).$(mode).$(corner).$(constraints).txt))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(modes_$(level)),$(foreach corner,slow fast,\
  $(eval $(call handoff_session,$(level),$(mode),$(corner))))))

handoff-check: export CHECK_PENDING := signoff/pending
handoff-check: $(handoff_summaries)
	python3 scripts/check_handoff_sdc.py --tolerance $(HANDOFF_TOLERANCE) $^

# the same check must refuse the top's func constraints with one ADC input 3 ns later
handoff_bad_dir := $(HANDOFF_CHECK_DIR)/bad
handoff-check-bad: $(HANDOFF_CHECK_DIR)/noatak_fex.func.slow.own.txt $(HANDOFF_DIR)/noatak_fex/noatak_fex_func_slow.sdc \
  $(call handoff_timing_inputs,noatak_fex,slow) $(handed_view_files_noatak_fex)
	mkdir -p $(handoff_bad_dir)
	sed -E '/^set_input_delay 2\.5000 .* -max .*\[get_ports \{adc_data\[0\]\}\]$$/s/^set_input_delay 2\.5000/set_input_delay 5.5000/' \
	  $(HANDOFF_DIR)/noatak_fex/noatak_fex_func_slow.sdc > $(handoff_bad_dir)/noatak_fex_func_slow.sdc
	! cmp -s $(HANDOFF_DIR)/noatak_fex/noatak_fex_func_slow.sdc $(handoff_bad_dir)/noatak_fex_func_slow.sdc
	$(call handoff_timing,noatak_fex,func,slow,handed,$(handoff_bad_dir)/noatak_fex_func_slow.sdc,$(handoff_bad_dir)/noatak_fex.func.slow.handed,$(handed_views_noatak_fex))
	python3 scripts/check_handoff_sdc.py --tolerance $(HANDOFF_TOLERANCE) $(HANDOFF_CHECK_DIR)/noatak_fex.func.slow.own.txt \
	  $(handoff_bad_dir)/noatak_fex.func.slow.handed.txt > $(handoff_bad_dir)/check.log 2>&1; \
	$(call expect_failure,$(handoff_bad_dir)/check.log,^FAIL  noatak_fex func slow input_setup: handed)

# The top's view against flat timing at every port in func mode, setup at the
# slow corner and hold at the fast one. The view has no reference pins, so
# both sessions read the handed-over budgets with each reference pin replaced
# by its clock arrival in the top's own timing.
VIEW_CHECK_DIR := build/checks/view
VIEW_MODE := func
VIEW_LIMIT ?= 0.010

TARGETS += view-check view-check-bad

.PHONY: view-check view-check-bad

view_sdc = $(HANDOFF_DIR)/noatak_fex/noatak_fex_$(VIEW_MODE)_$(1).sdc

# $(1) corner, $(2) view, $(3) session's files
view_timing = PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(1) VIEW_LIB=$(2) VIEW_WRAPPER=$(VIEW_CHECK_DIR)/$(1).wrapper.v \
  VIEW_TOP=noatak_fex_view VIEW_SDC=$(VIEW_CHECK_DIR)/$(1).view.sdc PORT_SLACKS=$(3).ports \
  $(call layout_tool,flow/view_timing.tcl,$(3).log)

define view_corner
$(VIEW_CHECK_DIR)/$(1).arrivals: $(call handoff_timing_inputs,noatak_fex,$(1)) $(call view_sdc,$(1)) $(handed_view_files_noatak_fex)
	mkdir -p $$(@D)
	$(call handoff_timing,noatak_fex,$(VIEW_MODE),$(1),handed,$(call view_sdc,$(1)),$(VIEW_CHECK_DIR)/$(1).top,$(handed_views_noatak_fex) \
	  REFERENCE_ARRIVALS=$$@)

$(VIEW_CHECK_DIR)/$(1).flat.sdc: $(VIEW_CHECK_DIR)/$(1).arrivals $(call view_sdc,$(1)) $(HANDOFF_DIR)/noatak_fex/noatak_fex.v scripts/check_view.py
	python3 scripts/check_view.py prepare --sdc $(call view_sdc,$(1)) --arrivals $$< --netlist $(HANDOFF_DIR)/noatak_fex/noatak_fex.v \
	  --top noatak_fex --flat-sdc $$@ --view-sdc $(VIEW_CHECK_DIR)/$(1).view.sdc --wrapper $(VIEW_CHECK_DIR)/$(1).wrapper.v

$(VIEW_CHECK_DIR)/$(1).flat.ports: $(VIEW_CHECK_DIR)/$(1).flat.sdc flow/flat_timing.tcl flow/port_slacks.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(layout_macros)" CORNER=$(1) MODE=$(VIEW_MODE) FLAT_SDC=$$< PORT_SLACKS=$$@ \
	  GROUP_NETLIST=$(FLAT_GROUP_RUN)/layout/final.v TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
	  GROUP_SPEF=$(FLAT_GROUP_RUN)/parasitics/$(spef_corner_$(1)).spef TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(spef_corner_$(1)).spef \
	  REPORT=$(VIEW_CHECK_DIR)/$(1).flat $(call layout_tool,flow/flat_timing.tcl,$(VIEW_CHECK_DIR)/$(1).flat.log)

$(VIEW_CHECK_DIR)/$(1).view.ports: $(VIEW_CHECK_DIR)/$(1).flat.sdc $(HANDOFF_DIR)/noatak_fex/noatak_fex_$(1).lib \
  flow/view_timing.tcl flow/port_slacks.tcl
	$(call view_timing,$(1),$(HANDOFF_DIR)/noatak_fex/noatak_fex_$(1).lib,$(VIEW_CHECK_DIR)/$(1).view)
endef
$(foreach corner,slow fast,$(eval $(call view_corner,$(corner))))

view_compare = python3 scripts/check_view.py compare --limit $(VIEW_LIMIT) --sdc $(VIEW_CHECK_DIR)/slow.view.sdc \
  --flat-slow $(VIEW_CHECK_DIR)/slow.flat.ports \
  --flat-fast $(VIEW_CHECK_DIR)/fast.flat.ports --view-fast $(VIEW_CHECK_DIR)/fast.view.ports

view-check: export CHECK_PENDING := signoff/pending
view-check: $(foreach corner,slow fast,$(VIEW_CHECK_DIR)/$(corner).flat.ports $(VIEW_CHECK_DIR)/$(corner).view.ports)
	$(view_compare) --view-slow $(VIEW_CHECK_DIR)/slow.view.ports

# the same check must refuse a slow view whose ro_valid comes 1 ns earlier
view_bad_dir := $(VIEW_CHECK_DIR)/bad
view-check-bad: $(foreach corner,slow fast,$(VIEW_CHECK_DIR)/$(corner).flat.ports $(VIEW_CHECK_DIR)/$(corner).view.ports)
	mkdir -p $(view_bad_dir)
	python3 scripts/check_view.py bad-view --input $(HANDOFF_DIR)/noatak_fex/noatak_fex_slow.lib \
	  --output $(view_bad_dir)/noatak_fex_slow.lib --pin ro_valid --earlier 1.0
	$(call view_timing,slow,$(view_bad_dir)/noatak_fex_slow.lib,$(view_bad_dir)/slow.view)
	$(view_compare) --view-slow $(view_bad_dir)/slow.view.ports > $(view_bad_dir)/check.log 2>&1; \
	$(call expect_failure,$(view_bad_dir)/check.log,^FAIL  setup ro_valid: view .* optimistic)

# The chip takes release 2.0 in place of release 1.2: the handed-over LEF of
# each level must have release 1.2's outline and pins, and a change of
# obstructions is listed.
LEF_CHECK_DIR := build/checks/lef
LEF_RELEASE_DIR := release/1.2
handed_lef = $(HANDOFF_DIR)/$(1)/$(1).lef

TARGETS += lef-compare lef-compare-bad

.PHONY: lef-compare lef-compare-bad

lef-compare: $(call handed_lef,fex_group) $(call handed_lef,noatak_fex)
	mkdir -p $(LEF_CHECK_DIR)
	status=0; for level in $(LAYOUT_LEVELS); do \
	  python3 scripts/lef_compare.py $(LEF_RELEASE_DIR)/$$level.lef $(HANDOFF_DIR)/$$level/$$level.lef \
	    > $(LEF_CHECK_DIR)/$$level.txt || status=1; cat $(LEF_CHECK_DIR)/$$level.txt; \
	done; exit $$status

# the same comparison must refuse a copy of the top's abstract with one pin moved
# by a track, against the abstract it was copied from
lef-compare-bad: $(call handed_lef,noatak_fex)
	mkdir -p $(LEF_CHECK_DIR)
	awk '/^  PIN / && !done {pin=1} pin && $$1 == "RECT" && !done {$$2 = $$2 + 0.48; $$4 = $$4 + 0.48; done=1} {print}' \
	  $(call handed_lef,noatak_fex) > $(LEF_CHECK_DIR)/moved_pin.lef
	! cmp -s $(LEF_CHECK_DIR)/moved_pin.lef $(call handed_lef,noatak_fex) || { echo "lef-compare-bad: no pin was moved"; exit 1; }
	python3 scripts/lef_compare.py $(call handed_lef,noatak_fex) $(LEF_CHECK_DIR)/moved_pin.lef > $(LEF_CHECK_DIR)/moved_pin.txt; \
	  status=$$?; grep FAIL $(LEF_CHECK_DIR)/moved_pin.txt; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL  noatak_fex: 1 pins with other shapes" $(LEF_CHECK_DIR)/moved_pin.txt; then \
	    echo "lef-compare-bad: the moved pin was not refused"; exit 1; fi
