# the whole sign-off from a clean checkout: both levels to GDS, the sign-off
# command at each level, the project's own checks on the final layout, and
# the hand-off views with their checks
SIGNOFF_STEPS := signoff-group signoff-top power-window-check power-window-check-bad checks checks-bad flow-check flow-check-bad netsim netsim-bad \
  equiv equiv-bad flat-timing flat-boundary flat-boundary-bad upf-check upf-check-bad ir-check ir-check-bad \
  handoff handoff-check handoff-check-bad view-check view-check-bad lef-compare lef-compare-bad \
  bench-netlist-counters bench-counters-old revision-pairs-check revision-pairs-check-bad clock-arrivals clock-arrivals-bad
SIGNOFF_LOG := build/signoff/steps

TARGETS += signoff signoff-group signoff-top

.PHONY: signoff signoff-group signoff-top

signoff: layout
	@mkdir -p $(SIGNOFF_LOG); failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOG)/$$step.log 2>&1; then echo "PASS  $$step"; \
	  else echo "FAIL  $$step"; tail -n 20 $(SIGNOFF_LOG)/$$step.log; failed="$$failed $$step"; fi; \
	done; \
	grep -h "^SIGNOFF" $(SIGNOFF_LOG)/signoff-group.log $(SIGNOFF_LOG)/signoff-top.log; \
	[ -z "$$failed" ] || { echo "failed steps:$$failed"; exit 1; }

# the partition first, since the top's check of levels reads the partition's run
signoff-group: $(group_copies)
	signoff run signoff/fex_group.toml --out build/signoff/fex_group

signoff-top: $(top_dir)/noatak_fex.gds
	signoff run signoff/noatak_fex.toml --out build/signoff/noatak_fex
