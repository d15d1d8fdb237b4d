# unit bench of the control side in Poppy; each run must exit 0 and end on BENCH PASS
.PHONY: unit-control

unit-control: control-files
	@status=0; \
	for test in $(CONTROL_TESTS); do \
	  log=$(CONTROL_BUILD)/unit_$$test.log; \
	  poppy sim -f $(CONTROL_BUILD)/control.f --top tb_control --seed $(CONTROL_SEED) +test=$$test > $$log 2>&1; \
	  code=$$?; \
	  last=$$(tail -n 1 $$log); \
	  grep -v -i warning $$log | grep -v '^ ' | grep -v 'BENCH PASS' | sed "s/^/$$test: /"; \
	  printf '%-10s exit %d  %s\n' $$test $$code "$$last"; \
	  [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

TARGETS += unit-control
