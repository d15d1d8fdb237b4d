# the project's own checks of each level's layout against the specification's targets
CHECK_DIR := build/checks
CHECK_STAGE ?= final
CHECK_LAYOUT_DIR ?= build/layout
CHECK_GROUP_DEF ?= $(CHECK_LAYOUT_DIR)/fex_group/$(CHECK_STAGE).def
CHECK_GROUP_NETLIST ?= $(CHECK_LAYOUT_DIR)/fex_group/$(CHECK_STAGE).v
CHECK_TOP_DEF ?= $(CHECK_LAYOUT_DIR)/noatak_fex/$(CHECK_STAGE).def
CHECK_TOP_NETLIST ?= $(CHECK_LAYOUT_DIR)/noatak_fex/$(CHECK_STAGE).v
CHECK_GROUP_LEF ?= $(CHECK_LAYOUT_DIR)/fex_group/fex_group.lef
CHECK_TOP_GDS ?= $(CHECK_LAYOUT_DIR)/noatak_fex/noatak_fex.gds

# targets
PARTITION_UTILIZATION ?= 62
PARTITION_UTILIZATION_TOLERANCE ?= 1
CHANNEL_LIMIT ?= 40
STRIP_WINDOW ?= 500
STRIP_STEP ?= 100
STRIP_LIMIT ?= 65
SCAN_LENGTH_LIMIT ?= 1300
SCAN_FANOUT_LIMIT ?= 8
# the kit's rule TM2.bR: 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um
TM2_WIDE_WIDTH ?= 5.0
TM2_WIDE_RUN ?= 50.0
TM2_WIDE_SPACE ?= 5.0

CHECKS := check-utilization check-channels check-strip check-scan check-wide-space scan-sim-group scan-sim-top
CHECKS_BAD := check-utilization-bad check-channels-bad check-strip-bad check-scan-bad check-wide-space-bad scan-sim-bad \
  scan-revision-file-bad

TARGETS += checks checks-bad $(CHECKS) $(CHECKS_BAD)

.PHONY: checks checks-bad $(CHECKS) $(CHECKS_BAD) scan-sim

check_group_lefs = $(foreach lef,$(layout_lefs),--lef $(lef))
check_top_lefs = $(check_group_lefs) --lef $(CHECK_GROUP_LEF)
check_utilization = python3 scripts/check_utilization.py $(check_group_lefs) --settings flow/settings/fex_group.tcl \
  --target $(PARTITION_UTILIZATION) --tolerance $(PARTITION_UTILIZATION_TOLERANCE) --macros 3
check_channels = python3 scripts/check_channels.py $(check_top_lefs) --block fex_group --count 4 --limit $(CHANNEL_LIMIT)
check_strip = python3 scripts/check_strip.py $(check_top_lefs) --settings flow/settings/noatak_fex.tcl --block fex_group \
  --window $(STRIP_WINDOW) --step $(STRIP_STEP) --limit $(STRIP_LIMIT)
check_wide_space = python3 scripts/check_wide_space.py --top noatak_fex --layer 134/0 --name TM2.bR \
  --width $(TM2_WIDE_WIDTH) --run $(TM2_WIDE_RUN) --space $(TM2_WIDE_SPACE)
check_scan_limits = --max-length $(SCAN_LENGTH_LIMIT) --max-fanout $(SCAN_FANOUT_LIMIT) --spare 'spare_*'

check_scan_group = python3 scripts/check_scan.py $(check_group_lefs) --top fex_group --plan "clk_core 6" --total 6 \
  $(check_scan_limits)
check_scan_top = python3 scripts/check_scan.py $(check_top_lefs) --top noatak_fex --plan "clk_core 4 clk_hk 1" --first 24 \
  --block fex_group --block-netlist $(CHECK_GROUP_NETLIST) --block-plan "clk_core 6" --total 29 $(check_scan_limits)

# every check runs, and the summary counts them
checks: export CHECK_PENDING := signoff/pending
checks:
	@mkdir -p $(CHECK_DIR); failed=""; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(CHECK_DIR)/$$check.log 2>&1; then echo "PASS  $$check"; \
	  else echo "FAIL  $$check"; grep '^FAIL' $(CHECK_DIR)/$$check.log | head -n 20; failed="$$failed $$check"; fi; \
	done; \
	[ -z "$$failed" ] || { echo "checks failed:$$failed"; exit 1; }

