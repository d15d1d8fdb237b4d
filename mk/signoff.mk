# the whole sign-off from a clean checkout: both levels to GDS, the sign-off
# command at each level, and the project's own checks on the final layout
SIGNOFF_STEPS := signoff-group signoff-top checks checks-bad flow-check flow-check-bad netsim netsim-bad \
  equiv equiv-bad flat-timing upf-check upf-check-bad ir-check ir-check-bad
SIGNOFF_LOG := build/signoff/steps
HANDOFF_DIR := build/handoff

TARGETS += signoff signoff-group signoff-top handoff

.PHONY: signoff signoff-group signoff-top handoff

signoff: layout
	@mkdir -p $(SIGNOFF_LOG); failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOG)/$$step.log 2>&1; then echo "PASS  $$step"; \
	  else echo "FAIL  $$step"; tail -n 20 $(SIGNOFF_LOG)/$$step.log; failed="$$failed $$step"; fi; \
	done; \
	grep -h "^SIGNOFF" $(SIGNOFF_LOG)/signoff-group.log $(SIGNOFF_LOG)/signoff-top.log; \
	$(MAKE) --no-print-directory handoff > $(SIGNOFF_LOG)/handoff.log 2>&1 || failed="$$failed handoff"; \
	[ -z "$$failed" ] || { echo "failed steps:$$failed"; exit 1; }

# the partition first, since the top's check of levels reads the partition's run
signoff-group: $(group_dir)/fex_group.gds
	signoff run signoff/fex_group.toml --out build/signoff/fex_group

signoff-top: $(top_dir)/noatak_fex.gds
	signoff run signoff/noatak_fex.toml --out build/signoff/noatak_fex

# views for the chip's integration, each level in a folder of its own
handoff: $(group_dir)/fex_group.gds $(top_dir)/noatak_fex.gds $(group_views)
	mkdir -p $(HANDOFF_DIR)/fex_group $(HANDOFF_DIR)/noatak_fex
	cp $(group_dir)/fex_group.gds $(group_dir)/fex_group.lef $(group_dir)/fex_group_*.lib $(HANDOFF_DIR)/fex_group/
	cp $(group_dir)/final.v $(HANDOFF_DIR)/fex_group/fex_group.v
	cp $(group_dir)/final.def $(HANDOFF_DIR)/fex_group/fex_group.def
	cp $(top_dir)/noatak_fex.gds $(HANDOFF_DIR)/noatak_fex/
	cp $(top_dir)/final.v $(HANDOFF_DIR)/noatak_fex/noatak_fex.v
	cp $(top_dir)/final.def $(HANDOFF_DIR)/noatak_fex/noatak_fex.def
	cp constraints/fex_group*.sdc $(HANDOFF_DIR)/fex_group/
	cp constraints/noatak_fex*.sdc $(HANDOFF_DIR)/noatak_fex/
	cp upf/*.upf $(HANDOFF_DIR)/noatak_fex/ 2>/dev/null || { echo "handoff: no UPF in upf/"; exit 1; }
	for level in fex_group noatak_fex; do \
	  for spef in build/signoff/$$level/parasitics/*.spef; do \
	    [ -f $$spef ] || { echo "handoff: no SPEF of $$level, which make signoff-$$level extracts"; exit 1; }; \
	    cp $$spef $(HANDOFF_DIR)/$$level/$$level.$$(basename $$spef); \
	  done; \
	done
