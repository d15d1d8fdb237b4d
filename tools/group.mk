# simulator and synthesis commands behind the fex_group targets of mk/group.mk

# the partition's own clock gates, with the two-state stand-in of the cell
GROUP_GATE_SOURCES := rtl/clock_gate.sv tests/unit/strip/clock_gate_cell.sv

# $(1) RTL folder, $(2) build folder
group_sim_build = poppy verilate --binary --timing -j 2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module tb_group \
  -Mdir $(2) $(patsubst rtl/%,$(1)/%,$(GROUP_UNIT_SOURCES) $(GROUP_GATE_SOURCES))

GROUP_SIM_BUILD = $(call group_sim_build,rtl,$(GROUP_BUILD)/unit)

GROUP_LINT = poppy verilate --lint-only -Wall -Wno-fatal -DFUNCTIONAL \
  --top-module fex_group -y rtl $(GROUP_RTL) rtl/fex_strip.sv $(GROUP_SRAM_MODELS) \
  $(addprefix -v ,$(GROUP_CELL_MODELS))

# strips stay boxes, one period for every path, two threads
GROUP_TRIAL_SYNTH = gatesyn --top fex_group --blackbox fex_strip --threads 2 \
  --period 6250 $(addprefix --lib ,$(GROUP_LIBERTY)) --lef $(GROUP_TECH_LEF) \
  --same-polarity -o $(GROUP_BUILD)/trial/fex_group.v $(GROUP_RTL) rtl/clock_gate.sv rtl/fex_strip.sv \
  > $(GROUP_BUILD)/trial/synth.log 2>&1 \
  || (tail -n 30 $(GROUP_BUILD)/trial/synth.log; exit 1); \
  grep -E 'FLOW-04[046]' $(GROUP_BUILD)/trial/synth.log