checks-bad:
	@mkdir -p $(CHECK_DIR); failed=""; \
	for check in $(CHECKS_BAD); do \
	  if $(MAKE) --no-print-directory $$check > $(CHECK_DIR)/$$check.log 2>&1; then echo "PASS  $$check"; \
	  else echo "FAIL  $$check"; tail -n 5 $(CHECK_DIR)/$$check.log; failed="$$failed $$check"; fi; \
	done; \
	[ -z "$$failed" ] || { echo "bad-input checks failed:$$failed"; exit 1; }

check-utilization:
	$(check_utilization) --def $(CHECK_GROUP_DEF)

check-channels:
	$(check_channels) --def $(CHECK_TOP_DEF)

check-strip:
	$(check_strip) --def $(CHECK_TOP_DEF)

# The kit's deck, as installed, reports no TM2.bR place even where two 6 um
# lines run 2 um apart, so the rule is checked here from its statement.
check-wide-space:
	$(check_wide_space) --gds $(CHECK_TOP_GDS)

check-scan:
	status=0; \
	$(check_scan_group) --netlist $(CHECK_GROUP_NETLIST) || status=1; \
	$(check_scan_top) --netlist $(CHECK_TOP_NETLIST) || status=1; \
	exit $$status

# A bad copy passes only when its check fails with the expected line. The
# copies are written next to the check's logs, never into the layout.
bad_dir := $(CHECK_DIR)/bad
expect_failure = status=$$?; grep '^FAIL' $(1) | head -n 5; \
  if [ $$status -eq 0 ] || ! grep -Eq '$(2)' $(1); then echo "$@: the bad copy was not refused as expected"; exit 1; fi

check-utilization-bad:
	mkdir -p $(bad_dir)
	python3 scripts/check_bad_copy.py thin --input $(CHECK_GROUP_DEF) --output $(bad_dir)/thin.def
	$(check_utilization) --def $(bad_dir)/thin.def > $(bad_dir)/thin.log 2>&1; \
	$(call expect_failure,$(bad_dir)/thin.log,^FAIL  fex_group: utilization [1-3]?[0-9]\.[0-9]%)

check-channels-bad:
	mkdir -p $(bad_dir)
	python3 scripts/check_bad_copy.py move-instance --instance u_group3 --dx 25 \
	  --input $(CHECK_TOP_DEF) --output $(bad_dir)/widened.def
	$(check_channels) --def $(bad_dir)/widened.def > $(bad_dir)/widened.log 2>&1; \
	$(call expect_failure,$(bad_dir)/widened.log,^FAIL  channel u_group2 to u_group3: (4[1-9]|[5-9][0-9])\.[0-9]+ um)

check-strip-bad:
	mkdir -p $(bad_dir)
	python3 scripts/check_bad_copy.py crowd --count 12000 --from-x 1000 --box 60 850 440 1220 \
	  --input $(CHECK_TOP_DEF) --output $(bad_dir)/crowded.def
	$(check_strip) --def $(bad_dir)/crowded.def > $(bad_dir)/crowded.log 2>&1; \
	$(call expect_failure,$(bad_dir)/crowded.log,^FAIL  window 0 to 500 um)

# a ground strap 2 um beside the always-on strap at the south edge, over the whole length
check-wide-space-bad:
	mkdir -p $(bad_dir)
	python3 scripts/check_bad_copy.py gds-box --top noatak_fex --layer 134/0 --box 0 11 5476.32 17 \
	  --input $(CHECK_TOP_GDS) --output $(bad_dir)/narrow_space.gds
	$(check_wide_space) --gds $(bad_dir)/narrow_space.gds > $(bad_dir)/narrow_space.log 2>&1; \
	$(call expect_failure,$(bad_dir)/narrow_space.log,^FAIL  noatak_fex: TM2.bR at \(2738.16. 10.00\): space 2.00 um over 5476.32 um)

check-scan-bad:
	mkdir -p $(bad_dir)
	python3 scripts/check_bad_copy.py splice --top fex_group $(check_group_lefs) --chains 0 1 2 \
	  --input $(CHECK_GROUP_NETLIST) --output $(bad_dir)/spliced.v
	$(check_scan_group) --netlist $(bad_dir)/spliced.v > $(bad_dir)/spliced.log 2>&1; \
	$(call expect_failure,$(bad_dir)/spliced.log,^FAIL  chain 0: [0-9]{4}[0-9]* flops on clk_core .* to test_scan_out\[0\])
	python3 scripts/check_bad_copy.py end-on --top fex_group $(check_group_lefs) --chains 0 1 2 3 4 5 \
	  --pattern '*stage1*' --input $(CHECK_GROUP_NETLIST) --output $(bad_dir)/synchronizer_end.v
	$(check_scan_group) --netlist $(bad_dir)/synchronizer_end.v > $(bad_dir)/synchronizer_end.log 2>&1; \
	$(call expect_failure,$(bad_dir)/synchronizer_end.log,^FAIL  chain [0-5]: .* ends on the synchronizer stage .*stage1)

