# cells per unit against the plan's budgets, and the early constraint check on each netlist
TARGETS += cell-report synth-early

.PHONY: cell-report synth-early
cell-report: $(foreach level,$(SYNTH_LEVELS),build/synth/$(level)/cell_report.txt)
	cat $^

build/synth/%/cell_report.txt: build/synth/%/synth.v scripts/cell_report.py
	python3 scripts/cell_report.py --level $* $< > $@

synth-early: $(foreach level,$(SYNTH_LEVELS),build/synth/$(level)/synth.v)
	for level in $(SYNTH_LEVELS); do \
	  signoff run signoff/$$level.toml --early build/synth/$$level/synth.v || exit 1; \
	done
