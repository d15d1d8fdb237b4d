# tool commands live in tools/, build steps by area in mk/
include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: $(sort $(TARGETS))"
