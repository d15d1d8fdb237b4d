# clock arrival at every sink of both levels, after the tree and after routing
ARRIVALS_DIR ?= build/clock-arrivals
ARRIVALS_LEVELS := fex_group noatak_fex
ARRIVALS_STAGES := cts final
ARRIVALS_CORNERS := slow fast
# databases after the tree, routed databases with their extraction, and the partition's views for the top
ARRIVALS_TREE ?= $(PNR_DIR)
ARRIVALS_ROUTED ?= $(LAYOUT_DIR)
ARRIVALS_VIEWS ?= $(group_dir)

TARGETS += clock-arrivals clock-arrivals-bad

.PHONY: clock-arrivals clock-arrivals-bad clock-arrivals-sums

clock-arrivals-sums:

arrivals_db_cts = $(ARRIVALS_TREE)/$(1)/cts.odb
arrivals_db_final = $(ARRIVALS_ROUTED)/$(1)/final.odb
arrivals_spef_cts =
arrivals_spef_final = $(ARRIVALS_ROUTED)/$(1)/final.spef
arrivals_views_fex_group =
arrivals_views_noatak_fex = $(ARRIVALS_VIEWS)/fex_group.lef $(foreach corner,slow typ fast,$(ARRIVALS_VIEWS)/fex_group_$(corner).lib)
arrivals_block_fex_group =
arrivals_block_noatak_fex = BLOCK_LEF=$(ARRIVALS_VIEWS)/fex_group.lef BLOCK_LIB=$(ARRIVALS_VIEWS)/fex_group_CORNER.lib
arrivals_inputs = $(call arrivals_db_$(2),$(1)) $(call arrivals_spef_$(2),$(1)) $(arrivals_views_$(1))
arrivals_settings := $(foreach level,$(ARRIVALS_LEVELS),--settings flow/settings/$(level).tcl)

# A session is redone when the content of what it reads changes. The
# databases are named in recipes only, so that reading a layout never starts
# one of its stages. The flow's variables are read when the recipes run,
# since this file is included ahead of the flow's.
# $(1) level, $(2) stage
define arrivals_stage
$(ARRIVALS_DIR)/$(1)_$(2).sum: clock-arrivals-sums
	@for file in $$(call arrivals_inputs,$(1),$(2)); do \
	  test -f $$$$file || { echo "$$$$file: missing"; exit 1; }; done
	@$$(call content_sum,$$@,$$(call arrivals_inputs,$(1),$(2)) $$(sdc_$(1)) flow/settings/$(1).tcl \
	  flow/clock_arrivals.tcl $$(layout_scripts))

$(foreach corner,$(ARRIVALS_CORNERS),$(ARRIVALS_DIR)/$(1)_$(2)_$(corner).tsv): \
  $(ARRIVALS_DIR)/$(1)_$(2)_%.tsv: $(ARRIVALS_DIR)/$(1)_$(2).sum
	$$(call layout_env,$(1)) $$(arrivals_block_$(1)) CORNER=$$* ARRIVALS_STAGE=$(2) \
	  ARRIVALS_DB=$$(call arrivals_db_$(2),$(1)) $$(if $$(call arrivals_spef_$(2),$(1)),ARRIVALS_SPEF=$$(call arrivals_spef_$(2),$(1))) \
	  ARRIVALS_TSV=$$@ $$(call layout_tool,flow/clock_arrivals.tcl,$(ARRIVALS_DIR)/$(1)_$(2)_$$*.log)
endef
$(foreach level,$(ARRIVALS_LEVELS),$(foreach stage,$(ARRIVALS_STAGES),$(eval $(call arrivals_stage,$(level),$(stage)))))

arrivals_tables := $(foreach level,$(ARRIVALS_LEVELS),$(foreach stage,$(ARRIVALS_STAGES),\
  $(foreach corner,$(ARRIVALS_CORNERS),$(ARRIVALS_DIR)/$(level)_$(stage)_$(corner).tsv)))

clock-arrivals: $(arrivals_tables)
	python3 scripts/check_clock_arrivals.py $(arrivals_tables) $(arrivals_settings) > $(ARRIVALS_DIR)/check.log; \
	  status=$$?; cat $(ARRIVALS_DIR)/check.log; exit $$status

# the partition after the tree with its first memory's A_CLK 0.3 ns later, whose advance the check must refuse
arrivals_bad_dir := $(ARRIVALS_DIR)/bad

clock-arrivals-bad: $(ARRIVALS_DIR)/fex_group_cts_slow.tsv
	mkdir -p $(arrivals_bad_dir)
	rm -f $(arrivals_bad_dir)/pin
	awk -F'\t' -v OFS='\t' -v pin=$(arrivals_bad_dir)/pin 'NR > 1 && $$7 == "memory" && $$6 ~ /\/A_CLK$$/ && !done { \
	  $$11 = sprintf("%.4f", $$11 + 0.3); $$12 = sprintf("%.4f", $$12 + 0.3); print $$6 > pin; done = 1 } { print }' \
	  $< > $(arrivals_bad_dir)/fex_group_cts_slow.tsv
	@test -s $(arrivals_bad_dir)/pin || { echo "$@: no memory clock pin in $<"; exit 1; }
	python3 scripts/check_clock_arrivals.py $(arrivals_bad_dir)/fex_group_cts_slow.tsv $(arrivals_settings) \
	  > $(arrivals_bad_dir)/check.log 2>&1; status=$$?; pin=$$(cat $(arrivals_bad_dir)/pin); \
	  grep '^FAIL' $(arrivals_bad_dir)/check.log; \
	  if [ $$status -eq 0 ] || ! grep '^FAIL' $(arrivals_bad_dir)/check.log | grep -qF "memory $$pin: arrival"; then \
	    echo "$@: the late memory clock at $$pin was not refused"; exit 1; fi
