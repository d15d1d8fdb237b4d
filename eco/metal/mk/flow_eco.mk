# Release 1.1: an ECO on release 1.0's routed layouts. Each level starts
# from its 1.0 database, rebuilt in $(START_DIR) and checked against the
# checksums of route-13; the top takes the resynthesized read path, both
# levels take spare cells, and the router's repair ends the stage.
START_SUMS := runs/route-13.sha256
eco_lefs_fex_group := $(layout_lefs)
eco_lefs_noatak_fex := $(layout_lefs) $(start_group_dir)/fex_group.lef
eco_inputs_fex_group :=
eco_inputs_noatak_fex := $(R11_TOP_NETLIST) $(start_group_dir)/fex_group.lef

TARGETS += eco-start-check

.PHONY: eco-start-check
eco-start-check: $(start_group_dir)/final.odb $(start_top_dir)/final.odb
	sha256sum --check --strict $(START_SUMS)

# the top's patch from the resynthesized netlist
eco_patch_fex_group :=
define eco_patch_noatak_fex
	python3 scripts/eco_patch.py --new $(R11_TOP_NETLIST) --start $(start_top_dir)/final.v --def $(start_top_dir)/final.def \
	  $(foreach lef,$(eco_lefs_noatak_fex),--lef $(lef)) --tcl $(r11_top_dir)/eco_patch.tcl --report $(r11_top_dir)/eco_patch.json \
	  --places $(r11_top_dir)/eco_patch_places.json --frozen $(r11_top_dir)/eco_frozen.toml
	cmp $(r11_top_dir)/eco_frozen.toml release/1.1/noatak_fex_frozen.toml \
	  || { echo "eco: release/1.1/noatak_fex_frozen.toml differs from the patch's list, $(r11_top_dir)/eco_frozen.toml"; exit 1; }
endef
eco_patch_env_fex_group :=
eco_patch_env_noatak_fex := ECO_PATCH=$(r11_top_dir)/eco_patch.tcl
eco_places_fex_group :=
eco_places_noatak_fex := --patch-places $(r11_top_dir)/eco_patch_places.json

define eco_level
$(R11_DIR)/$(1)/eco.sum: $(START_DIR)/$(1)/final.odb $(eco_inputs_$(1)) layout-sums
	@$$(call content_sum,$$@,$(START_DIR)/$(1)/final.def $(START_DIR)/$(1)/final.v $(START_SUMS) $(eco_inputs_$(1)) \
	  $(sdc_$(1)) flow/settings/$(1).tcl flow/eco.tcl scripts/eco_patch.py scripts/eco_place.py $(ROUTE_HOOK) $(layout_scripts))

$(R11_DIR)/$(1)/routed.odb: $(R11_DIR)/$(1)/eco.sum
	grep -F " $(START_DIR)/$(1)/" $(START_SUMS) | sha256sum --check --strict > $$(@D)/start_check.log 2>&1 \
	  || { cat $$(@D)/start_check.log; echo "eco: the rebuilt start of $(1) is not route-13"; exit 1; }
	cp $(START_DIR)/$(1)/scan_chains.json $$(@D)/scan_chains.json
	$(eco_patch_$(1))
	python3 scripts/eco_place.py --def $(START_DIR)/$(1)/final.def $(foreach lef,$(eco_lefs_$(1)),--lef $(lef)) \
	  --level $(1) $(eco_places_$(1)) --tcl $$(@D)/eco_place.tcl --report $$(@D)/eco_place.json
	$(call r11_env,$(1)) $(start_block_env_$(1)) ECO_START=$(START_DIR)/$(1)/final.odb ECO_PLACE=$$(@D)/eco_place.tcl $(eco_patch_env_$(1)) \
	  $$(call layout_tool,flow/eco.tcl,$$(@D)/eco.log)

$(R11_DIR)/$(1)/final.sum: $(R11_DIR)/$(1)/routed.odb $(r11_views_$(1)) layout-sums
	@$$(call content_sum,$$@,$(R11_DIR)/$(1)/routed.odb $(r11_views_$(1)) $(sdc_$(1)) flow/settings/$(1).tcl \
	  flow/final.tcl $(ECO_FROZEN_HOOK) $(layout_scripts))

$(R11_DIR)/$(1)/final.odb: $(R11_DIR)/$(1)/final.sum
	$(call r11_env,$(1)) ECO_HOOK=$(ECO_FROZEN_HOOK) $$(call layout_tool,flow/final.tcl,$$(@D)/final.log)
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call eco_level,$(level))))
