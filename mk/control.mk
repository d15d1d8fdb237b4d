# control side: unit bench sources and lint of the whole top
CONTROL_BUILD := build/control
CONTROL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CONTROL_RTL := \
  rtl/noatak_pkg.sv \
  rtl/sync_2ff.sv \
  rtl/reset_sync.sv \
  rtl/clock_gate.sv \
  rtl/sram_1p_64x64.sv \
  rtl/sram_2p_256x32.sv \
  rtl/iso_clamp.sv \
  rtl/reg_port.sv \
  rtl/power_seq.sv \
  rtl/revision_ties.sv \
  rtl/cfg_regs.sv \
  rtl/mbist_ctrl.sv
CONTROL_BENCH := \
  tests/unit/control/bist_standin.sv \
  tests/unit/control/tb_control.sv
CONTROL_MODELS := \
  $(CONTROL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(CONTROL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CONTROL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(CONTROL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CONTROL_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CONTROL_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
CONTROL_TESTS := handshake power bist
CONTROL_SEED ?= 1
CONTROL_TOP_RTL := rtl/noatak_pkg.sv $(filter-out rtl/noatak_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: control-files lint-top

control-files:
	mkdir -p $(CONTROL_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(CONTROL_RTL) $(CONTROL_BENCH) $(addprefix -v ,$(CONTROL_MODELS)) > $(CONTROL_BUILD)/control.f

# The kit's models are read as libraries and their own warnings are left out.
# Warnings in the project's RTL are listed, and the run fails on any error.
lint-top:
	mkdir -p $(CONTROL_BUILD)
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module noatak_fex \
	  $(CONTROL_TOP_RTL) $(addprefix -v ,$(CONTROL_MODELS)) > $(CONTROL_BUILD)/lint_top.log 2>&1; \
	  status=$$?; \
	  grep '^%' $(CONTROL_BUILD)/lint_top.log | grep -v '$(CONTROL_KIT)' || true; \
	  [ $$status -eq 0 ] && ! grep -q '^%Error' $(CONTROL_BUILD)/lint_top.log

TARGETS += lint-top
