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

# files of each level: layout and views, netlists, constraints a mode, parasitics a corner
define handoff_level
handoff_spefs_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1).$(spef_corner_$(corner)).spef)
handoff_$(1) := $(foreach name,$(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(1).def $(1).v $(1).pg.v $(foreach mode,$(modes_$(1)),$(1)_$(mode).sdc) \
  ,$(HANDOFF_DIR)/$(1)/$(name)) $$(handoff_spefs_$(1))

$(foreach name,$(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib),$(HANDOFF_DIR)/$(1)/$(name)): \
  $(HANDOFF_DIR)/$(1)/%: $(LAYOUT_DIR)/$(1)/%
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).def: $(LAYOUT_DIR)/$(1)/final.odb
	mkdir -p $$(@D)
	cp $(LAYOUT_DIR)/$(1)/final.def $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(LAYOUT_DIR)/$(1)/final.odb $(views_$(1)) flow/handoff_netlist.tcl $(layout_scripts)
	mkdir -p $$(@D)
	$(call layout_env,$(1)) HANDOFF_OUT=$$(@D) $$(call layout_tool,flow/handoff_netlist.tcl,$(LAYOUT_DIR)/$(1)/handoff_netlist.log)

$(HANDOFF_DIR)/$(1)/$(1).pg.v: $(HANDOFF_DIR)/$(1)/$(1).v

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(LAYOUT_DIR)/$(1)/final.odb constraints/$(1)_%.sdc constraints/$(1).sdc $(views_$(1)) \
  $$(handoff_spefs_$(1)) flow/handoff_sdc.tcl $(layout_scripts)
	mkdir -p $$(@D)
	$(call layout_env,$(1)) MODE_SDC=constraints/$(1)_$$*.sdc HANDOFF_SDC=$$@ \
	  HANDOFF_SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_DIR)/$(1)/$(1).$(spef_corner_$(corner)).spef)" \
	  $$(call layout_tool,flow/handoff_sdc.tcl,$(LAYOUT_DIR)/$(1)/handoff_$$*.log)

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

$(HANDOFF_CHECK_DIR)/$(1).$(2).$(3).handed.txt: $(call handoff_timing_inputs,$(1),$(3)) $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
  $(handed_view_files_$(1))
	mkdir -p $$(@D)
	$(call handoff_timing,$(1),$(2),$(3),handed,$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc,$(HANDOFF_CHECK_DIR)/$(1).$(2).$(3).handed,$(handed_views_$(1)))
endef
handoff_summaries := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(modes_$(level)),$(foreach corner,slow fast,\
  $(foreach constraints,own handed,$(HANDOFF_CHECK_DIR)/$(level).$(mode).$(corner).$(constraints).txt))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(modes_$(level)),$(foreach corner,slow fast,\
  $(eval $(call handoff_session,$(level),$(mode),$(corner))))))

handoff-check: $(handoff_summaries)
	python3 scripts/check_handoff_sdc.py --tolerance $(HANDOFF_TOLERANCE) $^

# the same check must refuse the top's func constraints with one ADC input 3 ns later
handoff_bad_dir := $(HANDOFF_CHECK_DIR)/bad
handoff-check-bad: $(HANDOFF_CHECK_DIR)/noatak_fex.func.slow.own.txt $(HANDOFF_DIR)/noatak_fex/noatak_fex_func.sdc \
  $(call handoff_timing_inputs,noatak_fex,slow) $(handed_view_files_noatak_fex)
	mkdir -p $(handoff_bad_dir)
	sed -E '/^set_input_delay 2\.5000 .* -max .*\[get_ports \{adc_data\[0\]\}\]$$/s/^set_input_delay 2\.5000/set_input_delay 5.5000/' \
	  $(HANDOFF_DIR)/noatak_fex/noatak_fex_func.sdc > $(handoff_bad_dir)/noatak_fex_func.sdc
	! cmp -s $(HANDOFF_DIR)/noatak_fex/noatak_fex_func.sdc $(handoff_bad_dir)/noatak_fex_func.sdc
	$(call handoff_timing,noatak_fex,func,slow,handed,$(handoff_bad_dir)/noatak_fex_func.sdc,$(handoff_bad_dir)/noatak_fex.func.slow.handed,$(handed_views_noatak_fex))
	python3 scripts/check_handoff_sdc.py --tolerance $(HANDOFF_TOLERANCE) $(HANDOFF_CHECK_DIR)/noatak_fex.func.slow.own.txt \
	  $(handoff_bad_dir)/noatak_fex.func.slow.handed.txt > $(handoff_bad_dir)/check.log 2>&1; \
	$(call expect_failure,$(handoff_bad_dir)/check.log,^FAIL  noatak_fex func slow input_setup: handed)

