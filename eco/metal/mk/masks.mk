# Release 1.2 changes metal only on release 1.1's layouts, so every base layer
# must be as 1.1 drew it. The layers that differ are the masks to make again.
MASK_OLD_DIR ?= build/release-1.1
MASK_NEW_DIR ?= build/layout
MASK_CHECK_DIR ?= build/checks/masks
MASK_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_THREADS ?= 4

TARGETS += mask-list mask-list-bad

.PHONY: mask-list mask-list-bad

mask_gds = $(1)/$(2)/$(2).gds
mask_diff = python3 scripts/mask_diff.py --layers $(MASK_LAYERS) --threads $(MASK_THREADS)

mask-list: $(foreach level,$(LAYOUT_LEVELS),$(call mask_gds,$(MASK_OLD_DIR),$(level)) $(call mask_gds,$(MASK_NEW_DIR),$(level)))
	mkdir -p $(MASK_CHECK_DIR)
	status=0; for level in $(LAYOUT_LEVELS); do \
	  $(mask_diff) --old $(MASK_OLD_DIR)/$$level/$$level.gds --new $(MASK_NEW_DIR)/$$level/$$level.gds --top $$level \
	    --report $(MASK_CHECK_DIR)/$$level.txt --json $(MASK_CHECK_DIR)/$$level.json || status=1; \
	done; exit $$status

# the same comparison must refuse a copy of the partition with one cell moved by a site
mask_bad_dir := $(MASK_CHECK_DIR)/bad
mask-list-bad: $(call mask_gds,$(MASK_NEW_DIR),fex_group)
	mkdir -p $(mask_bad_dir)
	$(mask_diff) --new $< --top fex_group --moved-copy $(mask_bad_dir)/fex_group_moved.gds --move-x 0.48
	! cmp -s $< $(mask_bad_dir)/fex_group_moved.gds || { echo "mask-list-bad: no cell was moved"; exit 1; }
	$(mask_diff) --old $< --new $(mask_bad_dir)/fex_group_moved.gds --top fex_group \
	  --report $(mask_bad_dir)/moved.txt > $(mask_bad_dir)/moved.log 2>&1; \
	$(call expect_failure,$(mask_bad_dir)/moved.log,^FAIL  fex_group: base layers differ: .*Activ\.drawing 1/0)
