# power of release 1.2 while CTRL.run is set in the workload run, split as in the power study

WINDOW_DIR := build/power/window
WINDOW_TOP_NETLIST ?= build/layout/noatak_fex/final.v
WINDOW_GROUP_NETLIST ?= build/layout/fex_group/final.v
WINDOW_SOURCES := rtl/noatak_pkg.sv tb/noatak_fex_tb.sv
WINDOW_SEED := 1
WINDOW_PERIOD_NS := 6.25
WINDOW_RUN := +test=workload +seed=$(WINDOW_SEED) +period_ns=$(WINDOW_PERIOD_NS)
WINDOW_THREADS := 4
WINDOW_STATE := running
WINDOW_GROUP := u_group0
WINDOW_VCD := $(WINDOW_DIR)/run.vcd
WINDOW_WHOLE := $(STUDY_DIR)

# the bench's instance, and the partition whose activity stands for all four
WINDOW_SCOPE_TOP := noatak_fex_tb.dut
WINDOW_SCOPE_GROUP := $(WINDOW_SCOPE_TOP).$(WINDOW_GROUP)

# $(1) scope, $(2) netlist, $(3) module, $(4) log, $(5) dump, $(6) table
window_activity = python3 scripts/power_window.py vcd --vcd $(5) --log $(4) --scope $(1) --netlist $(2) --module $(3) \
  --period-ns $(WINDOW_PERIOD_NS) --out $(6)

TARGETS += power-window power-window-bad

.PHONY: power-window power-window-inputs power-window-sim power-window-activity power-window-group power-window-top power-window-bad

power-window-inputs: power-study-inputs
	@for file in $(WINDOW_TOP_NETLIST) $(WINDOW_GROUP_NETLIST) $(WINDOW_SOURCES) $(NETSIM_MODELS) \
	  $(WINDOW_WHOLE)/fex_group/split.json $(WINDOW_WHOLE)/noatak_fex/split.json $(ir_dir)/judge.log; do \
	  test -s $$file || { echo "power-window: no input $$file"; exit 1; }; \
	done

# The monitor dumps the top and one partition from the rise of CTRL.run to its
# fall, or to the bench's end, and prints the times and clk_core cycles.
power-window-sim: power-window-inputs
	@mkdir -p $(WINDOW_DIR)
	@python3 scripts/power_window.py monitor --top-netlist $(WINDOW_TOP_NETLIST) --scope dut --scope dut.$(WINDOW_GROUP) \
	  --vcd $(WINDOW_VCD) --out $(WINDOW_DIR)/monitor.sv
	@$(call bench_netlist_files,$(WINDOW_DIR)/run.f,$(WINDOW_SOURCES) $(WINDOW_DIR)/monitor.sv \
	  $(WINDOW_TOP_NETLIST) $(WINDOW_GROUP_NETLIST))
	@rm -f $(WINDOW_VCD)
	@$(study_clock); \
	$(call window_run,$(WINDOW_DIR)/run.f,$(WINDOW_RUN),$(WINDOW_DIR)/sim.log) || \
	  { tail -n $(STUDY_LOG_LINES) $(WINDOW_DIR)/sim.log; exit 1; }; \
	grep -E '^(RUN|BENCH|FIGURE)' $(WINDOW_DIR)/sim.log; \
	grep -q '^BENCH PASS' $(WINDOW_DIR)/sim.log && ! grep -q '^BENCH FAIL' $(WINDOW_DIR)/sim.log || \
	  { echo "power-window: the workload run did not pass"; exit 1; }; \
	$(call study_took,workload simulation); \
	ls -l $(WINDOW_VCD)

# Each conversion reads the whole dump, so both run at once.
power-window-activity: power-window-sim
	@mkdir -p $(WINDOW_DIR)/fex_group $(WINDOW_DIR)/noatak_fex
	@$(study_clock); \
	$(call window_activity,$(WINDOW_SCOPE_GROUP),$(WINDOW_GROUP_NETLIST),fex_group,$(WINDOW_DIR)/sim.log,$(WINDOW_VCD),$(WINDOW_DIR)/fex_group/activity.tsv) \
	  > $(WINDOW_DIR)/fex_group/activity.log 2>&1 & group=$$!; \
	$(call window_activity,$(WINDOW_SCOPE_TOP),$(WINDOW_TOP_NETLIST),noatak_fex,$(WINDOW_DIR)/sim.log,$(WINDOW_VCD),$(WINDOW_DIR)/noatak_fex/activity.tsv) \
	  > $(WINDOW_DIR)/noatak_fex/activity.log 2>&1 & top=$$!; \
	status=0; wait $$group || status=1; wait $$top || status=1; \
	cat $(WINDOW_DIR)/fex_group/activity.log $(WINDOW_DIR)/noatak_fex/activity.log; \
	[ $$status -eq 0 ] && $(call study_took,activity of $(WINDOW_GROUP) and the top)

