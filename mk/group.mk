# fex_group partition: unit bench, lint and trial synthesis

GROUP_BUILD := build/group

GROUP_RTL := \
  rtl/noatak_pkg.sv \
  rtl/sram_1p_64x64.sv \
  rtl/sram_2p_256x32.sv \
  rtl/ring_buffer.sv \
  rtl/group_raw_port.sv \
  rtl/group_hit_merge.sv \
  rtl/group_bist.sv \
  rtl/fex_group.sv

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

GROUP_SRAM_MODELS := \
  $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# the clock gate cell, used inside the strip
GROUP_CELL_MODELS := \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# the strip is replaced by the bench's own stand-in
GROUP_UNIT_SOURCES := \
  $(GROUP_RTL) \
  tests/unit/group/fex_strip.sv \
  tests/unit/group/tb_group.sv \
  $(GROUP_SRAM_MODELS)

GROUP_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GROUP_LIBERTY := \
  $(GROUP_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(GROUP_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(GROUP_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
GROUP_TECH_LEF := $(GROUP_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef

TARGETS += unit-group lint-group trial-group

.PHONY: unit-group lint-group trial-group

unit-group: $(GROUP_BUILD)/unit/Vtb_group
	$(GROUP_BUILD)/unit/Vtb_group

$(GROUP_BUILD)/unit/Vtb_group: $(GROUP_UNIT_SOURCES)
	mkdir -p $(GROUP_BUILD)
	$(GROUP_SIM_BUILD)

lint-group: $(GROUP_RTL) rtl/fex_strip.sv
	$(GROUP_LINT)

# group without its strips, which stay as boxes
trial-group: $(GROUP_RTL) rtl/fex_strip.sv
	mkdir -p $(GROUP_BUILD)/trial
	$(GROUP_TRIAL_SYNTH)
