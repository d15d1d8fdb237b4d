# power intent of the top and static IR drop of both levels
POWER_DIR := build/power
POWER_LAYOUT_DIR ?= build/layout
UPF_FILE := upf/noatak_fex.upf
UPF_DEF ?= $(PNR_DIR)/noatak_fex/placed.def

# The sum of both levels is held to the specification's 2% at 1.25 times the
# workload's power, with each level's instance power from its sign-off run.
IR_SCALE := 1.25
IR_LIMIT_PCT := 2.0
IR_SUPPLY := 1.2
IR_TAP_SIZE := 6
POWER_STAGE ?= final
IR_GROUP_DEF ?= $(POWER_LAYOUT_DIR)/fex_group/$(POWER_STAGE).def
IR_TOP_DEF ?= $(POWER_LAYOUT_DIR)/noatak_fex/$(POWER_STAGE).def
IR_GROUP_POWER ?= build/signoff/fex_group/power/instances.tsv
IR_TOP_POWER ?= build/signoff/noatak_fex/power/instances.tsv
IR_TAPS := signoff/noatak_fex_power.toml
IR_GROUP_LEF ?= $(POWER_LAYOUT_DIR)/fex_group/fex_group.lef
ir_dir := $(POWER_DIR)/ir

# The chip's taps stand evenly along the length: six for VDD_SW over the
# partitions, six for VSS on the ground strap along their north edge, which
# both levels' grounds join, and four for VDD_AON over the strip.
tap_plan = --def $(IR_TOP_DEF) --lef $(IR_GROUP_LEF) --block fex_group --layer TopMetal2 \
  --count VDD_SW=6 VSS=6 VDD_AON=4 --switched VDD_SW --shared VSS

TARGETS += upf-check upf-check-bad ir-taps ir-tap-currents ir-check ir-check-bad

.PHONY: upf-check upf-check-bad ir-taps ir-tap-currents ir-check ir-check-bad

upf_check = mkdir -p $(POWER_DIR)/upf && $(call layout_env,noatak_fex) UPF_FILE=$(1) UPF_DEF=$(UPF_DEF) \
  UPF_OUT=$(POWER_DIR)/upf/$(notdir $(1)).read NUM_CORES=2 $(call layout_tool,scripts/check_upf.tcl,$(POWER_DIR)/upf/$(notdir $(1)).log)

upf-check:
	@$(call upf_check,$(UPF_FILE)); status=$$?; grep -E '^(PASS|FAIL|UPF)' $(POWER_DIR)/upf/$(notdir $(UPF_FILE)).log; exit $$status

# the same check must refuse the power intent with the last partition left out of the switched domain
upf-check-bad:
	mkdir -p $(POWER_DIR)/upf
	sed 's/ u_group3}/}/' $(UPF_FILE) > $(POWER_DIR)/upf/dropped.upf
	@$(call upf_check,$(POWER_DIR)/upf/dropped.upf); status=$$?; grep '^FAIL' $(POWER_DIR)/upf/dropped.upf.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL  PD_SW holds every fex_group instance' $(POWER_DIR)/upf/dropped.upf.log; then \
	    echo "$@: the dropped partition was not refused"; exit 1; fi

# each level's supply networks at the scaled power, the top fed at its taps
ir_level = mkdir -p $(2) && $(call layout_env,$(1)) IR_OUT=$(2) IR_SCALE=$(IR_SCALE) IR_VOLTAGE=$(IR_SUPPLY) \
  IR_DEF=$(3) IR_POWER=$(4) IR_TAPS=$(5) IR_TAP_SIZE=$(IR_TAP_SIZE) IR_BLOCK_POWER="$(6)" NUM_CORES=2 $(call layout_tool,scripts/ir_level.tcl,$(2)/run.log)
ir_judge = python3 scripts/check_ir.py judge --top $(1) --block $(ir_dir)/fex_group --block-name fex_group \
  --block-count 4 --pin-layer TopMetal1 --supply $(IR_SUPPLY) --limit-pct $(IR_LIMIT_PCT)

# the taps of the sign-off configuration, rewritten from the top's layout when its outline moves
ir-taps:
	python3 scripts/check_ir.py place $(tap_plan) --output $(IR_TAPS)

# current at each tap while running, from the top's sign-off run
ir-tap-currents:
	python3 scripts/tap_currents.py --ir build/signoff/noatak_fex/ir

ir-check:
	$(call ir_level,fex_group,$(ir_dir)/fex_group,$(IR_GROUP_DEF),$(IR_GROUP_POWER),)
	mkdir -p $(ir_dir) && python3 scripts/check_ir.py taps $(tap_plan) --config $(IR_TAPS) --output $(ir_dir)/taps.txt
	$(call ir_level,noatak_fex,$(ir_dir)/noatak_fex,$(IR_TOP_DEF),$(IR_TOP_POWER),$(ir_dir)/taps.txt,fex_group $(IR_GROUP_POWER))
	$(call ir_judge,$(ir_dir)/noatak_fex) > $(ir_dir)/judge.log; status=$$?; cat $(ir_dir)/judge.log; exit $$status

# the same check must refuse the top fed from its first VDD_SW and VSS taps alone
ir-check-bad: ir-check
	python3 scripts/check_ir.py taps $(tap_plan) --config $(IR_TAPS) --output $(ir_dir)/few_taps.txt \
	  --drop VDD_SW:1 VDD_SW:2 VDD_SW:3 VDD_SW:4 VDD_SW:5 VSS:1 VSS:2 VSS:3 VSS:4 VSS:5
	$(call ir_level,noatak_fex,$(ir_dir)/few_taps,$(IR_TOP_DEF),$(IR_TOP_POWER),$(ir_dir)/few_taps.txt,fex_group $(IR_GROUP_POWER))
	$(call ir_judge,$(ir_dir)/few_taps) > $(ir_dir)/few_taps.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(ir_dir)/few_taps.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL  VDD_SW: ' $(ir_dir)/few_taps.log; then \
	    echo "$@: the top fed from one tap per rail was not refused"; exit 1; fi
