# top-level testbench in Verilator and in Poppy
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS := \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CELL_VERILOG)/sg13g2_stdcell.v \
  $(CELL_VERILOG)/sg13g2_udp.v
BENCH_SEED ?= 1

.PHONY: bench bench-build bench-poppy bench-files

bench-files:
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' -DFUNCTIONAL $(BENCH_SOURCES) $(BENCH_MODELS) > $(BENCH_BUILD)/files.f

bench-build: bench-files
	rm -rf $(BENCH_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -j 2 --top-module noatak_fex_tb \
	  -Mdir $(BENCH_BUILD)/verilator -f $(BENCH_BUILD)/files.f > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || (tail -n 30 $(BENCH_BUILD)/verilator.log; exit 1)

# $(1) build folder, $(2) run with commas between plusargs, $(3) log
bench_run = $(1)/verilator/Vnoatak_fex_tb $$(echo +$(2) | sed 's/,/ +/g') +period_ns=6.25 > $(3) 2>&1

bench: bench-build
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(call bench_run,$(BENCH_BUILD),$$run,$$log); \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-28s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

bench-poppy: bench-files
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.poppy.log; \
	  poppy sim -f $(BENCH_BUILD)/files.f --top noatak_fex_tb --seed $(BENCH_SEED) \
	    $$(echo +$$run | sed 's/,/ +/g') +period_ns=6.25 > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep '^BENCH' $$log | tail -n 1); \
	  printf '%-28s exit %d  %s\n' $$run $$code "$$last"; \
	  [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log || status=1; \
	done; \
	exit $$status

# the same loops over BENCH_SWEEP_RUNS alone
.PHONY: bench-sweep bench-sweep-poppy
bench-sweep: BENCH_RUNS = $(BENCH_SWEEP_RUNS)
bench-sweep: bench
bench-sweep-poppy: BENCH_RUNS = $(BENCH_SWEEP_RUNS)
bench-sweep-poppy: bench-poppy

TARGETS += bench bench-poppy bench-sweep bench-sweep-poppy
