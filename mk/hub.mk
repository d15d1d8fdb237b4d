# readout hub: unit bench against the reference model, lint and trial synthesis

HUB_BUILD := build/hub
HUB_SEED ?= 1

HUB_MODULES := timestamp hit_merge hit_buffer trigger_matcher raw_collect readout_framer

HUB_RTL := \
  rtl/noatak_pkg.sv \
  rtl/clock_gate.sv \
  rtl/sram_2p_256x32.sv \
  $(addprefix rtl/,$(addsuffix .sv,$(HUB_MODULES)))

HUB_SRAM_MODELS := \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# the clock-gate cell's two-state stand-in, for simulation and lint
HUB_GATE_MODEL := tests/unit/strip/clock_gate_cell.sv

# the groups' raw ports are the bench's own stand-ins
HUB_UNIT_SOURCES := \
  $(HUB_RTL) \
  $(HUB_GATE_MODEL) \
  tests/unit/hub/raw_port_stub.sv \
  tests/unit/hub/hub_bench.sv

HUB_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HUB_LIBERTY := \
  $(HUB_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(HUB_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
HUB_TECH_LEF := $(HUB_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef

TARGETS += unit-hub lint-hub trial-hub

.PHONY: unit-hub lint-hub trial-hub

$(HUB_BUILD)/files.f: $(HUB_UNIT_SOURCES) mk/hub.mk
	mkdir -p $(HUB_BUILD)
	printf '%s\n' -DFUNCTIONAL $(HUB_UNIT_SOURCES) $(HUB_SRAM_MODELS) > $@

# every case is checked against model/top.py; the run fails on any miss
unit-hub: $(HUB_BUILD)/files.f
	python3 tests/unit/hub/run_cases.py --simulate "$(HUB_SIMULATE)" --build $(HUB_BUILD) --seed $(HUB_SEED)

lint-hub: $(HUB_RTL)
	@status=0; \
	for module in $(HUB_MODULES); do \
	  $(call hub_lint,$$module) || status=1; \
	done; \
	exit $$status

# each hub module alone, one period for every path
trial-hub: $(HUB_RTL)
	mkdir -p $(HUB_BUILD)/trial
	@status=0; \
	for module in $(HUB_MODULES); do \
	  $(call hub_trial_synth,$$module) || status=1; \
	done; \
	exit $$status
