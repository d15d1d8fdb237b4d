# the sign-off's power window held to the running part of the workload run, at both levels

WINDOW_CHECK_DIR := build/power/window_check
WINDOW_CHECK_SIGNOFF ?= build/signoff
WINDOW_CHECK_SEED := 1
WINDOW_CHECK_PERIOD_NS := 6.25
WINDOW_CHECK_THREADS := 4
WINDOW_CHECK_SOURCES := rtl/noatak_pkg.sv $(filter-out rtl/noatak_pkg.sv,$(sort $(wildcard rtl/*.sv))) tb/noatak_fex_tb.sv
WINDOW_CHECK_LOG := $(WINDOW_CHECK_DIR)/sim.log
WINDOW_CHECK_SHIFT_NS := -1000

# The top's time stamp counts every cycle and reaches each partition, so its
# bits fix the window's place in a level's run to the cycle. The partition's
# handshakes and the top's link add the traffic.
WINDOW_CHECK_BITS := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
WINDOW_CHECK_WATCH := $(foreach bit,$(WINDOW_CHECK_BITS),u_group0.ts_time[$(bit)]) u_group0.hit_valid \
  u_group0.raw_req_valid u_group0.raw_word_valid
WINDOW_CHECK_TIES_fex_group := $(foreach bit,$(WINDOW_CHECK_BITS),ts_time[$(bit)]=u_group0.ts_time[$(bit)]) \
  hit_valid=u_group0.hit_valid raw_req_valid=u_group0.raw_req_valid raw_word_valid=u_group0.raw_word_valid
WINDOW_CHECK_TIES_noatak_fex := u_cfg_regs.run$$_DFFE_PP0P_.Q=run ro_valid=ro_valid \
  $(foreach bit,$(WINDOW_CHECK_BITS),u_group0.ts_time[$(bit)]=u_group0.ts_time[$(bit)]) \
  u_group0.hit_valid=u_group0.hit_valid u_group0.raw_req_valid=u_group0.raw_req_valid

# files that the sign-off's run of each level leaves
window_check_inputs = $(addprefix $(WINDOW_CHECK_SIGNOFF)/$(1)/,report.json activity/activity.tcl)

# $(1) level, $(2) configuration, $(3) log
window_check_judge = python3 scripts/check_power_window.py judge --name $(1) --log $(WINDOW_CHECK_LOG) --config $(2) \
  --period-ns $(WINDOW_CHECK_PERIOD_NS) --activity $(WINDOW_CHECK_SIGNOFF)/$(1)/activity/activity.tcl \
  --report $(WINDOW_CHECK_SIGNOFF)/$(1)/report.json --tie $(foreach tie,$(WINDOW_CHECK_TIES_$(1)),'$(tie)') > $(3) 2>&1; \
  code=$$?; cat $(3); [ $$code -eq 0 ]

TARGETS += power-window-check power-window-check-bad

.PHONY: power-window-check power-window-check-bad power-window-check-inputs

power-window-check-inputs:
	@for file in $(call window_check_inputs,fex_group) $(call window_check_inputs,noatak_fex); do \
	  test -s $$file || { echo "power-window-check: no $$file, run the sign-off first"; exit 1; }; \
	done

$(WINDOW_CHECK_DIR)/probe.sv: scripts/check_power_window.py
	@mkdir -p $(WINDOW_CHECK_DIR)
	@python3 scripts/check_power_window.py probe --watch $(foreach signal,$(WINDOW_CHECK_WATCH),'$(signal)') --out $@

# the workload run as the sign-off's power check runs it: the same bench,
# plusargs and seed, in two states
$(WINDOW_CHECK_LOG): $(WINDOW_CHECK_SOURCES) $(WINDOW_CHECK_DIR)/probe.sv
	@rm -f $@
	@$(call window_check_files,$(WINDOW_CHECK_DIR)/run.f,$(WINDOW_CHECK_SOURCES) $(WINDOW_CHECK_DIR)/probe.sv $(NETSIM_MODELS))
	@$(study_clock); \
	$(call window_check_build,$(WINDOW_CHECK_DIR)/run.f,$(WINDOW_CHECK_DIR)/obj,$(WINDOW_CHECK_DIR)/build.log) || \
	  { tail -n 30 $(WINDOW_CHECK_DIR)/build.log; exit 1; }; \
	$(call study_took,build of the workload run)
	@$(study_clock); \
	$(call window_check_run,$(WINDOW_CHECK_DIR)/obj,+test=workload +period_ns=$(WINDOW_CHECK_PERIOD_NS),$(WINDOW_CHECK_DIR)/run.log) || \
	  { tail -n 30 $(WINDOW_CHECK_DIR)/run.log; exit 1; }; \
	$(call study_took,workload run)
	@mv $(WINDOW_CHECK_DIR)/run.log $@

power-window-check: power-window-check-inputs $(WINDOW_CHECK_LOG)
	@status=0; \
	$(call window_check_judge,fex_group,signoff/fex_group.toml,$(WINDOW_CHECK_DIR)/fex_group.log) || status=1; \
	$(call window_check_judge,noatak_fex,signoff/noatak_fex.toml,$(WINDOW_CHECK_DIR)/noatak_fex.log) || status=1; \
	exit $$status

# Both levels' windows moved 1 us early must be refused, for run clear where
# the window opens and for a frame left on the link where it closes.
WINDOW_CHECK_BAD := $(WINDOW_CHECK_DIR)/bad
window_check_shift = awk -v shift=$(WINDOW_CHECK_SHIFT_NS) '/^(from|to)_ns = / { printf "%s = %.3f\n", $$1, $$3 + shift; next } { print }' $(1) > $(2)

power-window-check-bad: power-window-check-inputs $(WINDOW_CHECK_LOG)
	@rm -rf $(WINDOW_CHECK_BAD) && mkdir -p $(WINDOW_CHECK_BAD)
	@$(call window_check_shift,signoff/fex_group.toml,$(WINDOW_CHECK_BAD)/fex_group.toml)
	@$(call window_check_shift,signoff/noatak_fex_power.toml,$(WINDOW_CHECK_BAD)/noatak_fex_power.toml)
	@sed 's#"signoff/noatak_fex_power.toml"#"$(WINDOW_CHECK_BAD)/noatak_fex_power.toml"#' signoff/noatak_fex.toml \
	  > $(WINDOW_CHECK_BAD)/noatak_fex.toml
	@status=0; \
	for level in fex_group noatak_fex; do \
	  grep -q '^from_ns = ' $(WINDOW_CHECK_BAD)/*$$level*.toml || { echo "$@: no window to move for $$level"; status=1; }; \
	done; \
	$(call window_check_judge,fex_group,$(WINDOW_CHECK_BAD)/fex_group.toml,$(WINDOW_CHECK_BAD)/fex_group.log) && \
	  { echo "$@: the moved window of fex_group was accepted"; status=1; }; \
	$(call window_check_judge,noatak_fex,$(WINDOW_CHECK_BAD)/noatak_fex.toml,$(WINDOW_CHECK_BAD)/noatak_fex.log) && \
	  { echo "$@: the moved window of noatak_fex was accepted"; status=1; }; \
	for level in fex_group noatak_fex; do \
	  grep -q "^FAIL  $$level: CTRL.run is clear from" $(WINDOW_CHECK_BAD)/$$level.log || \
	    { echo "$@: no message on run clear in the window of $$level"; status=1; }; \
	  grep -q "^FAIL  $$level: a frame is on the link until" $(WINDOW_CHECK_BAD)/$$level.log || \
	    { echo "$@: no message on a frame after the window of $$level"; status=1; }; \
	done; \
	exit $$status