# scan shift simulation, with the chain lengths traced in the netlists
scan_sim_dir := $(CHECK_DIR)/scan
scan_lengths = rm -f $(2)/scan_chains.svh; mkdir -p $(2); $(1) --lengths $(2)/scan_chains.svh $(3) > $(2)/trace.log 2>&1; \
  test -s $(2)/scan_chains.svh || { tail -n 5 $(2)/trace.log; echo "$@: the chains could not be traced"; exit 1; }
scan_sim_result = status=$$?; grep -E '^(PASS|FAIL|SCAN|BENCH)' $(1); \
  [ $$status -eq 0 ] && [ "$$(grep '^SCAN' $(1) | tail -n 1 | cut -d' ' -f2)" = PASS ]

scan-sim-group:
	@$(call scan_lengths,$(check_scan_group) --netlist $(CHECK_GROUP_NETLIST),$(scan_sim_dir)/fex_group)
	@printf '%s\n' $(scan_sim_models) $(CHECK_GROUP_NETLIST) tb/scan/scan_tb.sv > $(scan_sim_dir)/fex_group/files.f
	@start=$$(date +%s); $(call scan_sim,$(scan_sim_dir)/fex_group,); \
	  $(call scan_sim_result,$(scan_sim_dir)/fex_group/sim.log); result=$$?; \
	  echo "scan-sim-group: $$(( $$(date +%s) - start )) s"; exit $$result

scan-sim-top:
	@$(call scan_lengths,$(check_scan_top) --netlist $(CHECK_TOP_NETLIST),$(scan_sim_dir)/noatak_fex)
	@printf '%s\n' $(scan_sim_models) $(CHECK_GROUP_NETLIST) $(CHECK_TOP_NETLIST) tb/scan/scan_tb.sv \
	  > $(scan_sim_dir)/noatak_fex/files.f
	@start=$$(date +%s); $(call scan_sim,$(scan_sim_dir)/noatak_fex,SCAN_TOP); \
	  $(call scan_sim_result,$(scan_sim_dir)/noatak_fex/sim.log); result=$$?; \
	  echo "scan-sim-top: $$(( $$(date +%s) - start )) s"; exit $$result

scan-sim: scan-sim-group scan-sim-top

# every group chain one flop longer than traced must fail
scan-sim-bad:
	@$(call scan_lengths,$(check_scan_group) --netlist $(CHECK_GROUP_NETLIST),$(scan_sim_dir)/longer,--offset 1)
	@printf '%s\n' $(scan_sim_models) $(CHECK_GROUP_NETLIST) tb/scan/scan_tb.sv > $(scan_sim_dir)/longer/files.f
	@$(call scan_sim,$(scan_sim_dir)/longer,); status=$$?; grep -E '^(FAIL|SCAN)' $(scan_sim_dir)/longer/sim.log | head -n 4; \
	  if [ $$status -eq 0 ] || ! grep -Eq '^FAIL  chain 0: [0-9]+ flops expected' $(scan_sim_dir)/longer/sim.log; then \
	    echo "$@: the longer lengths were not refused"; exit 1; fi

# the top's run with a release file whose value is one bit off must fail on REVISION
scan-revision-file-bad: $(REVISION_FILE_BAD)
	@$(call scan_lengths,$(check_scan_top) --netlist $(CHECK_TOP_NETLIST),$(scan_sim_dir)/revision_file)
	@printf '%s\n' $(scan_sim_models) $(CHECK_GROUP_NETLIST) $(CHECK_TOP_NETLIST) tb/scan/scan_tb.sv \
	  > $(scan_sim_dir)/revision_file/files.f
	@start=$$(date +%s); $(call scan_sim,$(scan_sim_dir)/revision_file,SCAN_TOP,+revision_file=$(REVISION_FILE_BAD)); \
	  status=$$?; first=$$(grep -m 1 '^BENCH FAIL' $(scan_sim_dir)/revision_file/sim.log); \
	  grep '^SCAN' $(scan_sim_dir)/revision_file/sim.log; \
	  echo "scan-revision-file-bad: $$(( $$(date +%s) - start )) s, $${first:-no BENCH FAIL line}"; \
	  if [ $$status -eq 0 ] || ! echo "$$first" | grep -q '^BENCH FAIL REVISION'; then \
	    echo "$@: the wrong release file was not refused"; exit 1; fi
