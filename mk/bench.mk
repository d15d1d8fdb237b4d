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
# has its lowest bit flipped, and fail on REVISION rather than on anything else.
BENCH_BAD_BUILD = $(BENCH_BUILD)/revision_bad
BENCH_BAD_RTL = $(patsubst rtl/cfg_regs.sv,$(BENCH_BAD_BUILD)/cfg_regs.sv,$(BENCH_RTL))
BENCH_REVISION_SOURCE ?= rtl/cfg_regs.sv
BENCH_REVISION_PATTERN := REVISION_VALUE *= *16'h

# $(1) log, $(2) what was changed, $(3) start of the expected first BENCH FAIL line
bench_expect_failure = last=$$(grep -v '^- ' $(1) | tail -n 1); \
  first=$$(grep -m 1 '^BENCH FAIL' $(1)); \
  echo "registers with $(2): $${first:-$$last}"; \
  [ "$$last" != "BENCH PASS" ] && echo "$$first" | grep -q '^BENCH FAIL $(3)' \
    || { echo "$@: $(2) was not caught"; exit 1; }

.PHONY: bench-revision-bad
bench-revision-bad:
	@mkdir -p $(BENCH_BAD_BUILD)
	@value=$$(sed -n "s/.*$(BENCH_REVISION_PATTERN)\([0-9A-Fa-f]\{4\}\);.*/\1/p" $(BENCH_REVISION_SOURCE)); \
	[ $$(echo "$$value" | grep -c .) -eq 1 ] \
	  || { echo "$@: no single REVISION_VALUE of 16'hXXXX in $(BENCH_REVISION_SOURCE)"; exit 1; }; \
	flipped=$$(printf '%04X' $$(( 0x$$value ^ 1 ))); \
	sed "s/\($(BENCH_REVISION_PATTERN)\)$$value;/\1$$flipped;/" $(BENCH_REVISION_SOURCE) > $(BENCH_BAD_BUILD)/cfg_regs.sv; \
	! cmp -s $(BENCH_REVISION_SOURCE) $(BENCH_BAD_BUILD)/cfg_regs.sv || { echo "$@: REVISION_VALUE was not changed"; exit 1; }; \
	echo "$$flipped" > $(BENCH_BAD_BUILD)/revision_value
	@$(MAKE) --no-print-directory bench-build BENCH_BUILD=$(BENCH_BAD_BUILD) BENCH_RTL="$(BENCH_BAD_RTL)"
	@$(call bench_run,$(BENCH_BAD_BUILD),test=registers,$(BENCH_BAD_BUILD)/registers.log); \
	$(call bench_expect_failure,$(BENCH_BAD_BUILD)/registers.log,REVISION_VALUE 16'h$$(cat $(BENCH_BAD_BUILD)/revision_value),REVISION)

# The release file with the lowest bit of its value flipped, for the runs
# that must then fail on REVISION with the RTL unchanged.
REVISION_FILE := tests/release/revision.hex
REVISION_FILE_BAD := build/revision_bad/revision.hex

$(REVISION_FILE_BAD): $(REVISION_FILE)
	@mkdir -p $(@D)
	@value=$$(grep -v '^[[:space:]]*//' $< | tr -d ' \t\r' | grep .); \
	[ $$(echo "$$value" | grep -c .) -eq 1 ] && echo "$$value" | grep -Eq '^[0-9A-Fa-f]{8}$$' \
	  || { echo "$@: no single value of 8 hex digits in $<"; exit 1; }; \
	wrong=$$(printf '%08x' $$(( 0x$$value ^ 1 ))); \
	sed "s/^\([[:space:]]*\)$$value/\1$$wrong/" $< > $@.new; \
	grep -q "^[[:space:]]*$$wrong" $@.new || { echo "$@: the value was not changed"; exit 1; }; \
	mv $@.new $@

# the registers run with a wrong value in the file, with no file and with a
# value that does not parse
BENCH_FILE_BAD_BUILD = $(BENCH_BUILD)/revision_file_bad

.PHONY: bench-revision-file-bad
bench-revision-file-bad: bench-build $(REVISION_FILE_BAD)
	@mkdir -p $(BENCH_FILE_BAD_BUILD)
	@rm -f $(BENCH_FILE_BAD_BUILD)/missing.hex
	@printf '0x%s\n' $$(grep -v '^[[:space:]]*//' $(REVISION_FILE) | tr -d ' \t\r' | grep .) > $(BENCH_FILE_BAD_BUILD)/prefixed.hex
	@$(call bench_run,$(BENCH_BUILD),test=registers +revision_file=$(REVISION_FILE_BAD),$(BENCH_FILE_BAD_BUILD)/wrong.log); \
	$(call bench_expect_failure,$(BENCH_FILE_BAD_BUILD)/wrong.log,$(REVISION_FILE_BAD),REVISION)
	@$(call bench_run,$(BENCH_BUILD),test=registers +revision_file=$(BENCH_FILE_BAD_BUILD)/missing.hex,$(BENCH_FILE_BAD_BUILD)/missing.log); \
	$(call bench_expect_failure,$(BENCH_FILE_BAD_BUILD)/missing.log,no release file,revision file)
	@$(call bench_run,$(BENCH_BUILD),test=registers +revision_file=$(BENCH_FILE_BAD_BUILD)/prefixed.hex,$(BENCH_FILE_BAD_BUILD)/prefixed.log); \
	$(call bench_expect_failure,$(BENCH_FILE_BAD_BUILD)/prefixed.log,a value written 0x...,revision file)

TARGETS += bench-revision-bad bench-revision-file-bad
