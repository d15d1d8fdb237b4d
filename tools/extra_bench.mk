# the second top-level bench in Poppy, beside its Verilator runs in mk/extra_bench.mk

EXTRA_POPPY_SEED ?= 1

# $(1) RTL folder, $(2) build folder
extra_poppy_files = ( mkdir -p $(2) && \
  { echo -DFUNCTIONAL; for file in $(EXTRA_RTL); do echo $(1)/$$file; done; \
    printf '%s\n' $(EXTRA_MODELS) $(EXTRA_BENCH); } > $(2)/files.f )

# $(1) build folder, $(2) run; passes on exit 0 with BENCH PASS as the last verdict and no BENCH FAIL
extra_poppy_run = ( timeout 300 poppy sim -f $(1)/files.f --top noatak_fex_extra_tb --seed $(EXTRA_POPPY_SEED) \
  +test=$(2) +period_ns=6.25 > $(1)/$(2).log 2>&1; \
  code=$$?; last=$$(grep '^BENCH' $(1)/$(2).log | tail -n 1); \
  [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(1)/$(2).log )

TARGETS += bench-extra-simulator bench-extra-simulator-bad

.PHONY: bench-extra-simulator bench-extra-simulator-bad

bench-extra-simulator: extra-bench-tools
	@command -v poppy > /dev/null || { echo "poppy not found"; exit 1; }
	@build=$(EXTRA_BUILD)/poppy-rtl; rm -rf $$build; \
	$(call extra_poppy_files,rtl,$$build) || exit 1; \
	status=0; \
	for run in $(EXTRA_RUNS); do \
	  if $(call extra_poppy_run,$$build,$$run); then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-12s %-4s %s\n' $$run $$verdict "$$(grep '^BENCH' $$build/$$run.log | tail -n 1)"; \
	done; \
	exit $$status

# Each mutant must fail at least one run with a BENCH FAIL of the bench's own.
bench-extra-simulator-bad: extra-bench-tools
	@command -v poppy > /dev/null || { echo "poppy not found"; exit 1; }
	@status=0; \
	for stem in $(EXTRA_PATCHES); do \
	  mutant=$$(basename $$stem); \
	  build=$(EXTRA_BUILD)/poppy-$$mutant; \
	  rm -rf $$build && mkdir -p $$build && cp -r rtl $$build/rtl; \
	  if ! patch -s -p1 -d $$build < $$stem.patch; then \
	    printf '%-26s patch failed\n' $$mutant; status=1; continue; \
	  fi; \
	  $(call extra_poppy_files,$$build/rtl,$$build/sim) || { status=1; continue; }; \
	  caught=""; \
	  for run in $(EXTRA_RUNS); do \
	    if $(call extra_poppy_run,$$build/sim,$$run); then \
	      continue; \
	    elif grep -q '^BENCH FAIL' $$build/sim/$$run.log; then \
	      caught="$$caught $$run"; \
	    else \
	      printf '%-26s run %s ended without a verdict\n' $$mutant $$run; status=1; \
	    fi; \
	  done; \
	  if [ -n "$$caught" ]; then printf '%-26s caught by%s\n' $$mutant "$$caught"; \
	  else printf '%-26s NOT caught\n' $$mutant; status=1; fi; \
	done; \
	exit $$status
