# pictures of both levels with their cells coloured by unit, committed in doc/figures
FIGURE_LAYOUT_DIR ?= build/layout
FIGURE_STAGE ?= final
FIGURE_GROUP_LEF ?= $(FIGURE_LAYOUT_DIR)/fex_group/fex_group.lef
figure_lefs = $(foreach lef,$(layout_lefs) $(FIGURE_GROUP_LEF),--lef $(lef))
figure_width_noatak_fex := 1000
figure_width_fex_group := 800

TARGETS += figures

.PHONY: figures

figures: doc/figures/noatak_fex_units.png doc/figures/fex_group_units.png

# The pictures read the layout files as they stand. The partition's LEF is no
# prerequisite, because its rule would run the layout flow again.
doc/figures/%_units.png: $(FIGURE_LAYOUT_DIR)/%/$(FIGURE_STAGE).def scripts/layout_picture.py scripts/readers.py
	python3 scripts/layout_picture.py --def $< $(figure_lefs) --width $(figure_width_$*) --out $@

# the top's clock gates with the flops behind each of them
TARGETS += gate-picture gate-picture-bad

.PHONY: gate-picture gate-picture-bad

figures: doc/figures/noatak_fex_clock_gates.png

gate-picture: doc/figures/noatak_fex_clock_gates.png

doc/figures/noatak_fex_clock_gates.png: $(FIGURE_LAYOUT_DIR)/noatak_fex/$(FIGURE_STAGE).def scripts/gate_picture.py scripts/layout_picture.py scripts/readers.py
	python3 scripts/gate_picture.py --def $< $(figure_lefs) --out $@

# A gate whose output pin is cut from its net clocks no flop and must stop the picture.
gate_picture_bad_dir := build/gate-picture-bad
gate-picture-bad: $(FIGURE_LAYOUT_DIR)/noatak_fex/$(FIGURE_STAGE).def
	mkdir -p $(gate_picture_bad_dir)
	sed 's/( u_raw_request_gate\.u_cell GCLK )/( u_raw_request_gate.u_cell GCLK_open )/' $< > $(gate_picture_bad_dir)/cut.def
	grep -q "u_raw_request_gate.u_cell GCLK_open" $(gate_picture_bad_dir)/cut.def
	if python3 scripts/gate_picture.py --def $(gate_picture_bad_dir)/cut.def $(figure_lefs) \
	    --out $(gate_picture_bad_dir)/cut.png > $(gate_picture_bad_dir)/cut.log 2>&1; then \
	  echo "gate-picture-bad: the cut gate was not refused"; exit 1; fi
	grep "FAIL u_raw_request_gate.u_cell clocks no flop" $(gate_picture_bad_dir)/cut.log
