# equivalence of each level's synthesis and layout netlists against the RTL
EQUIV_DIR := build/equiv
EQUIV_THREADS := 2
EQUIV_WALL := 1800

# the layout's last netlist, or an earlier stage's
EQUIV_STAGE ?= final
EQUIV_LAYOUT_DIR ?= $(or $(LAYOUT_DIR),build/layout)
EQUIV_GROUP_NETLIST ?= $(EQUIV_LAYOUT_DIR)/fex_group/$(EQUIV_STAGE).v
EQUIV_TOP_NETLIST ?= $(EQUIV_LAYOUT_DIR)/noatak_fex/$(EQUIV_STAGE).v

TARGETS += equiv equiv-group equiv-top equiv-bad

equiv_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
equiv_libs := $(equiv_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(equiv_kit)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(equiv_kit)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
# the partitions are hardened, so the top compares them at their pins
equiv_boxes_noatak_fex := --blackbox fex_group
equiv_clocks = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("designs/$(1).json"))["clocks"]))')

# scan shift held off in the layout netlist
equiv_layout_constants := --constant test_scan_en=0

.PHONY: equiv equiv-group equiv-top equiv-bad

equiv-group: $(EQUIV_DIR)/fex_group/synth.pass $(EQUIV_DIR)/fex_group/$(EQUIV_STAGE).pass
equiv-top: $(EQUIV_DIR)/noatak_fex/synth.pass $(EQUIV_DIR)/noatak_fex/$(EQUIV_STAGE).pass
equiv: equiv-group equiv-top

# the layout writes each stage's netlist beside its database
$(EQUIV_LAYOUT_DIR)/%.v: $(EQUIV_LAYOUT_DIR)/%.odb
	test -f $@

$(EQUIV_DIR)/%/in/reference.v: designs/%.json $(wildcard rtl/*.sv)
	mkdir -p $(@D)
	gatesyn ref --top $* $(equiv_boxes_$*) $(foreach lib,$(equiv_libs),--lib $(lib)) \
	  --findings $(@D)/findings.txt -o $@ $(call design_files,$*) > $(@D)/reference.log 2>&1 \
	  || (tail -n 30 $(@D)/reference.log; exit 1)

$(EQUIV_DIR)/%/in/synth.v: build/synth/%/synth.v
	mkdir -p $(@D)
	cp $< $@

# The chain ends leave the comparison: the copy ties them low, as the RTL does.
$(EQUIV_DIR)/fex_group/in/$(EQUIV_STAGE).v: $(EQUIV_GROUP_NETLIST) tools/equiv/netlist.py
	mkdir -p $(@D)
	python3 tools/equiv/netlist.py tie-chain-ends --chains $(dir $<)scan_chains.json $< $@

$(EQUIV_DIR)/noatak_fex/in/$(EQUIV_STAGE).v: $(EQUIV_TOP_NETLIST) tools/equiv/netlist.py
	mkdir -p $(@D)
	python3 tools/equiv/netlist.py tie-chain-ends --chains $(dir $<)scan_chains.json $< $@

# the reference and the copies stay for a look after the run
.SECONDARY: $(foreach level,fex_group noatak_fex,$(EQUIV_DIR)/$(level)/in/reference.v $(EQUIV_DIR)/$(level)/in/synth.v)

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with the netlists one folder below.
# $(1) level, $(2) netlist stem, $(3) job options
equiv_job = python3 tools/equiv/job.py --top $(1) --reference in/reference.v --netlist in/$(2).v \
  $(foreach lib,$(equiv_libs),--lib $(lib)) $(foreach clock,$(call equiv_clocks,$(1)),--clock $(clock)) \
  --name $(2) --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS) $(3) > $(EQUIV_DIR)/$(1)/$(2).yaml
equiv_run = cd $$(realpath $(EQUIV_DIR)/$(1)) && rm -f $(2).exit && \
  { timeout $$(( $(EQUIV_WALL) + 120 )) eqcheck --config $(2).yaml > $(2).out 2>&1; echo $$? > $(2).exit; }; \
  grep -h 'Verdict' $(2).out || tail -n 5 $(2).out; echo "exit $$(cat $(2).exit)"

# only exit 0 passes: no answer, a time-out or a refused input fails
$(EQUIV_DIR)/%/synth.pass: $(EQUIV_DIR)/%/in/reference.v $(EQUIV_DIR)/%/in/synth.v tools/equiv/job.py
	rm -f $@
	$(call equiv_job,$*,synth,)
	$(call equiv_run,$*,synth)
	test "$$(cat $(@D)/synth.exit)" = 0 && touch $@

$(EQUIV_DIR)/%/$(EQUIV_STAGE).pass: $(EQUIV_DIR)/%/in/reference.v $(EQUIV_DIR)/%/in/$(EQUIV_STAGE).v tools/equiv/job.py
	rm -f $@
	$(call equiv_job,$*,$(EQUIV_STAGE),$(equiv_layout_constants))
	$(call equiv_run,$*,$(EQUIV_STAGE))
	test "$$(cat $(@D)/$(EQUIV_STAGE).exit)" = 0 && touch $@

# The same check must find a single changed gate in the partition's layout
# netlist, and passes only where the checker reports a difference (exit 1).
equiv_bad_cell := sg13g2_nand2_1
equiv_bad_to := sg13g2_nor2_1

equiv-bad: $(EQUIV_DIR)/fex_group/in/reference.v $(EQUIV_DIR)/fex_group/in/$(EQUIV_STAGE).v tools/equiv/job.py
	python3 tools/equiv/netlist.py change-gate --cell $(equiv_bad_cell) --to $(equiv_bad_to) \
	  $(EQUIV_DIR)/fex_group/in/$(EQUIV_STAGE).v $(EQUIV_DIR)/fex_group/in/changed.v
	$(call equiv_job,fex_group,changed,$(equiv_layout_constants))
	$(call equiv_run,fex_group,changed)
	if [ "$$(cat $(EQUIV_DIR)/fex_group/changed.exit)" != 1 ]; then \
	  echo "equiv-bad: the changed gate was not found"; exit 1; fi
