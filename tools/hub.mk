# simulator and synthesis commands behind the hub targets of mk/hub.mk

HUB_SIMULATE = poppy sim -f $(HUB_BUILD)/files.f --top hub_bench --seed $(HUB_SEED)

# $(1) module
hub_lint = poppy verilate --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM -DFUNCTIONAL \
  --top-module $(1) $(HUB_RTL) $(HUB_GATE_MODEL) $(HUB_SRAM_MODELS)

# $(1) module; prints the closing cell, area and slack note
hub_trial_synth = gatesyn --top $(1) --threads 2 --period 6250 \
  $(addprefix --lib ,$(HUB_LIBERTY)) --lef $(HUB_TECH_LEF) --same-polarity \
  -o $(HUB_BUILD)/trial/$(1).v $(HUB_RTL) > $(HUB_BUILD)/trial/$(1).log 2>&1 \
  && grep -E 'FLOW-04[012]' $(HUB_BUILD)/trial/$(1).log | sed "s/^/$(1): /" \
  || (tail -n 20 $(HUB_BUILD)/trial/$(1).log; exit 1)
