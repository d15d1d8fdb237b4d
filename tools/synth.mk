# synthesis of each level at the slow corner
SYNTH_LEVELS := fex_group noatak_fex
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

TARGETS += synth

.PHONY: synth
synth: $(foreach level,$(SYNTH_LEVELS),build/synth/$(level)/synth.v)

build/synth/%/synth.v: designs/%.json tools/synth.tcl constraints/%.sdc $(wildcard rtl/*.sv)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl $* $(call design_files,$*) > $(@D)/synth.log 2>&1 \
	  || (tail -n 30 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-04[06]' $(@D)/synth.log || true
