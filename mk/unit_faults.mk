# BIST faults put back into a copy of the RTL, each against its own unit bench

UNIT_FAULTS_BUILD := build/unit-faults
UNIT_FAULTS := tests/faults

# $(1) fault, $(2) build folder; copies the RTL and applies the patch
unit_fault_copy = ( rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/rtl && \
  patch -s -p1 -d $(2) < $(UNIT_FAULTS)/$(1).patch )

TARGETS += unit-faults-bad

.PHONY: unit-faults-bad

# A fault is caught only when its bench builds, reaches its own verdict and
# fails with the lines of the BIST check. A failed build or a crash is no catch.
unit-faults-bad:
	@status=0; \
	build=$(UNIT_FAULTS_BUILD)/bist_raw_word; \
	start=$$(date +%s.%N); \
	if ! $(call unit_fault_copy,bist_raw_word,$$build); then \
	  echo "bist_raw_word: patch failed"; status=1; \
	elif ! $(call group_sim_build,$$build/rtl,$$build/sim) > $$build/build.log 2>&1; then \
	  tail -n 20 $$build/build.log; echo "bist_raw_word: build failed"; status=1; \
	else \
	  $$build/sim/Vtb_group > $$build/run.log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  summary=$$(grep '^unit-group: ' $$build/run.log); \
	  if [ $$code -ne 0 ] && echo "$$summary" | grep -Eq ' [1-9][0-9]* failed$$' && grep -q '^FAIL raw bist_en' $$build/run.log; then \
	    printf 'bist_raw_word       caught by unit-group in %.1f s: %s\n' $$(awk "BEGIN {print $$end - $$start}") "$$summary"; \
	    grep -m 2 -A 1 '^FAIL raw bist_en' $$build/run.log | grep -v '^--' | sed 's/^/  /'; \
	    echo "  and $$(grep -c '^FAIL raw bist_en' $$build/run.log) FAIL raw bist_en lines in all"; \
	  else \
	    printf 'bist_raw_word       NOT caught, exit %d: %s\n' $$code "$${summary:-no verdict}"; status=1; \
	  fi; \
	fi; \
	build=$(UNIT_FAULTS_BUILD)/bist_template_read; \
	start=$$(date +%s.%N); \
	if ! $(call unit_fault_copy,bist_template_read,$$build); then \
	  echo "bist_template_read: patch failed"; status=1; \
	elif ! $(call strip_sim_build,$$build/rtl,$$build/sim) > $$build/build.log 2>&1; then \
	  tail -n 20 $$build/build.log; echo "bist_template_read: build failed"; status=1; \
	else \
	  caught=0; \
	  for case_name in $(STRIP_CASES); do \
	    log=$$build/sim/$$case_name+bist.log; \
	    $$build/sim/tb_strip +vectors=tests/cases/strip/$$case_name.vec +bist > $$log 2>&1; \
	    code=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$code -ne 0 ] || { [ "$$last" != "BENCH PASS" ] && [ "$$last" != "BENCH FAIL" ]; }; then \
	      printf '  %-20s ended without a verdict, exit %d\n' $$case_name+bist $$code; status=1; \
	    elif [ "$$last" = "BENCH FAIL" ] && grep -Eq '^cycle [0-9]+: (hit|template read) ' $$log; then \
	      caught=$$((caught + 1)); \
	      printf '  %-20s %s\n' $$case_name+bist "$$(grep -m 1 -E '^cycle [0-9]+: (hit|template read) ' $$log)"; \
	    fi; \
	  done; \
	  end=$$(date +%s.%N); \
	  if [ $$caught -gt 0 ]; then \
	    printf 'bist_template_read  caught by %d of %d +bist runs of the strip bench in %.1f s\n' $$caught \
	      $(words $(STRIP_CASES)) $$(awk "BEGIN {print $$end - $$start}"); \
	  else \
	    echo "bist_template_read  NOT caught"; status=1; \
	  fi; \
	fi; \
	exit $$status
