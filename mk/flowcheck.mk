# the gate on each level's final layout: macros, supplies, wires, router DRC, constraints and slack
FLOW_CHECK_DIR := build/flowcheck
FLOW_CHECK_LEVELS ?= $(LAYOUT_LEVELS)
FLOW_CHECK_STAGE ?= final
FLOW_CHECK_LAYOUT_DIR ?= $(LAYOUT_DIR)
FLOW_CHECK_PENDING ?= signoff/pending
FLOW_CHECK_THREADS := 2

flow_check_modes_fex_group := func shift bist
flow_check_modes_noatak_fex := func standby shift bist
flow_check_items := macros supply unrouted drc unmatched unconstrained setup hold
flow_check_mode_items := unmatched unconstrained

TARGETS += flow-check flow-check-bad $(addprefix flow-check-,$(LAYOUT_LEVELS))

.PHONY: flow-check flow-check-bad $(addprefix flow-check-,$(LAYOUT_LEVELS))

# $(1) level, $(2) folder, $(3) layout, $(4) mode, $(5) constraints, $(6) items
flow_check_session = mkdir -p $(2); rm -f $(2)/$(4).figures; \
  $(call layout_env,$(1)) NUM_CORES=$(FLOW_CHECK_THREADS) CHECK_DESIGN=$(3) CHECK_MODE=$(4) SDC=$(5) \
  CHECK_ITEMS="$(6)" CHECK_OUT=$(2) $(call layout_tool,flow/check_final.tcl,$(2)/$(4).log) > /dev/null

# $(1) level, $(2) folder, $(3) modes, $(4) items, $(5) open-items list, $(6) layout
flow_check_judge = python3 scripts/check_final.py judge --level $(1) --folder $(2) --modes "$(3)" --items "$(4)" \
  $(if $(5),--pending $(5)) $(if $(6),--layout $(6))

