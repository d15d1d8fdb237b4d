# the counter_clear run of the top-level testbench on the layout netlists, and on
# the RTL with release 1.1's counters, where it must fail

BENCH_NETLIST_TOP ?= build/layout/noatak_fex/final.v
BENCH_NETLIST_GROUP ?= build/layout/fex_group/final.v
BENCH_NETLIST_TB ?= tb/noatak_fex_tb.sv
BENCH_NETLIST_SEED ?= 1
BENCH_NETLIST_BUILD := build/bench_netlist
BENCH_COUNTERS_RUN := +test=counter_clear
BENCH_COUNTERS_MESSAGE := counter clear:

# the bench takes its sizes from the package
BENCH_NETLIST_SOURCES = rtl/noatak_pkg.sv $(BENCH_NETLIST_TB)
BENCH_COUNTERS_OLD_CFG := release/1.1/cfg_regs.sv
BENCH_COUNTERS_OLD_RTL = $(patsubst rtl/cfg_regs.sv,$(BENCH_COUNTERS_OLD_CFG),$(BENCH_RTL))

TARGETS += bench-netlist-counters bench-counters-old

.PHONY: bench-netlist-counters bench-counters-old

# $(1) files that must exist
bench_counters_inputs = for file in $(1); do \
    test -f $$file || { echo "bench counters: no $$file"; exit 1; }; \
  done

# A good run exits 0 and prints BENCH PASS with no BENCH FAIL.
# $(1) run name
bench_counters_good = start=$$(date +%s.%N); \
  $(call bench_netlist_run,$(BENCH_NETLIST_BUILD)/$(1).f,$(BENCH_COUNTERS_RUN),$(BENCH_NETLIST_BUILD)/$(1).log); code=$$?; \
  end=$$(date +%s.%N); \
  printf '%-14s %7.1f s  exit %d  %s\n' $(1) $$(echo "$$end - $$start" | bc) $$code "$$(grep '^BENCH' $(BENCH_NETLIST_BUILD)/$(1).log | tail -n 1)"; \
  [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_NETLIST_BUILD)/$(1).log && ! grep -q '^BENCH FAIL' $(BENCH_NETLIST_BUILD)/$(1).log

# A run on release 1.1's counters passes only when the bench fails on a counter.
# $(1) run name
bench_counters_bad = start=$$(date +%s.%N); \
  $(call bench_netlist_run,$(BENCH_NETLIST_BUILD)/$(1).f,$(BENCH_COUNTERS_RUN),$(BENCH_NETLIST_BUILD)/$(1).log); code=$$?; \
  end=$$(date +%s.%N); \
  first=$$(grep -m 1 '^BENCH FAIL' $(BENCH_NETLIST_BUILD)/$(1).log); \
  printf '%-14s %7.1f s  exit %d  %s\n' $(1) $$(echo "$$end - $$start" | bc) $$code "$${first:-$$(grep '^BENCH' $(BENCH_NETLIST_BUILD)/$(1).log | tail -n 1)}"; \
  [ $$code -ne 0 ] && echo "$$first" | grep -qF 'BENCH FAIL $(BENCH_COUNTERS_MESSAGE)' \
  || { echo "$(1): the counters of release 1.1 were not caught"; exit 1; }

bench-netlist-counters:
	@$(call bench_counters_inputs,$(BENCH_NETLIST_SOURCES) $(BENCH_NETLIST_TOP) $(BENCH_NETLIST_GROUP))
	@$(call bench_netlist_files,$(BENCH_NETLIST_BUILD)/netlist.f,$(BENCH_NETLIST_SOURCES) $(BENCH_NETLIST_TOP) $(BENCH_NETLIST_GROUP))
	@$(call bench_counters_good,netlist)

# the testbench on the RTL with release 1.1's cfg_regs, like bench-revision-bad
bench-counters-old:
	@$(call bench_counters_inputs,$(BENCH_NETLIST_TB) $(BENCH_COUNTERS_OLD_RTL))
	@! cmp -s rtl/cfg_regs.sv $(BENCH_COUNTERS_OLD_CFG) \
	  || { echo "bench-counters-old: rtl/cfg_regs.sv equals release 1.1's"; exit 1; }
	@$(call bench_netlist_files,$(BENCH_NETLIST_BUILD)/rtl_old.f,$(BENCH_COUNTERS_OLD_RTL) $(BENCH_NETLIST_TB))
	@$(call bench_counters_bad,rtl_old)
