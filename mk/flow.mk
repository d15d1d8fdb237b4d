# floorplan, scan, placement, tree and routing of the partition and the top,
# then spare cells on each routed level
LAYOUT_DIR := build/layout
PNR_DIR := build/pnr
# the router and placer repeat a run exactly only at the same thread count
LAYOUT_THREADS := 4
LAYOUT_LEVELS := fex_group noatak_fex
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

GROUP_NETLIST ?= build/synth/fex_group/synth.v
TOP_NETLIST ?= build/synth/noatak_fex/synth.v
GROUP_SDC ?= constraints/fex_group.sdc
TOP_SDC ?= constraints/noatak_fex.sdc

TARGETS += layout layout-group layout-top layout-abstract layout-check layout-check-bad layout-figures layout-early

layout_macros := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
kit_view = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1)) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(1))
layout_lefs := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(layout_macros),$(call kit_view,$(macro).lef))
layout_scripts := scripts/readers.py flow/common.tcl
group_dir := $(LAYOUT_DIR)/fex_group
top_dir := $(LAYOUT_DIR)/noatak_fex
group_views := $(group_dir)/fex_group.lef $(foreach corner,slow typ fast,$(group_dir)/fex_group_$(corner).lib)
pnr_group_dir := $(PNR_DIR)/fex_group
pnr_top_dir := $(PNR_DIR)/noatak_fex

netlist_fex_group := $(GROUP_NETLIST)
netlist_noatak_fex := $(TOP_NETLIST)
sdc_fex_group := $(GROUP_SDC)
sdc_noatak_fex := $(TOP_SDC)
views_fex_group :=
views_noatak_fex := $(group_views)
lefs_fex_group := $(layout_lefs)
lefs_noatak_fex := $(layout_lefs) $(group_dir)/fex_group.lef
block_env_noatak_fex := BLOCK_LEF=$(group_dir)/fex_group.lef BLOCK_LIB=$(group_dir)/fex_group_CORNER.lib

