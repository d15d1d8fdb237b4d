# the continuous-integration run: each step is counted, and all must pass
CI_STEPS := ci-doc ci-units ci-function-group ci-function-top ci-synth ci-layout-group ci-layout-top \
  ci-flow-check ci-equiv ci-early ci-floorplan-check ci-checks ci-netsim
CI_LOG := build/ci

TARGETS += ci

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_LOG); passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOG)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "FAIL $$step"; tail -n 40 $(CI_LOG)/$$step.log; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-doc:
	python3 -m docutils --halt=warning doc/specification.rst /dev/null
	python3 -m docutils --halt=warning doc/interface.rst /dev/null
	python3 -m docutils --halt=warning doc/design_review.rst /dev/null
	python3 -m docutils --halt=warning doc/integration.rst /dev/null
	python3 -m docutils --halt=warning README.rst /dev/null

ci-units: unit-strip unit-group unit-hub unit-control unit-survivors unit-survivors-bad unit-faults-bad prove-survivors prove-survivors-bad \
  bench-extra bench-extra-bad bench-extra-simulator bench-extra-simulator-bad

ci-function-group:
	signoff run signoff/fex_group.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci-fex_group

ci-function-top:
	signoff run signoff/noatak_fex.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci-noatak_fex

ci-synth: synth cell-report

ci-layout-group: layout-group

ci-layout-top: layout-top

ci-early: layout-early

ci-floorplan-check: layout-check layout-check-bad

# the routed levels against the gate: constraints, macros, supplies, routes, DRC and slack
ci-flow-check:
	$(MAKE) --no-print-directory flow-check-bad
	$(MAKE) --no-print-directory flow-check

# the last netlist of the flow at each level against the RTL
ci-equiv: equiv equiv-bad

ci-checks:
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory checks-bad

ci-netsim:
	$(MAKE) --no-print-directory netsim
	$(MAKE) --no-print-directory netsim-bad
	$(MAKE) --no-print-directory bench-netlist-counters bench-counters-old
