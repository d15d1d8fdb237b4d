# register banks of both levels, with their workload activity, clock and RTL enable
POWER_BANKS_DIR := build/power/banks
POWER_BANKS_DESIGN := designs/noatak_fex.json
POWER_BANKS_LAYOUT_DIR ?= build/layout
POWER_BANKS_SEED ?= 1

power_banks_inputs = --group-netlist $(POWER_BANKS_LAYOUT_DIR)/fex_group/final.v \
  --top-netlist $(POWER_BANKS_LAYOUT_DIR)/noatak_fex/final.v \
  $(foreach lef,$(layout_lefs) $(POWER_BANKS_LAYOUT_DIR)/fex_group/fex_group.lef,--lef $(lef))

# $(1) count file, $(2) output folder
power_banks_report = python3 scripts/power_banks.py report --design $(POWER_BANKS_DESIGN) --counts $(1) \
  --log $(POWER_BANKS_DIR)/sim.log $(power_banks_inputs) --out $(2)

TARGETS += power-banks power-banks-bad

.PHONY: power-banks power-banks-run power-banks-bad

power-banks-run:
	python3 scripts/power_banks.py monitor --design $(POWER_BANKS_DESIGN) --out $(POWER_BANKS_DIR)
	@rm -f $(POWER_BANKS_DIR)/counts.txt
	@start=$$(date +%s.%N); $(call power_banks_sim,$(POWER_BANKS_DIR),$(POWER_BANKS_SEED)); status=$$?; \
	end=$$(date +%s.%N); \
	printf 'workload run %.1f s, exit %d, %s\n' $$(echo "$$end - $$start" | bc) $$status \
	  "$$(grep '^BENCH' $(POWER_BANKS_DIR)/sim.log | tail -n 1)"; \
	exit $$status

power-banks: power-banks-run
	$(call power_banks_report,$(POWER_BANKS_DIR)/counts.txt,$(POWER_BANKS_DIR))

# The report must refuse a count file with one bank's line taken out.
power_banks_dropped := fex_group:strip[1].u_strip.u_splitter.residual
power_banks_dropped_savings := fex_group:pulse_splitter.residual:strip[1].u_strip.u_splitter

power-banks-bad: power-banks
	@mkdir -p $(POWER_BANKS_DIR)/bad
	@grep -vF 'bank $(power_banks_dropped) ' $(POWER_BANKS_DIR)/counts.txt > $(POWER_BANKS_DIR)/bad/counts.txt || true
	@! cmp -s $(POWER_BANKS_DIR)/counts.txt $(POWER_BANKS_DIR)/bad/counts.txt \
	  || (echo "$@: no count of $(power_banks_dropped) to take out"; exit 1)
	@$(call power_banks_report,$(POWER_BANKS_DIR)/bad/counts.txt,$(POWER_BANKS_DIR)/bad) \
	  > $(POWER_BANKS_DIR)/bad/report.log 2>&1; status=$$?; cat $(POWER_BANKS_DIR)/bad/report.log; \
	if [ $$status -eq 0 ] || ! grep -qF 'no count for bank $(power_banks_dropped)' $(POWER_BANKS_DIR)/bad/report.log; then \
	  echo "$@: the missing count was not refused"; exit 1; fi

# clock power of each bank and the saving of a clock gate on it, from the bank table and the power split
POWER_SAVINGS := build/power/savings

TARGETS += power-savings power-savings-bad

.PHONY: power-savings power-savings-bad

power-savings:
	@mkdir -p $(POWER_SAVINGS)
	python3 scripts/power_savings.py --banks $(POWER_BANKS_DIR) --study $(STUDY_DIR) --window $(WINDOW_DIR) > $(POWER_SAVINGS)/savings.tsv
	grep -E '^(SUM|clock gate)' $(POWER_SAVINGS)/savings.tsv

# The estimate must refuse a flop list that lost one bank.
power-savings-bad: power-savings
	@rm -rf $(POWER_SAVINGS)/bad && mkdir -p $(POWER_SAVINGS)/bad
	@cp $(POWER_BANKS_DIR)/banks.csv $(POWER_SAVINGS)/bad/
	@grep -vF '$(subst :,	,$(power_banks_dropped_savings))	' $(POWER_BANKS_DIR)/flops.tsv > $(POWER_SAVINGS)/bad/flops.tsv || true
	@! cmp -s $(POWER_BANKS_DIR)/flops.tsv $(POWER_SAVINGS)/bad/flops.tsv || (echo "$@: nothing taken out"; exit 1)
	@if python3 scripts/power_savings.py --banks $(POWER_SAVINGS)/bad --study $(STUDY_DIR) --window $(WINDOW_DIR) > $(POWER_SAVINGS)/bad/savings.tsv \
	  2> $(POWER_SAVINGS)/bad/error.log; then echo "$@: the lost bank was not refused"; exit 1; fi
	@cat $(POWER_SAVINGS)/bad/error.log
	@grep -q 'bank lists differ' $(POWER_SAVINGS)/bad/error.log || (echo "$@: unexpected message"; exit 1)
