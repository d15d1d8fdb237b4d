# REVISION tie pairs of the routed top, each bit movable in metal alone
REVISION_PAIRS_DIR := build/revision-pairs
REVISION_PAIRS_OUT ?= $(REVISION_PAIRS_DIR)
REVISION_PAIRS_DEF ?= $(LAYOUT_DIR)/noatak_fex/final.def
REVISION_PAIRS_LEFS ?= $(layout_lefs) $(LAYOUT_DIR)/fex_group/fex_group.lef

TARGETS += revision-pairs-check revision-pairs-check-bad

.PHONY: revision-pairs-check revision-pairs-check-bad

revision_pairs = python3 scripts/revision_pairs.py --def $(1) $(foreach lef,$(REVISION_PAIRS_LEFS),--lef $(lef))
revision_pairs_bad_dir = $(REVISION_PAIRS_OUT)/bad

revision-pairs-check:
	mkdir -p $(REVISION_PAIRS_OUT)
	$(call revision_pairs,$(REVISION_PAIRS_DEF)) --report $(REVISION_PAIRS_OUT)/free_tracks.json

# a copy with a wire of a new net across the free track of the lowest free
# bit, which the check must refuse for that bit
revision-pairs-check-bad:
	mkdir -p $(revision_pairs_bad_dir)
	$(call revision_pairs,$(REVISION_PAIRS_DEF)) --block $(revision_pairs_bad_dir)/blocked.def \
	  > $(revision_pairs_bad_dir)/block.log 2>&1 || { tail -n 3 $(revision_pairs_bad_dir)/block.log; exit 1; }
	@grep '^blocked bit' $(revision_pairs_bad_dir)/block.log
	@bit=$$(sed -n 's/^blocked bit \([0-9]*\):.*/\1/p' $(revision_pairs_bad_dir)/block.log); \
	  $(call revision_pairs,$(revision_pairs_bad_dir)/blocked.def) > $(revision_pairs_bad_dir)/blocked.log 2>&1; \
	  status=$$?; grep "^FAIL  bit $$bit:" $(revision_pairs_bad_dir)/blocked.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL  bit $$bit: .* is taken, .* revision_block" $(revision_pairs_bad_dir)/blocked.log; then \
	    echo "$@: the taken track of bit $$bit was not refused"; exit 1; fi