flow-check:
	@status=0; for level in $(FLOW_CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory flow-check-$$level || status=1; \
	done; exit $$status

# A session that stops early leaves its items unmeasured, and the judge fails them.
$(addprefix flow-check-,$(LAYOUT_LEVELS)): flow-check-%:
	@start=$$(date +%s); folder=$(FLOW_CHECK_DIR)/$*; layout=$(FLOW_CHECK_LAYOUT_DIR)/$*/$(FLOW_CHECK_STAGE).odb; \
	$(call flow_check_session,$*,$$folder,$$layout,layout,$(sdc_$*),$(flow_check_items)) || true; \
	for mode in $(flow_check_modes_$*); do \
	  $(call flow_check_session,$*,$$folder,$$layout,$$mode,constraints/$*_$$mode.sdc,$(flow_check_mode_items)) || true; \
	done; \
	$(call flow_check_judge,$*,$$folder,layout $(flow_check_modes_$*),$(flow_check_items),$(FLOW_CHECK_PENDING),$$layout); \
	status=$$?; echo "flow-check-$*: $$(( $$(date +%s) - start )) s"; exit $$status

# Each bad copy passes only when the judge fails it with the expected line.
# The copies are made from the partition's final layout, and from the top's
# placed one for the partition's orientation. No open-items list is read.
flow_check_bad := $(FLOW_CHECK_DIR)/bad
flow_check_group_def := $(FLOW_CHECK_LAYOUT_DIR)/fex_group/$(FLOW_CHECK_STAGE).def
flow_check_group_odb := $(FLOW_CHECK_LAYOUT_DIR)/fex_group/$(FLOW_CHECK_STAGE).odb
flow_check_top_def := $(PNR_DIR)/noatak_fex/placed.def

# $(1) case, $(2) level, $(3) layout, $(4) constraints, $(5) items, $(6) expected line, $(7) open-items list
flow_check_refused = $(call flow_check_session,$(2),$(flow_check_bad)/$(1),$(3),layout,$(4),$(5)) || true; \
  $(call flow_check_judge,$(2),$(flow_check_bad)/$(1),layout,$(5),$(7),$(3)) > $(flow_check_bad)/$(1)/judge.log; \
  status=$$?; grep -E '^(FAIL|OPEN)' $(flow_check_bad)/$(1)/judge.log; \
  if [ $$status -eq 0 ] || ! grep -Eq '$(6)' $(flow_check_bad)/$(1)/judge.log; then \
    echo "flow-check-bad: $(1) was not refused as expected"; failed="$$failed $(1)"; fi

# the same, for a case that must pass with its failure listed as open
flow_check_listed = $(call flow_check_session,$(2),$(flow_check_bad)/$(1),$(3),layout,$(4),$(5)) || true; \
  $(call flow_check_judge,$(2),$(flow_check_bad)/$(1),layout,$(5),$(7),$(3)) > $(flow_check_bad)/$(1)/judge.log; \
  status=$$?; grep -E '^(FAIL|OPEN)' $(flow_check_bad)/$(1)/judge.log; \
  if [ $$status -ne 0 ] || ! grep -Eq '$(6)' $(flow_check_bad)/$(1)/judge.log; then \
    echo "flow-check-bad: $(1) was not reported open as expected"; failed="$$failed $(1)"; fi

flow_check_spoil = mkdir -p $(flow_check_bad)/$(2); python3 scripts/check_final.py spoil $(1) \
  --output $(flow_check_bad)/$(2)/$(2).def

flow-check-bad:
	@mkdir -p $(flow_check_bad); failed=""; group_sdc=$(sdc_fex_group); \
	$(call flow_check_spoil,offgrid,offgrid) --input $(flow_check_group_def); \
	$(call flow_check_refused,offgrid,fex_group,$(flow_check_bad)/offgrid/offgrid.def,$$group_sdc,macros,^FAIL  fex_group macros: .* off the 0.005 um grid); \
	$(call flow_check_spoil,overlap,overlap) --input $(flow_check_group_def); \
	$(call flow_check_refused,overlap,fex_group,$(flow_check_bad)/overlap/overlap.def,$$group_sdc,macros,^FAIL  fex_group macros: .* overlaps ); \
	$(call flow_check_spoil,outside,outside) --input $(flow_check_group_def); \
	$(call flow_check_refused,outside,fex_group,$(flow_check_bad)/outside/outside.def,$$group_sdc,macros,^FAIL  fex_group macros: .* outside the core); \
	$(call flow_check_spoil,loose,loose) --input $(flow_check_group_def); \
	$(call flow_check_refused,loose,fex_group,$(flow_check_bad)/loose/loose.def,$$group_sdc,macros,^FAIL  fex_group macros: .* placed. not fixed); \
	$(call flow_check_spoil,turned,turned) --orient S --input $(flow_check_group_def); \
	$(call flow_check_refused,turned,fex_group,$(flow_check_bad)/turned/turned.def,$$group_sdc,macros,^FAIL  fex_group macros: .* in R180. not R0 or MX); \
	$(call flow_check_spoil,turned,partition_turned) --master fex_group --instance u_group1 --orient FS --input $(flow_check_top_def); \
	$(call flow_check_refused,partition_turned,noatak_fex,$(flow_check_bad)/partition_turned/partition_turned.def,$(sdc_noatak_fex),macros,^FAIL  noatak_fex macros: .*u_group1 of fex_group in MX. not R0); \
	$(call flow_check_spoil,supply,unpowered) --net VDD_SW --pin VDDARRAY! --input $(flow_check_group_def); \
	$(call flow_check_refused,unpowered,fex_group,$(flow_check_bad)/unpowered/unpowered.def,$$group_sdc,supply,^FAIL  fex_group supply: 3 of .*VDDARRAY! on no net \(VDD_SW expected\)); \
	$(call flow_check_spoil,supply,crossed) --net VDD_SW --pin VDD! --to VSS --input $(flow_check_group_def); \
	$(call flow_check_refused,crossed,fex_group,$(flow_check_bad)/crossed/crossed.def,$$group_sdc,supply,^FAIL  fex_group supply: 3 of .*VDD! on VSS \(VDD_SW expected\)); \
	$(call flow_check_spoil,unrouted,unrouted) --input $(flow_check_group_def); \
	$(call flow_check_refused,unrouted,fex_group,$(flow_check_bad)/unrouted/unrouted.def,$$group_sdc,unrouted,^FAIL  fex_group unrouted: 1 of ); \
	$(call flow_check_spoil,short,short) --input $(flow_check_group_def); \
	$(call flow_check_refused,short,fex_group,$(flow_check_bad)/short/short.def,$$group_sdc,drc,^FAIL  fex_group drc: [1-9][0-9]* markers); \
	mkdir -p $(flow_check_bad)/missing_port; \
	printf 'set sdc_mode func\nsource %s\nset_false_path -from [get_ports no_such_port]\n' $$group_sdc \
	  > $(flow_check_bad)/missing_port/missing_port.sdc; \
	$(call flow_check_refused,missing_port,fex_group,$(flow_check_group_odb),$(flow_check_bad)/missing_port/missing_port.sdc,unmatched,^FAIL  fex_group unmatched: 1 quer.* match nothing: get_ports no_such_port); \
	mkdir -p $(flow_check_bad)/no_output_delay; \
	sed '/set_output_delay/d' $$group_sdc > $(flow_check_bad)/no_output_delay/no_output_delay.sdc; \
	$(call flow_check_refused,no_output_delay,fex_group,$(flow_check_group_odb),$(flow_check_bad)/no_output_delay/no_output_delay.sdc,unconstrained,^FAIL  fex_group unconstrained: [1-9][0-9]* unconstrained endpoints in layout); \
	mkdir -p $(flow_check_bad)/late_ports; \
	printf 'source %s\nset_input_delay {*}$$core_clock -max 9.0 [get_ports adc_data*]\nset_input_delay {*}$$core_clock -min -3.0 [get_ports adc_data*]\n' \
	  $$group_sdc > $(flow_check_bad)/late_ports/late_ports.sdc; \
	$(call flow_check_refused,late_ports,fex_group,$(flow_check_group_odb),$(flow_check_bad)/late_ports/late_ports.sdc,setup hold,^FAIL  fex_group hold: worst -[0-9.]+ ns at slow); \
	grep -Eq '^FAIL  fex_group setup: worst -[0-9.]+ ns at slow' $(flow_check_bad)/late_ports/judge.log || failed="$$failed late_ports"; \
	mkdir -p $(flow_check_bad)/stale_row; echo "flow_check:fex_group:supply  a row over an item that passes" > $(flow_check_bad)/stale_row/pending; \
	$(call flow_check_refused,stale_row,fex_group,$(flow_check_group_odb),$$group_sdc,supply,^FAIL  fex_group supply: .* remove the row,$(flow_check_bad)/stale_row/pending); \
	mkdir -p $(flow_check_bad)/listed; echo "flow_check:fex_group  a failure that is listed" > $(flow_check_bad)/listed/pending; \
	cp $(flow_check_bad)/unpowered/unpowered.def $(flow_check_bad)/listed/listed.def; \
	$(call flow_check_listed,listed,fex_group,$(flow_check_bad)/listed/listed.def,$$group_sdc,supply,^OPEN  fex_group supply: .*listed as flow_check:fex_group,$(flow_check_bad)/listed/pending); \
	if [ -n "$$failed" ]; then echo "flow-check-bad: not refused as expected:$$failed"; exit 1; fi; \
	echo "flow-check-bad: every bad copy refused"
