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

# the top's views, written as the partition's are
top_views := $(top_dir)/noatak_fex.lef $(foreach corner,$(HANDOFF_CORNERS),$(top_dir)/noatak_fex_$(corner).lib)

$(top_dir)/abstract.sum: $(top_dir)/final.odb $(group_views) layout-sums
	@$(call content_sum,$@,$(top_dir)/final.odb $(top_dir)/final.spef $(TOP_SDC) $(group_views) flow/abstract.tcl \
	  flow/corner_spef.tcl $(layout_scripts))

$(top_dir)/abstract.sdc: $(TOP_SDC)
	grep -v set_driving_cell $< > $@

$(top_dir)/noatak_fex_%.lib: $(top_dir)/abstract.sum $(top_dir)/abstract.sdc
	$(call layout_env,noatak_fex) CORNER=$* SDC=$(top_dir)/abstract.sdc \
	  $(call layout_tool,flow/abstract.tcl,$(top_dir)/abstract_$*.log)

$(top_dir)/noatak_fex.lef: $(top_dir)/noatak_fex_slow.lib

layout-top-views: $(top_views)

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

$(HANDOFF_DIR)/noatak_fex/noatak_fex.upf: upf/noatak_fex.upf
	mkdir -p $(@D)
	cp $< $@

handoff: $(handoff_fex_group) $(handoff_noatak_fex) $(HANDOFF_DIR)/noatak_fex/noatak_fex.upf

