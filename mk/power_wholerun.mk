# power of both levels over the whole workload run, as release 1.2's sign-off read it

WHOLERUN_DIR := build/power/wholerun

TARGETS += power-wholerun

.PHONY: power-wholerun

# Copies of the sign-off configurations without the power window. A run of
# the power check alone does not say PASS, so the top takes the partition's
# figure as the power of each instance rather than from its report.
power-wholerun:
	rm -rf $(WHOLERUN_DIR) && mkdir -p $(WHOLERUN_DIR)
	@for file in signoff/fex_group.toml signoff/noatak_fex_power.toml; do \
	  [ $$(grep -c -E '^(from_ns|to_ns) = ' $$file) -eq 2 ] || { echo "$@: $$file holds no power window"; exit 1; }; \
	done
	sed -E '/^(from_ns|to_ns) = /d' signoff/fex_group.toml > $(WHOLERUN_DIR)/fex_group.toml
	signoff run $(WHOLERUN_DIR)/fex_group.toml --only power --out $(WHOLERUN_DIR)/fex_group \
	  > $(WHOLERUN_DIR)/fex_group.log 2>&1 || { tail -n 20 $(WHOLERUN_DIR)/fex_group.log; exit 1; }
	group_mw=$$(python3 -c "import json; print(json.load(open('$(WHOLERUN_DIR)/fex_group/report.json'))['figures']['power_mw'])") && \
	{ sed -E '/^(from_ns|to_ns) = /d' signoff/noatak_fex_power.toml; echo "macro_mw.fex_group = $$group_mw"; } \
	  > $(WHOLERUN_DIR)/noatak_fex_power.toml
	sed 's#signoff/noatak_fex_power.toml#$(WHOLERUN_DIR)/noatak_fex_power.toml#' signoff/noatak_fex.toml \
	  > $(WHOLERUN_DIR)/noatak_fex.toml
	@grep -q '$(WHOLERUN_DIR)/noatak_fex_power.toml' $(WHOLERUN_DIR)/noatak_fex.toml \
	  || { echo "$@: the top's copy does not include the copy of its power settings"; exit 1; }
	signoff run $(WHOLERUN_DIR)/noatak_fex.toml --only power --out $(WHOLERUN_DIR)/noatak_fex \
	  > $(WHOLERUN_DIR)/noatak_fex.log 2>&1 || { tail -n 20 $(WHOLERUN_DIR)/noatak_fex.log; exit 1; }
	@grep -h -E '^(PASS|FAIL|OPEN) +power|note:' $(WHOLERUN_DIR)/fex_group.log $(WHOLERUN_DIR)/noatak_fex.log
	@python3 -c "import json; [print(n, 'power_mw', round(json.load(open('$(WHOLERUN_DIR)/' + n + '/report.json'))['figures']['power_mw'], 3)) for n in ('fex_group', 'noatak_fex')]"
