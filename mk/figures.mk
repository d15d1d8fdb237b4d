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
