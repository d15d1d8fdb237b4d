# second top-level testbench, for mutants that the first one leaves alive

EXTRA_BENCH := tests/unit/top/noatak_fex_extra_tb.sv
EXTRA_BUILD := build/extra-bench
EXTRA_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EXTRA_RUNS := hit_lost skid_reset hit_buffer tpl_release bist_hits bist_raw
# mutants that the locked testbench leaves alive, and faults of release 2.0
EXTRA_PATCHES := $(addprefix tests/unit/survivors/mutants/,iso_clamp_hit_lost readout_framer_skid_reset \
  readout_framer_skid_free hit_buffer_epoch_empty) $(addprefix tests/faults/,tpl_release_hang bist_hit_read bist_raw_word)

# RTL file names in the order of the design description
EXTRA_RTL = $(notdir $(shell python3 -c "import json; print(' '.join(json.load(open('designs/noatak_fex.json'))['files']))"))

EXTRA_MODELS := \
  $(EXTRA_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(EXTRA_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(EXTRA_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(EXTRA_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(EXTRA_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(EXTRA_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(1) RTL folder, $(2) build folder
extra_build = ( rm -rf $(2) && mkdir -p $(2) && \
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module noatak_fex_extra_tb -Mdir $(2) -o bench \
  $(EXTRA_MODELS) $(addprefix $(1)/,$(EXTRA_RTL)) $(EXTRA_BENCH) \
  > $(2)/build.log 2>&1 || { tail -n 30 $(2)/build.log; exit 1; } )

# $(1) build folder, $(2) run; passes on exit 0 with BENCH PASS as the last line
extra_run = ( timeout 120 $(1)/bench +verilator+seed+1 +test=$(2) +period_ns=6.25 > $(1)/$(2).log 2>&1; \
  code=$$?; last=$$(grep -v '^- ' $(1)/$(2).log | tail -n 1); \
  [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] )

extra_first_failure = $$(grep -m 1 '^BENCH FAIL' $(1)/$(2).log)

TARGETS += bench-extra bench-extra-bad

.PHONY: bench-extra bench-extra-bad extra-bench-tools

extra-bench-tools:
	@command -v verilator > /dev/null || { echo "verilator not found"; exit 1; }
	@command -v python3 > /dev/null || { echo "python3 not found"; exit 1; }
	@for model in $(EXTRA_MODELS); do \
	  [ -f $$model ] || { echo "missing model $$model"; exit 1; }; \
	done
	@[ -n "$(EXTRA_RTL)" ] || { echo "no RTL files in designs/noatak_fex.json"; exit 1; }

bench-extra: extra-bench-tools
	@build=$(EXTRA_BUILD)/rtl; \
	$(call extra_build,rtl,$$build) || { echo "bench-extra: build failed"; exit 1; }; \
	status=0; \
	for run in $(EXTRA_RUNS); do \
	  start=$$(date +%s.%N); \
	  if $(call extra_run,$$build,$$run); then verdict=pass; else verdict=FAIL; status=1; fi; \
	  end=$$(date +%s.%N); \
	  printf '%-12s %-4s %5.2f s  %s\n' $$run $$verdict $$(awk "BEGIN {print $$end - $$start}") \
	    "$$(grep -v '^- ' $$build/$$run.log | tail -n 1)"; \
	done; \
	exit $$status

# Each mutant must build and then fail at least one run with a BENCH FAIL of
# the bench's own. A run that crashes or times out is no catch.
bench-extra-bad: extra-bench-tools
	@status=0; \
	for stem in $(EXTRA_PATCHES); do \
	  mutant=$$(basename $$stem); \
	  build=$(EXTRA_BUILD)/$$mutant; \
	  rm -rf $$build && mkdir -p $$build && cp -r rtl $$build/rtl; \
	  if ! patch -s -p1 -d $$build < $$stem.patch; then \
	    printf '%-26s patch failed\n' $$mutant; status=1; continue; \
	  fi; \
	  if ! $(call extra_build,$$build/rtl,$$build/sim); then \
	    printf '%-26s build failed\n' $$mutant; status=1; continue; \
	  fi; \
	  caught=""; \
	  for run in $(EXTRA_RUNS); do \
	    if $(call extra_run,$$build/sim,$$run); then \
	      continue; \
	    elif grep -q '^BENCH FAIL' $$build/sim/$$run.log; then \
	      caught="$$caught $$run"; \
	      printf '%-26s caught by %-10s %s\n' $$mutant $$run "$(call extra_first_failure,$$build/sim,$$run)"; \
	    else \
	      printf '%-26s run %s ended without a verdict\n' $$mutant $$run; status=1; \
	    fi; \
	  done; \
	  [ -n "$$caught" ] || { printf '%-26s NOT caught\n' $$mutant; status=1; }; \
	done; \
	exit $$status