layout_env = ROUTE_HOOK=$(ROUTE_HOOK) ECO_HOOK=$(ECO_HOOK) FLOW_SETTINGS=flow/settings/$(1).tcl FLOW_DIR=$(LAYOUT_DIR)/$(1) NUM_CORES=$(LAYOUT_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(layout_macros)" NETLIST=$(netlist_$(1)) SDC=$(sdc_$(1)) $(block_env_$(1)) \
  PLACER_ARGS="$(placer_args)"

pnr_env = $(call layout_env,$(1)) FLOW_DIR=$(PNR_DIR)/$(1)

# A stage is redone when the content of its inputs changes. Each stage has a
# checksum file that is rewritten only when a sum differs, so file dates alone
# never start a stage. Placer options, such as the seed, count as content.
content_sum = mkdir -p $(dir $(1)) && { sha256sum $(2); echo "placer $(placer_args)"; } > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: layout layout-group layout-top layout-abstract layout-check layout-check-bad layout-figures layout-early layout-sums

layout-sums:

define layout_level
$(PNR_DIR)/$(1)/floorplan.sum: $(netlist_$(1)) $(views_$(1)) layout-sums
	@$$(call content_sum,$$@,$(netlist_$(1)) $(sdc_$(1)) $(views_$(1)) flow/settings/$(1).tcl flow/floorplan.tcl \
	  flow/scan.tcl flow/pdn_$(1).tcl scripts/floorplan.py scripts/scan.py $(wildcard release/1.2/*.lef) $(layout_scripts))

$(PNR_DIR)/$(1)/floorplan.odb: $(PNR_DIR)/$(1)/floorplan.sum
	python3 scripts/floorplan.py --settings flow/settings/$(1).tcl --netlist $(netlist_$(1)) \
	  $(foreach lef,$(lefs_$(1)),--lef $(lef)) --tcl $$(@D)/floorplan_objects.tcl \
	  --pins $$(@D)/floorplan_pins.tcl --plan $$(@D)/floorplan.json
	python3 scripts/scan.py swap --settings flow/settings/$(1).tcl --netlist $(netlist_$(1)) --tcl $$(@D)/scan_swap.tcl
	$(call pnr_env,$(1)) $$(call layout_tool,flow/floorplan.tcl,$$(@D)/floorplan.log)

$(PNR_DIR)/$(1)/global_place.sum: $(PNR_DIR)/$(1)/floorplan.odb layout-sums
	@$$(call content_sum,$$@,$(PNR_DIR)/$(1)/floorplan.odb $(sdc_$(1)) flow/settings/$(1).tcl \
	  flow/global_place.tcl scripts/macro_flops.py $(layout_scripts))

$(PNR_DIR)/$(1)/global_place.odb: $(PNR_DIR)/$(1)/global_place.sum
	python3 scripts/macro_flops.py --settings flow/settings/$(1).tcl --def $$(@D)/floorplan.def \
	  $(foreach lef,$(lefs_$(1)),--lef $(lef)) --tcl $$(@D)/macro_flops.tcl
	$(call pnr_env,$(1)) $$(call layout_tool,flow/global_place.tcl,$$(@D)/global_place.log)

$(PNR_DIR)/$(1)/placed.sum: $(PNR_DIR)/$(1)/global_place.odb layout-sums
	@$$(call content_sum,$$@,$(PNR_DIR)/$(1)/global_place.odb $(sdc_$(1)) flow/settings/$(1).tcl \
	  flow/place.tcl flow/scan.tcl scripts/scan.py $(layout_scripts))

$(PNR_DIR)/$(1)/placed.odb: $(PNR_DIR)/$(1)/placed.sum
	python3 scripts/scan.py stitch --settings flow/settings/$(1).tcl --def $$(@D)/global_place.def \
	  $(foreach lef,$(lefs_$(1)),--lef $(lef)) --tcl $$(@D)/scan_stitch.tcl --report $$(@D)/scan_chains.json
	$(call pnr_env,$(1)) $$(call layout_tool,flow/place.tcl,$$(@D)/place.log)
	python3 scripts/paths_by_unit.py $$(@D)/place.paths.rpt > $$(@D)/place.units.txt

$(PNR_DIR)/$(1)/cts.sum: $(PNR_DIR)/$(1)/placed.odb $(views_$(1)) layout-sums
	@$$(call content_sum,$$@,$(PNR_DIR)/$(1)/placed.odb $(sdc_$(1)) $(views_$(1)) flow/settings/$(1).tcl \
	  flow/cts.tcl $(layout_scripts))

$(PNR_DIR)/$(1)/cts.odb: $(PNR_DIR)/$(1)/cts.sum
	$(call pnr_env,$(1)) $$(call layout_tool,flow/cts.tcl,$$(@D)/cts.log)

$(PNR_DIR)/$(1)/routed.sum: $(PNR_DIR)/$(1)/cts.odb layout-sums
	@$$(call content_sum,$$@,$(PNR_DIR)/$(1)/cts.odb $(sdc_$(1)) flow/settings/$(1).tcl \
	  flow/route.tcl $(ROUTE_HOOK) $(layout_scripts))

$(PNR_DIR)/$(1)/routed.odb: $(PNR_DIR)/$(1)/routed.sum
	$(call pnr_env,$(1)) $$(call layout_tool,flow/route.tcl,$$(@D)/route.log)

$(PNR_DIR)/$(1)/final.sum: $(PNR_DIR)/$(1)/routed.odb layout-sums
	@$$(call content_sum,$$@,$(PNR_DIR)/$(1)/routed.odb $(sdc_$(1)) flow/settings/$(1).tcl \
	  flow/final.tcl $(ECO_HOOK) $(layout_scripts))

$(PNR_DIR)/$(1)/final.odb: $(PNR_DIR)/$(1)/final.sum
	$(call pnr_env,$(1)) $$(call layout_tool,flow/final.tcl,$$(@D)/final.log)
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# the GDS of each level, the cells' and blocks' own layouts in place of their abstracts
gds_lefs_fex_group := $(layout_lefs)
gds_lefs_noatak_fex := $(layout_lefs) $(group_dir)/fex_group.lef
kit_gds = $(firstword $(wildcard $(PLATFORM_DIR)/gds/$(1)) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(1))
gds_cells := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(layout_macros),$(call kit_gds,$(macro).gds))
gds_blocks_fex_group :=
gds_blocks_noatak_fex := $(group_dir)/fex_group.gds

$(top_dir)/noatak_fex.gds: $(top_dir)/final.odb $(group_dir)/fex_group.gds scripts/gds_merge.py
$(group_dir)/fex_group.gds: $(group_dir)/final.odb scripts/gds_merge.py

gds_merge = python3 scripts/gds_merge.py --def $(@D)/final.def $(foreach lef,$(gds_lefs_$(*F)),--lef $(lef)) \
  --map $(PLATFORM_DIR)/sg13g2.map $(foreach gds,$(gds_cells) $(gds_blocks_$(*F)),--gds $(gds)) --out $@

$(LAYOUT_DIR)/%.gds:
	$(gds_merge)

layout-group: $(group_dir)/fex_group.gds
layout-top: $(top_dir)/noatak_fex.gds
layout-abstract: $(group_views)
layout: layout-group layout-abstract layout-top

# Partition views, a session for each corner, from sign-off's extraction of
# the routed partition. Views written from the flow's own extraction, scaled
# by corner, read inputs into the partition up to 37 ps later than flat
# timing with sign-off's parasitics (route-12); from sign-off's they came
# within 14 ps.
# $(1) the partition's folder, $(2) its environment, $(3) the layout folder for sign-off's configuration
define group_view_rules
$(1)/extract.sum: $(1)/fex_group.gds layout-sums
	@$$(call content_sum,$$@,$(1)/final.odb $(1)/final.def signoff/fex_group.limits.toml)

$(1)/extract/parasitics/slow_1p08V_125C.spef $(1)/extract/parasitics/typ_1p20V_25C.spef \
  $(1)/extract/parasitics/fast_1p32V_m40C.spef &: $(1)/extract.sum
	signoff run signoff/fex_group.toml -D layout=$(3) --only parasitics -j $(LAYOUT_THREADS) --out $(1)/extract \
	  > $(1)/extract.log 2>&1 || { tail -n 20 $(1)/extract.log; exit 1; }

$(1)/abstract.sum: $(1)/final.odb layout-sums $(1)/extract/parasitics/slow_1p08V_125C.spef
	@$$(call content_sum,$$@,$(1)/final.odb $(1)/extract/parasitics/*.spef \
	  $(GROUP_SDC) flow/abstract.tcl scripts/view_limits.py flow/settings/fex_group.tcl $(layout_scripts))

$(1)/abstract.sdc: $(GROUP_SDC)
	grep -v set_driving_cell $$< > $$@

$(1)/fex_group_%.lib: $(1)/abstract.sum $(1)/abstract.sdc
	$(2) FLOW_DIR=$(1) CORNER=$$* SDC=$(1)/abstract.sdc ABSTRACT_SPEF=$$(group_spef_$$*) \
	  $$(call layout_tool,flow/abstract.tcl,$(1)/abstract_$$*.log)
	python3 scripts/view_limits.py $$@ --settings flow/settings/fex_group.tcl

$(1)/fex_group.lef: $(1)/fex_group_slow.lib
endef

group_spef_slow = $(@D)/extract/parasitics/slow_1p08V_125C.spef
group_spef_typ = $(@D)/extract/parasitics/typ_1p20V_25C.spef
group_spef_fast = $(@D)/extract/parasitics/fast_1p32V_m40C.spef
$(eval $(call group_view_rules,$(group_dir),$(call layout_env,fex_group),$(LAYOUT_DIR)))

# the placed design against the floorplan and scan targets
layout-check: $(pnr_group_dir)/placed.odb $(pnr_top_dir)/placed.odb
	status=0; for level in $(LAYOUT_LEVELS); do \
	  python3 scripts/check_floorplan.py --settings flow/settings/$$level.tcl --def $(PNR_DIR)/$$level/placed.def \
	    $(foreach lef,$(lefs_noatak_fex),--lef $(lef)) || status=1; \
	done; exit $$status

# the same check must refuse a copy of the placed partition with its first memory turned upside down
layout-check-bad: $(pnr_group_dir)/placed.odb
	sed -E '0,/(RM_IHPSG13_\S+ \+ FIXED \( [0-9]+ [0-9]+ \)) N ;/s//\1 S ;/' $(pnr_group_dir)/placed.def > $(pnr_group_dir)/turned.def
	python3 scripts/check_floorplan.py --settings flow/settings/fex_group.tcl --def $(pnr_group_dir)/turned.def \
	  $(foreach lef,$(layout_lefs),--lef $(lef)) > $(pnr_group_dir)/turned.log 2>&1; status=$$?; \
	  grep FAIL $(pnr_group_dir)/turned.log; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL  macro .* fixed in R0 or MX" $(pnr_group_dir)/turned.log; then \
	    echo "layout-check-bad: the turned memory was not refused"; exit 1; fi

# pictures of the placed levels
layout-figures: $(group_dir)/final.odb $(top_dir)/final.odb
	mkdir -p doc/figures
	for level in $(LAYOUT_LEVELS); do \
	  QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(lefs_noatak_fex)" \
	  IMAGE_DEF=$(LAYOUT_DIR)/$$level/final.def IMAGE_PNG=doc/figures/$${level}_final.png \
	  IMAGE_WIDTH=$$([ $$level = fex_group ] && echo 480 || echo 640) \
	  openroad -no_init -exit flow/image.tcl > $(LAYOUT_DIR)/$$level/image.log 2>&1 || exit 1; \
	done

# constraints and taps of each placed level, the top with the partition's views at every corner
layout-early: $(pnr_group_dir)/placed.odb $(pnr_top_dir)/placed.odb $(group_views)
	status=0; for level in $(LAYOUT_LEVELS); do \
	  signoff run signoff/$$level.toml --early $(PNR_DIR)/$$level/placed.def --out build/signoff/early-$$level || status=1; \
	done; exit $$status
