# simulator and synthesis commands behind the fex_strip targets of mk/strip.mk

# $(1) RTL folder, $(2) build folder
strip_sim_build = poppy verilate --binary --timing --assert -j 2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module tb_strip \
  -Mdir $(2) -o tb_strip $(patsubst rtl/%,$(1)/%,$(STRIP_TWO_STATE_SOURCES))

STRIP_SIM_BUILD = $(call strip_sim_build,rtl,$(STRIP_BUILD)/unit)

STRIP_FOURSTATE = poppy sim -f $(STRIP_BUILD)/fourstate.f --top tb_strip --seed $(STRIP_SEED)

# one strip alone, one period for every path, two threads
STRIP_TRIAL_SYNTH = gatesyn --top fex_strip --threads 2 --period 6250 \
  $(addprefix --lib ,$(STRIP_LIBERTY)) --lef $(STRIP_TECH_LEF) --same-polarity \
  -o $(STRIP_BUILD)/trial/fex_strip.v $(STRIP_RTL) > $(STRIP_BUILD)/trial/synth.log 2>&1 \
  || (tail -n 30 $(STRIP_BUILD)/trial/synth.log; exit 1); \
  grep -E 'FLOW-04[046]' $(STRIP_BUILD)/trial/synth.log
