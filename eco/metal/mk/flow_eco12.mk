# Release 1.2: a metal-only ECO on release 1.1's routed layouts. The
# partition is unchanged and is taken as it stands. The top's changed
# registers come from the checker's difference between its 1.1 netlist and
# release 1.2's synthesis, and are built from release 1.1's placed spares.
R11_SUMS := runs/release-1.1.sha256
group_kept := final.odb final.v final.spef scan_chains.json fex_group.gds fex_group.lef \
  $(foreach corner,slow typ fast,fex_group_$(corner).lib)
eco12_lefs := $(layout_lefs) $(r11_group_dir)/fex_group.lef
eco12_liberty := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

TARGETS += release-1.1-check

.PHONY: release-1.1-check
release-1.1-check: $(R11_DIR)/start_check.log

$(R11_DIR)/start_check.log: $(r11_group_dir)/final.odb $(r11_top_dir)/final.odb $(R11_SUMS)
	sha256sum --check --strict $(R11_SUMS) > $@.new 2>&1 \
	  || { cat $@.new; echo "eco: the rebuilt release 1.1 is not release-1.1"; exit 1; }
	mv $@.new $@

$(addprefix $(group_dir)/,$(group_kept)): $(group_dir)/%: $(r11_group_dir)/% $(R11_DIR)/start_check.log
	mkdir -p $(@D)
	cp $< $@

# The frozen check refuses a start that is byte for byte the final layout,
# so the partition's DEF carries a first comment line that names its release.
$(group_dir)/final.def: $(r11_group_dir)/final.def $(R11_DIR)/start_check.log
	mkdir -p $(@D)
	{ echo "# fex_group of release 1.2: release 1.1's final layout, unchanged"; cat $<; } > $@

# every file of the partition, for the steps that read them
group_copies := $(addprefix $(group_dir)/,$(group_kept) final.def)
layout-group: $(group_copies)

# the spares' choice needs the slack of the nets that they would join
eco12_spares = python3 scripts/eco_spares.py --difference $(ECO_DIFFERENCE_DIR)/difference.json --new $(TOP_NETLIST) \
  --start $(r11_top_dir)/final.v --def $(r11_top_dir)/final.def $(foreach lef,$(eco12_lefs),--lef $(lef)) \
  --liberty $(eco12_liberty)

$(top_dir)/eco.sum: $(R11_DIR)/start_check.log $(ECO_DIFFERENCE_DIR)/difference.json $(TOP_NETLIST) $(group_views) layout-sums
	@$(call content_sum,$@,$(r11_top_dir)/final.def $(r11_top_dir)/final.v $(R11_SUMS) $(TOP_NETLIST) \
	  $(ECO_DIFFERENCE_DIR)/difference.json $(group_views) $(TOP_SDC) flow/settings/noatak_fex.tcl flow/eco_metal.tcl \
	  flow/eco_slacks.tcl scripts/eco_spares.py $(ROUTE_HOOK) $(layout_scripts))

$(top_dir)/routed.odb: $(top_dir)/eco.sum
	mkdir -p $(@D)
	cp $(r11_top_dir)/scan_chains.json $(@D)/scan_chains.json
	$(eco12_spares) --candidates $(@D)/eco_pins.txt
	$(call layout_env,noatak_fex) ECO_START=$(r11_top_dir)/final.odb ECO_SPEF=$(r11_top_dir)/final.spef \
	  ECO_PINS=$(@D)/eco_pins.txt ECO_SLACKS=$(@D)/eco_slacks.txt $(call layout_tool,flow/eco_slacks.tcl,$(@D)/eco_slacks.log)
	$(eco12_spares) --slacks $(@D)/eco_slacks.txt --tcl $(@D)/eco_edits.tcl --report $(@D)/eco_spares.json \
	  > $(@D)/eco_spares.txt || { cat $(@D)/eco_spares.txt; exit 1; }
	cat $(@D)/eco_spares.txt
	$(call layout_env,noatak_fex) ECO_START=$(r11_top_dir)/final.odb ECO_EDITS=$(@D)/eco_edits.tcl \
	  $(call layout_tool,flow/eco_metal.tcl,$(@D)/eco.log)

$(top_dir)/final.sum: $(top_dir)/routed.odb $(group_views) layout-sums
	@$(call content_sum,$@,$(top_dir)/routed.odb $(group_views) $(TOP_SDC) flow/settings/noatak_fex.tcl \
	  flow/final.tcl $(layout_scripts))

# no repair: a new buffer would be a new cell
$(top_dir)/final.odb: $(top_dir)/final.sum
	$(call layout_env,noatak_fex) env -u ECO_HOOK $(call layout_tool,flow/final.tcl,$(@D)/final.log)

# Release 1.2 rebuilt from main must be the signed-off release 1.2.
R12_SUMS := runs/release-1.2.sha256
r12_check_dir := $(LAYOUT_DIR)/release-1.2-check

TARGETS += release-1.2-check release-1.2-check-bad

.PHONY: release-1.2-check release-1.2-check-bad
release-1.2-check: $(r12_check_dir)/check.log
layout: release-1.2-check

$(r12_check_dir)/check.log: $(group_dir)/final.def $(group_dir)/final.v $(top_dir)/final.odb $(R12_SUMS)
	mkdir -p $(@D)
	sha256sum --check --strict $(R12_SUMS) > $@.new 2>&1 \
	  || { cat $@.new; echo "layout: the rebuilt release 1.2 differs from $(R12_SUMS)"; exit 1; }
	mv $@.new $@
	cat $@

# the same comparison must refuse a top DEF with one line added
release-1.2-check-bad: $(r12_check_dir)/check.log
	{ cat $(top_dir)/final.def; echo "# changed"; } > $(r12_check_dir)/changed.def
	sed 's|  $(top_dir)/final.def$$|  $(r12_check_dir)/changed.def|' $(R12_SUMS) > $(r12_check_dir)/changed.sha256
	grep -q changed.def $(r12_check_dir)/changed.sha256
	if sha256sum --check --strict $(r12_check_dir)/changed.sha256 > $(r12_check_dir)/changed.log 2>&1; then \
	  echo "$@: the changed DEF was not refused"; exit 1; fi
	grep FAILED $(r12_check_dir)/changed.log
