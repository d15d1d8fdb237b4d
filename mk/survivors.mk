# unit benches and equivalence proofs for the mutants that the top-level testbench leaves alive

SURVIVORS := tests/unit/survivors
SURVIVORS_BUILD := build/unit-survivors
SURVIVORS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# bench, the RTL files it takes and the kit models
SURVIVOR_BENCHES := tb_iso_clamp tb_readout_framer tb_hit_buffer

SURVIVOR_RTL_tb_iso_clamp := noatak_pkg.sv iso_clamp.sv
SURVIVOR_RTL_tb_readout_framer := noatak_pkg.sv clock_gate.sv readout_framer.sv
SURVIVOR_RTL_tb_hit_buffer := noatak_pkg.sv clock_gate.sv sram_2p_256x32.sv hit_buffer.sv

SURVIVOR_MODELS_tb_readout_framer := tests/unit/strip/clock_gate_cell.sv
SURVIVOR_MODELS_tb_hit_buffer := \
  tests/unit/strip/clock_gate_cell.sv \
  $(SURVIVORS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SURVIVORS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# mutant and the bench that must catch it
SURVIVOR_CAUGHT := \
  iso_clamp_hit_lost:tb_iso_clamp \
  readout_framer_skid_reset:tb_readout_framer \
  hit_buffer_epoch_empty:tb_hit_buffer


# $(1) bench, $(2) RTL folder, $(3) build folder
survivor_build = ( rm -rf $(3) && mkdir -p $(3) && \
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module $(1) -Mdir $(3) -o $(1) \
  $(addprefix $(2)/,$(SURVIVOR_RTL_$(1))) $(SURVIVOR_MODELS_$(1)) $(SURVIVORS)/$(1).sv \
  > $(3)/build.log 2>&1 || { tail -n 30 $(3)/build.log; exit 1; } )

# $(1) bench, $(2) build folder; passes on exit 0 with BENCH PASS as the last line
survivor_run = ( timeout 120 $(2)/$(1) > $(2)/run.log 2>&1; \
  code=$$?; last=$$(grep -v '^- ' $(2)/run.log | tail -n 1); \
  [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] )

TARGETS += unit-survivors unit-survivors-bad prove-survivors prove-survivors-bad prove-survivors-open

.PHONY: unit-survivors unit-survivors-bad prove-survivors prove-survivors-bad prove-survivors-open

unit-survivors:
	@command -v verilator > /dev/null || (echo "verilator not found"; exit 1)
	@status=0; \
	$(foreach bench,$(SURVIVOR_BENCHES), \
	  build=$(SURVIVORS_BUILD)/rtl/$(bench); \
	  if $(call survivor_build,$(bench),rtl,$$build); then \
	    if $(call survivor_run,$(bench),$$build); then \
	      printf '%-20s pass\n' $(bench); \
	    else \
	      printf '%-20s FAIL  %s\n' $(bench) "$$(grep -m 1 -E 'ERROR|Error|FAIL' $$build/run.log)"; status=1; \
	    fi; \
	  else \
	    printf '%-20s build failed\n' $(bench); status=1; \
	  fi;) \
	exit $$status

# A mutant counts as caught only when its bench builds and then fails.
unit-survivors-bad:
	@command -v verilator > /dev/null || (echo "verilator not found"; exit 1)
	@status=0; \
	$(foreach pair,$(SURVIVOR_CAUGHT), \
	  mutant=$(word 1,$(subst :, ,$(pair))); bench=$(word 2,$(subst :, ,$(pair))); \
	  build=$(SURVIVORS_BUILD)/$$mutant; \
	  rm -rf $$build && mkdir -p $$build && cp -r rtl $$build/rtl; \
	  if ! patch -s -p1 -d $$build < $(SURVIVORS)/mutants/$$mutant.patch; then \
	    printf '%-28s patch failed\n' $$mutant; status=1; \
	  elif ! $(call survivor_build,$(word 2,$(subst :, ,$(pair))),$$build/rtl,$$build/sim); then \
	    printf '%-28s build failed\n' $$mutant; status=1; \
	  elif $(call survivor_run,$(word 2,$(subst :, ,$(pair))),$$build/sim); then \
	    printf '%-28s NOT caught by %s\n' $$mutant $$bench; status=1; \
	  else \
	    printf '%-28s caught by %-18s %s\n' $$mutant $$bench "$$(grep -m 1 -E 'ERROR|Error|FAIL' $$build/sim/run.log)"; \
	  fi;) \
	exit $$status


# proof folder: the RTL, the mutated module renamed beside it, the miter and its script
SURVIVOR_PROOF_RTL_peak_finder := noatak_pkg.sv peak_finder.sv
SURVIVOR_PROOF_RTL_trigger_matcher := noatak_pkg.sv clock_gate.sv trigger_matcher.sv
SURVIVOR_PROOF_MODELS_trigger_matcher := tests/unit/strip/clock_gate_cell.sv

# folder name, module, patch
SURVIVOR_PROVE := \
  peak_finder:peak_finder:$(SURVIVORS)/mutants/peak_finder_dead_time.patch
# The snapshot bank's proof has not closed (k-induction fails on the item
# queue, PDR ran 15 minutes without an answer), so it stands apart as an open
# item and is not part of prove-survivors.
SURVIVOR_PROVE_OPEN := \
  trigger_matcher:trigger_matcher:$(SURVIVORS)/mutants/trigger_matcher_snapshot_due.patch
SURVIVOR_PROVE_BAD := \
  peak_finder_bad:peak_finder:$(SURVIVORS)/proofs/peak_finder_bad.patch

# $(1) folder name, $(2) module, $(3) patch; the status is that of sby, 0 only for a closed proof
survivor_prove = ( folder=$(SURVIVORS_BUILD)/proofs/$(1) && rm -rf $$folder && mkdir -p $$folder/gate && \
  cp -r rtl $$folder/gate/rtl && patch -s -p1 -d $$folder/gate < $(3) && \
  sed 's/^module $(2)\b/module $(2)_mutant/' $$folder/gate/rtl/$(2).sv > $$folder/$(2)_mutant.sv && \
  cp $(addprefix rtl/,$(SURVIVOR_PROOF_RTL_$(2))) $(SURVIVOR_PROOF_MODELS_$(2)) \
    $(SURVIVORS)/proofs/$(2)_miter.sv $(SURVIVORS)/proofs/$(2).sby $$folder/ && \
  cd $$folder && timeout 1200 sby -f $(2).sby > sby.log 2>&1 )

survivor_verdict = $$(grep -m 1 -E 'DONE \(' $(SURVIVORS_BUILD)/proofs/$(1)/sby.log | sed 's/.*DONE/DONE/')

prove-survivors prove-survivors-open:
	@command -v sby > /dev/null || (echo "sby not found"; exit 1)
	@status=0; \
	$(foreach item,$(if $(filter prove-survivors-open,$@),$(SURVIVOR_PROVE_OPEN),$(SURVIVOR_PROVE)), \
	  name=$(word 1,$(subst :, ,$(item))); \
	  if $(call survivor_prove,$(word 1,$(subst :, ,$(item))),$(word 2,$(subst :, ,$(item))),$(word 3,$(subst :, ,$(item)))); then \
	    printf '%-20s proved  %s\n' $$name "$(call survivor_verdict,$(word 1,$(subst :, ,$(item))))"; \
	  else \
	    printf '%-20s NOT proved  %s\n' $$name "$(call survivor_verdict,$(word 1,$(subst :, ,$(item))))"; status=1; \
	  fi;) \
	exit $$status

# each bad input must end in a failed proof with a counterexample
prove-survivors-bad:
	@command -v sby > /dev/null || (echo "sby not found"; exit 1)
	@status=0; \
	$(foreach item,$(SURVIVOR_PROVE_BAD), \
	  name=$(word 1,$(subst :, ,$(item))); \
	  $(call survivor_prove,$(word 1,$(subst :, ,$(item))),$(word 2,$(subst :, ,$(item))),$(word 3,$(subst :, ,$(item)))); \
	  verdict="$(call survivor_verdict,$(word 1,$(subst :, ,$(item))))"; \
	  if echo "$$verdict" | grep -q 'DONE .FAIL'; then \
	    printf '%-20s failed as it must  %s\n' $$name "$$verdict"; \
	  else \
	    printf '%-20s did not fail  %s\n' $$name "$$verdict"; status=1; \
	  fi;) \
	exit $$status
