# fex_strip: reference vectors, unit bench and trial synthesis

STRIP_BUILD := build/strip

STRIP_RTL := \
  rtl/noatak_pkg.sv \
  rtl/clock_gate.sv \
  rtl/reset_sync.sv \
  rtl/sram_1p_64x64.sv \
  rtl/baseline_tracker.sv \
  rtl/pole_zero_filter.sv \
  rtl/pulse_splitter.sv \
  rtl/peak_finder.sv \
  rtl/cf_timer.sv \
  rtl/charge_float.sv \
  rtl/feature_unit.sv \
  rtl/fex_strip.sv

STRIP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STRIP_SRAM_MODELS := \
  $(STRIP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(STRIP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
STRIP_CELL_MODELS := \
  $(STRIP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(STRIP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
STRIP_LIBERTY := \
  $(STRIP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(STRIP_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
STRIP_TECH_LEF := $(STRIP_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

# the two-state build takes a behavioural clock gate, the four-state one the kit's cell
STRIP_BENCH := tests/unit/strip/tb_strip.sv
STRIP_TWO_STATE_SOURCES := $(STRIP_RTL) tests/unit/strip/clock_gate_cell.sv $(STRIP_SRAM_MODELS) $(STRIP_BENCH)

# every case plain, again with template writes during the stream, and again
# with bist_en raised during template reads
STRIP_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/strip/*.vec))))
STRIP_RUNS := $(foreach case,$(STRIP_CASES),$(case) $(case)+rewrite $(case)+bist)
STRIP_SEED ?= 1

TARGETS += model-strip unit-strip unit-strip-fourstate synth-strip

.PHONY: model-strip unit-strip unit-strip-fourstate synth-strip

model-strip:
	python3 -m model.strip_schedule
	python3 tests/unit/strip/make_vectors.py

$(STRIP_BUILD)/unit/tb_strip: $(STRIP_TWO_STATE_SOURCES)
	mkdir -p $(@D)
	$(STRIP_SIM_BUILD) > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

$(STRIP_BUILD)/fourstate.f: $(STRIP_RTL) $(STRIP_BENCH)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(STRIP_RTL) $(STRIP_BENCH) $(addprefix -v ,$(STRIP_SRAM_MODELS) $(STRIP_CELL_MODELS)) > $@

# each run must end on BENCH PASS; no vectors is a failure
unit-strip: $(STRIP_BUILD)/unit/tb_strip
	@test -n "$(STRIP_CASES)" || (echo "no strip vectors in tests/cases/strip"; exit 1)
	@status=0; \
	for run in $(STRIP_RUNS); do \
	  case_name=$${run%+*}; \
	  options=+vectors=tests/cases/strip/$$case_name.vec; \
	  [ "$$run" = "$$case_name" ] || options="$$options +$${run##*+}"; \
	  log=$(STRIP_BUILD)/unit/$$run.log; \
	  $(STRIP_BUILD)/unit/tb_strip $$options > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-20s exit %d  %s  %s\n' $$run $$code "$$(grep ' cycles, ' $$log)" "$$last"; \
	  [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

unit-strip-fourstate: $(STRIP_BUILD)/fourstate.f
	@test -n "$(STRIP_CASES)" || (echo "no strip vectors in tests/cases/strip"; exit 1)
	@status=0; \
	for case_name in $(STRIP_CASES); do \
	  log=$(STRIP_BUILD)/fourstate_$$case_name.log; \
	  $(STRIP_FOURSTATE) +vectors=tests/cases/strip/$$case_name.vec > $$log 2>&1; \
	  code=$$?; \
	  last=$$(tail -n 1 $$log); \
	  printf '%-20s exit %d  %s\n' $$case_name $$code "$$last"; \
	  [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

synth-strip:
	mkdir -p $(STRIP_BUILD)/trial
	$(STRIP_TRIAL_SYNTH)