power-window-group: power-window-activity
	@$(study_clock); \
	$(call study_power,fex_group,$(WINDOW_DIR)/fex_group/activity.tsv,$(WINDOW_DIR)/fex_group) && \
	$(call study_took,power of fex_group)
	@$(call study_split,fex_group,$(WINDOW_DIR)/fex_group,--state $(WINDOW_STATE))

power-window-top: power-window-group
	@$(study_clock); \
	$(call study_power,noatak_fex,$(WINDOW_DIR)/noatak_fex/activity.tsv,$(WINDOW_DIR)/noatak_fex) && \
	$(call study_took,power of noatak_fex)
	@$(call study_split,noatak_fex,$(WINDOW_DIR)/noatak_fex,--state $(WINDOW_STATE) \
	  --partition $(WINDOW_DIR)/fex_group/split.json)

power-window: power-window-top
	@python3 scripts/power_window.py compare --window-group $(WINDOW_DIR)/fex_group/split.json \
	  --window-top $(WINDOW_DIR)/noatak_fex/split.json --whole-group $(WINDOW_WHOLE)/fex_group/split.json \
	  --whole-top $(WINDOW_WHOLE)/noatak_fex/split.json --signoff $(STUDY_SIGNOFF) --ir $(ir_dir)/judge.log \
	  --state $(WINDOW_STATE) --supply $(IR_SUPPLY) --limit-pct $(IR_LIMIT_PCT) --out $(WINDOW_DIR)/compare.txt

# The conversion must refuse a dump cut at half its lines and a log whose
# window closes in the cycle where it opens.
power-window-bad:
	@for file in $(WINDOW_VCD) $(WINDOW_DIR)/sim.log; do \
	  test -s $$file || { echo "$@: no $$file, run make power-window first"; exit 1; }; \
	done
	@rm -rf $(WINDOW_DIR)/bad && mkdir -p $(WINDOW_DIR)/bad
	@head -n $$(( $$(wc -l < $(WINDOW_VCD)) / 2 )) $(WINDOW_VCD) > $(WINDOW_DIR)/bad/cut.vcd
	@sed -E 's/^RUN (FALL|END) .*/RUN FALL '"$$(sed -n 's/^RUN RISE \(.*\)$$/\1/p' $(WINDOW_DIR)/sim.log | head -n 1)"'/' \
	  $(WINDOW_DIR)/sim.log > $(WINDOW_DIR)/bad/empty_sim.log
	@status=0; \
	$(call window_activity,$(WINDOW_SCOPE_TOP),$(WINDOW_TOP_NETLIST),noatak_fex,$(WINDOW_DIR)/sim.log,$(WINDOW_DIR)/bad/cut.vcd,$(WINDOW_DIR)/bad/cut.tsv) \
	  > $(WINDOW_DIR)/bad/cut.log 2>&1 && { echo "$@: the cut dump was not refused"; status=1; }; \
	$(call window_activity,$(WINDOW_SCOPE_TOP),$(WINDOW_TOP_NETLIST),noatak_fex,$(WINDOW_DIR)/bad/empty_sim.log,$(WINDOW_VCD),$(WINDOW_DIR)/bad/empty.tsv) \
	  > $(WINDOW_DIR)/bad/empty.log 2>&1 && { echo "$@: the empty window was not refused"; status=1; }; \
	rm -f $(WINDOW_DIR)/bad/cut.vcd; \
	cat $(WINDOW_DIR)/bad/cut.log $(WINDOW_DIR)/bad/empty.log; \
	grep -q '^FAIL .*cut.vcd: the dump ends at' $(WINDOW_DIR)/bad/cut.log || { echo "$@: no message on the cut dump"; status=1; }; \
	grep -q '^FAIL .*empty run window' $(WINDOW_DIR)/bad/empty.log || { echo "$@: no message on the empty window"; status=1; }; \
	exit $$status

# The project's IR check, run on the instance power while running in place of
# the sign-off's whole-run tables, at the same 1.25 times and 2% limit.
WINDOW_IR_DIR := $(WINDOW_DIR)/ir

TARGETS += power-window-ir

.PHONY: power-window-ir
power-window-ir:
	@for level in fex_group noatak_fex; do \
	  test -s $(WINDOW_DIR)/$$level/power.tsv || { echo "$@: no $(WINDOW_DIR)/$$level/power.tsv, run make power-window first"; exit 1; }; \
	  mkdir -p $(WINDOW_IR_DIR)/input; \
	  awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1 { if ($$3 != "internal_w" || $$5 != "leakage_w") exit 1; print $$0, "total_w"; next } \
	    NF != 5 { exit 1 } { print $$0, $$3 + $$4 + $$5 }' $(WINDOW_DIR)/$$level/power.tsv > $(WINDOW_IR_DIR)/input/$$level.tsv \
	    || { echo "$@: unreadable $(WINDOW_DIR)/$$level/power.tsv"; exit 1; }; \
	done
	$(MAKE) --no-print-directory ir-check POWER_DIR=$(WINDOW_IR_DIR) \
	  IR_GROUP_POWER=$(WINDOW_IR_DIR)/input/fex_group.tsv IR_TOP_POWER=$(WINDOW_IR_DIR)/input/noatak_fex.tsv
