# power of release 1.2 split by level, unit and class, at the sign-off's workload and in standby

STUDY_DIR := build/power/study
STUDY_SIGNOFF ?= build/signoff
STUDY_LIMIT_PCT := 1.0
STUDY_THREADS := 4
STUDY_REGISTERS := sg13g2_*df*
STUDY_LOG_LINES := 40

# standby: both resets, then the sequencer left in OFF while both clocks run
STANDBY_DIR := $(STUDY_DIR)/standby
STANDBY_SETTLE_US := 10
STANDBY_WINDOW_US := 100

study_inputs = $(addprefix $(STUDY_SIGNOFF)/$(1)/,report.json power/instances.tsv power/ports.sdc power/macro0.lib \
  layout/final.odb layout/final.v parasitics/typ_1p20V_25C.spef activity/activity.tcl)

# The router's power engine gave the registers half the internal power of the
# sign-off's run on the same inputs, so OpenROAD computes every figure here.
# $(1) level, $(2) activity table, $(3) output folder
study_power = $(call layout_env,$(1)) NUM_CORES=$(STUDY_THREADS) POWER_LEVEL=$(STUDY_SIGNOFF)/$(1) \
  POWER_ACTIVITY=$(2) POWER_OUT=$(3) POWER_REGISTERS='$(STUDY_REGISTERS)' \
  openroad -no_init -no_splash -threads $(STUDY_THREADS) -exit flow/power_split.tcl > $(3)/run.log 2>&1 \
  || (tail -n $(STUDY_LOG_LINES) $(3)/run.log; exit 1)

# $(1) level, $(2) study folder, $(3) further options
study_split = python3 scripts/power_split.py split --name $(1) --study $(2) --limit-pct $(STUDY_LIMIT_PCT) \
  --partition-cell fex_group --out $(2) $(3) > $(2)/split.log; status=$$?; cat $(2)/split.log; exit $$status

study_clock = start=$$(date +%s)
study_took = echo "$(1): $$(( $$(date +%s) - start )) s"

TARGETS += power-study power-standby power-study-bad

.PHONY: power-study power-study-inputs power-study-group power-study-top power-standby power-study-bad

# one run at a time, so that no more than four threads work
power-study: power-study-top
	@$(MAKE) --no-print-directory power-standby

power-study-inputs:
	@for file in $(call study_inputs,fex_group) $(call study_inputs,noatak_fex); do \
	  test -s $$file || { echo "power-study: no input $$file, run the sign-off first"; exit 1; }; \
	done

power-study-group: power-study-inputs
	@mkdir -p $(STUDY_DIR)/fex_group
	@$(study_clock); \
	python3 scripts/power_split.py activity --activity $(STUDY_SIGNOFF)/fex_group/activity/activity.tcl \
	  --out $(STUDY_DIR)/fex_group/activity.tsv && \
	$(call study_power,fex_group,$(STUDY_DIR)/fex_group/activity.tsv,$(STUDY_DIR)/fex_group) && \
	$(call study_took,power of fex_group)
	@$(call study_split,fex_group,$(STUDY_DIR)/fex_group,--signoff $(STUDY_SIGNOFF)/fex_group)

# each copy of the partition draws the partition's workload power, as in the sign-off's figure
power-study-top: power-study-group
	@mkdir -p $(STUDY_DIR)/noatak_fex
	@$(study_clock); \
	python3 scripts/power_split.py activity --activity $(STUDY_SIGNOFF)/noatak_fex/activity/activity.tcl \
	  --out $(STUDY_DIR)/noatak_fex/activity.tsv && \
	$(call study_power,noatak_fex,$(STUDY_DIR)/noatak_fex/activity.tsv,$(STUDY_DIR)/noatak_fex) && \
	$(call study_took,power of noatak_fex)
	@$(call study_split,noatak_fex,$(STUDY_DIR)/noatak_fex,--signoff $(STUDY_SIGNOFF)/noatak_fex \
	  --partition $(STUDY_DIR)/fex_group/split.json)

