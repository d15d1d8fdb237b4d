# Spare cells on each routed level. They take sites that fillers hold, in
# clusters on a grid, and only their tie nets are routed again. The
# partition's views are written from its level with spares, so the top is
# laid out against the partition as it is handed over.
spares_lefs_fex_group := $(layout_lefs)
spares_lefs_noatak_fex := $(layout_lefs) $(group_dir)/fex_group.lef
# Release 2.0's partition fills release 1.2's outline at 62.3%, and the
# strips' dense middle leaves no free span for a spare flop within 150 um of
# every cell there (171.5 um at most), so the partition's flops reach 175 um.
spares_reach_fex_group := --kind-reach dff=175
spares_reach_noatak_fex :=

# The top's last setup and hold misses are repaired on sign-off's own
# extraction of the routed top, which reads the long paths along the strip
# up to 0.4 ns worse than the router's (a -0.10 ns miss read +0.30 ns there).
# The repair's incremental route also moves nets round the congested hit
# merge, and one such detour took a register-bank select from 0.15 to
# 0.24 pF and its path from above -0.12 to -0.33 ns, so each round is judged
# again on a new extraction. A round on a met level changes nothing.
eco_timing_fex_group :=
eco_sdc_fex_group :=
eco_sdc_noatak_fex := constraints/noatak_fex_flat.sdc
ECO_TIMING_ROUNDS := 3
define eco_timing_noatak_fex
	for round in $$$$(seq $(ECO_TIMING_ROUNDS)); do \
	  signoff run signoff/noatak_fex.toml --only parasitics -j $(LAYOUT_THREADS) --out $(top_dir)/eco_extract \
	    > $(top_dir)/eco_extract.log 2>&1 || { tail -n 20 $(top_dir)/eco_extract.log; exit 1; }; \
	  $(call layout_env,noatak_fex) ECO_SDC=$(eco_sdc_noatak_fex) ECO_SPEF_SLOW=$(top_dir)/eco_extract/parasitics/slow_1p08V_125C.spef \
	    ECO_SPEF_FAST=$(top_dir)/eco_extract/parasitics/fast_1p32V_m40C.spef $(call layout_tool,flow/eco_timing.tcl,$(top_dir)/eco_timing_$$$$round.log) || exit 1; \
	  grep '^eco timing' $(top_dir)/eco_timing_$$$$round.log | sed "s/^/round $$$$round: /"; \
	  grep -q '^eco timing: [0-9]* cells new or resized' $(top_dir)/eco_timing_$$$$round.log || break; \
	done
endef

define spares_level
$(LAYOUT_DIR)/$(1)/eco.sum: $(PNR_DIR)/$(1)/final.odb layout-sums
	@$$(call content_sum,$$@,$(PNR_DIR)/$(1)/final.def $(PNR_DIR)/$(1)/final.v $(views_$(1)) \
	  $(sdc_$(1)) flow/settings/$(1).tcl flow/eco.tcl scripts/eco_place.py $(ROUTE_HOOK) $(layout_scripts))

$(LAYOUT_DIR)/$(1)/routed.odb: $(LAYOUT_DIR)/$(1)/eco.sum
	mkdir -p $$(@D)
	cp $(PNR_DIR)/$(1)/scan_chains.json $$(@D)/scan_chains.json
	python3 scripts/eco_place.py --def $(PNR_DIR)/$(1)/final.def $(foreach lef,$(spares_lefs_$(1)),--lef $(lef)) \
	  --level $(1) $(spares_reach_$(1)) --tcl $$(@D)/eco_place.tcl --report $$(@D)/eco_place.json
	$(call layout_env,$(1)) ECO_START=$(PNR_DIR)/$(1)/final.odb ECO_PLACE=$$(@D)/eco_place.tcl \
	  $$(call layout_tool,flow/eco.tcl,$$(@D)/eco.log)

$(LAYOUT_DIR)/$(1)/final.sum: $(LAYOUT_DIR)/$(1)/routed.odb $(views_$(1)) layout-sums
	@$$(call content_sum,$$@,$(LAYOUT_DIR)/$(1)/routed.odb $(views_$(1)) $(sdc_$(1)) $(eco_sdc_$(1)) flow/settings/$(1).tcl \
	  flow/final.tcl flow/eco_timing.tcl $(ECO_FROZEN_HOOK) $(layout_scripts))

$(LAYOUT_DIR)/$(1)/final.odb: $(LAYOUT_DIR)/$(1)/final.sum
	$(call layout_env,$(1)) ECO_HOOK=$(ECO_FROZEN_HOOK) $$(call layout_tool,flow/final.tcl,$$(@D)/final.log)
	$(eco_timing_$(1))
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call spares_level,$(level))))

# every file of the partition, for the steps that read them
group_copies := $(group_dir)/fex_group.gds $(group_views)
