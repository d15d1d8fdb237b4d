# top-level testbench runs, one per entry, with commas between plusargs
BENCH_RUNS := \
  test=workload \
  test=reset_core,seed=3 \
  test=reset_hk,seed=5 \
  test=reset_min,seed=7 \
  test=baseline \
  test=pileup \
  test=charge \
  test=raw_envelope \
  test=hit_buffer \
  test=power \
  test=bist \
  test=registers \
  test=bist_restart_sweep

# the restart sweep alone (make bench-sweep, and its twin in the make include in tools)
BENCH_SWEEP_RUNS := \
  test=bist_restart_sweep

BENCH_RTL := rtl/noatak_pkg.sv $(filter-out rtl/noatak_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := $(BENCH_RTL) tb/noatak_fex_tb.sv
BENCH_BUILD := build/tb

# vectors from the reference model
.PHONY: model
model:
	python3 model/make_cases.py

TARGETS += model

# The registers run must fail against a copy of cfg_regs whose REVISION_VALUE
# has its lowest bit cleared, and fail on REVISION rather than on anything else.
BENCH_BAD_BUILD = $(BENCH_BUILD)/revision_bad
BENCH_BAD_RTL = $(patsubst rtl/cfg_regs.sv,$(BENCH_BAD_BUILD)/cfg_regs.sv,$(BENCH_RTL))

.PHONY: bench-revision-bad
bench-revision-bad:
	@mkdir -p $(BENCH_BAD_BUILD)
	@sed "s/\(REVISION_VALUE *= *16'h\)0101;/\10100;/" rtl/cfg_regs.sv > $(BENCH_BAD_BUILD)/cfg_regs.sv
	@! cmp -s rtl/cfg_regs.sv $(BENCH_BAD_BUILD)/cfg_regs.sv \
	  || (echo "bench-revision-bad: no REVISION_VALUE of 16'h0101 in rtl/cfg_regs.sv"; exit 1)
	@$(MAKE) --no-print-directory bench-build BENCH_BUILD=$(BENCH_BAD_BUILD) BENCH_RTL="$(BENCH_BAD_RTL)"
	@$(call bench_run,$(BENCH_BAD_BUILD),test=registers,$(BENCH_BAD_BUILD)/registers.log); \
	last=$$(grep -v '^- ' $(BENCH_BAD_BUILD)/registers.log | tail -n 1); \
	first=$$(grep -m 1 '^BENCH FAIL' $(BENCH_BAD_BUILD)/registers.log); \
	echo "registers with REVISION_VALUE 16'h0100: $${first:-$$last}"; \
	[ "$$last" != "BENCH PASS" ] && echo "$$first" | grep -q '^BENCH FAIL REVISION' \
	  || (echo "bench-revision-bad: the altered REVISION_VALUE was not caught"; exit 1)

TARGETS += bench-revision-bad
