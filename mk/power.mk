# power intent of the top
POWER_DIR := build/power
POWER_LAYOUT_DIR ?= build/layout
UPF_FILE := upf/noatak_fex.upf
UPF_DEF ?= $(POWER_LAYOUT_DIR)/noatak_fex/placed.def

TARGETS += upf-check upf-check-bad

.PHONY: upf-check upf-check-bad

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