# The partitions are left out of the bench, their outputs unknown and still,
# since VDD_SW is off and the clamps hold what the top sees of them.
power-standby: power-study-inputs
	@mkdir -p $(STANDBY_DIR)
	@$(study_clock); \
	python3 scripts/power_split.py bench --top-netlist $(STUDY_SIGNOFF)/noatak_fex/layout/final.v \
	  --group-netlist $(STUDY_SIGNOFF)/fex_group/layout/final.v --settle-us $(STANDBY_SETTLE_US) \
	  --window-us $(STANDBY_WINDOW_US) --vcd $(STANDBY_DIR)/standby.vcd --out $(STANDBY_DIR) && \
	$(call standby_files,$(STANDBY_DIR)/standby.f,$(STANDBY_DIR)/standby_tb.sv $(STANDBY_DIR)/fex_group_off.v \
	  $(STUDY_SIGNOFF)/noatak_fex/layout/final.v) && \
	rm -f $(STANDBY_DIR)/standby.vcd && \
	{ $(call standby_run,$(STANDBY_DIR)/standby.f,standby_tb,$(STANDBY_DIR)/sim.log) || \
	  { tail -n $(STUDY_LOG_LINES) $(STANDBY_DIR)/sim.log; exit 1; }; } && \
	grep -E '^(WINDOW|BENCH)' $(STANDBY_DIR)/sim.log && \
	$(call study_took,standby simulation) && \
	python3 scripts/power_split.py vcd --vcd $(STANDBY_DIR)/standby.vcd --log $(STANDBY_DIR)/sim.log \
	  --top-netlist $(STUDY_SIGNOFF)/noatak_fex/layout/final.v --out $(STANDBY_DIR)/activity.tsv && \
	$(call study_power,noatak_fex,$(STANDBY_DIR)/activity.tsv,$(STANDBY_DIR)) && \
	$(call study_took,standby activity and power)
	@$(call study_split,noatak_fex,$(STANDBY_DIR),--state standby)

# The split must refuse a truncated instance table and a sign-off figure 2.4% above its sum.
power-study-bad: power-study-group
	@rm -rf $(STUDY_DIR)/bad && mkdir -p $(STUDY_DIR)/bad/short/fex_group/power $(STUDY_DIR)/bad/high/fex_group/power
	@cp $(STUDY_SIGNOFF)/fex_group/report.json $(STUDY_DIR)/bad/short/fex_group/
	@head -n 30000 $(STUDY_SIGNOFF)/fex_group/power/instances.tsv > $(STUDY_DIR)/bad/short/fex_group/power/instances.tsv
	@cp $(STUDY_SIGNOFF)/fex_group/power/instances.tsv $(STUDY_DIR)/bad/high/fex_group/power/
	@sed '0,/"power_mw": [0-9.]*,/s//"power_mw": 21.0,/' $(STUDY_SIGNOFF)/fex_group/report.json > $(STUDY_DIR)/bad/high/fex_group/report.json
	@status=0; \
	for case in short high; do \
	  python3 scripts/power_split.py split --name fex_group --study $(STUDY_DIR)/fex_group --partition-cell fex_group \
	    --signoff $(STUDY_DIR)/bad/$$case/fex_group --limit-pct $(STUDY_LIMIT_PCT) --out $(STUDY_DIR)/bad/$$case \
	    > $(STUDY_DIR)/bad/$$case.log 2>&1; code=$$?; \
	  grep '^FAIL' $(STUDY_DIR)/bad/$$case.log; \
	  if [ $$code -eq 0 ]; then echo "$@: the $$case case was not refused"; status=1; fi; \
	done; \
	grep -q '^FAIL .*instances of the layout missing' $(STUDY_DIR)/bad/short.log || { echo "$@: no message on the truncated table"; status=1; }; \
	grep -q '^FAIL  fex_group split .* sign-off 21.0000 mW' $(STUDY_DIR)/bad/high.log || { echo "$@: no message on the high figure"; status=1; }; \
	exit $$status
