# four-state simulations of the layout netlists: reset from X, power-down and power-up, memory BIST

NETSIM_BUILD := build/netsim/run
NETSIM_SEED ?= 1

# the routed netlist once it exists, the placed one until then
NETSIM_GROUP_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/fex_group/final.v) $(LAYOUT_DIR)/fex_group/placed.v)
NETSIM_TOP_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/noatak_fex/final.v) $(LAYOUT_DIR)/noatak_fex/placed.v)

NETSIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETSIM_MODELS := \
  $(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
NETSIM_TB := tb/netlist/netsim_tb.sv
NETSIM_RTL := rtl/noatak_pkg.sv $(filter-out rtl/noatak_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# faults that the checks must catch: a memory cell stuck at 0 in the template
# memory of strip 1 in u_group2, the reset of the flop behind an output cut,
# and the clamp enable held off
NETSIM_STUCK_GROUP := u_group2
NETSIM_STUCK_MEMORY := strip[1].u_strip.u_splitter.u_memory.u_macro
NETSIM_STUCK_NAME := u_group2 template of strip 1
NETSIM_STUCK_MESSAGE := failing memories: $(NETSIM_STUCK_NAME) (at
NETSIM_UNRESET_TOP := test_mbist_done
NETSIM_UNRESET_GROUP := bist_pass[0]

# netlist names that the bench takes from a header, by their RTL names
NETSIM_NAMES := $(NETSIM_BUILD)/netsim_names.svh
NETSIM_NAMES_ARGS := \
  --macro 'TEMPLATE0_MACRO=strip[0].u_strip.u_splitter.u_memory.u_macro' \
  --macro 'TEMPLATE1_MACRO=strip[1].u_strip.u_splitter.u_memory.u_macro' \
  --macro 'RING_MACRO=ring[0].u_ring.u_sram.u_macro' \
  --state CLAMP_STATE=u_power_seq.clamped

TARGETS += netsim netsim-reset netsim-power netsim-bist netsim-bist-restart netsim-bist-restart-bad netsim-rtl \
  netsim-bad netsim-reset-bad netsim-power-bad netsim-bist-bad netsim-revision-file-bad

.PHONY: netsim netsim-reset netsim-power netsim-bist netsim-bist-restart netsim-bist-restart-bad netsim-rtl netsim-netlists \
  netsim-bad netsim-reset-bad netsim-power-bad netsim-bist-bad netsim-revision-file-bad

# A good run exits 0 and prints BENCH PASS with no BENCH FAIL.
# $(1) run name, $(2) file list, $(3) bench module, $(4) plusargs
netsim_good = start=$$(date +%s.%N); \
  $(call netsim_run,$(NETSIM_BUILD)/$(2).f,$(3),$(4),$(NETSIM_BUILD)/$(1).log); code=$$?; \
  end=$$(date +%s.%N); \
  printf '%-14s %6.1f s  exit %d  %s\n' $(1) $$(echo "$$end - $$start" | bc) $$code "$$(grep '^BENCH' $(NETSIM_BUILD)/$(1).log | tail -n 1)"; \
  [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(NETSIM_BUILD)/$(1).log && ! grep -q '^BENCH FAIL' $(NETSIM_BUILD)/$(1).log

# A fault run passes only when the bench fails with the expected message.
# $(1) run name, $(2) file list, $(3) bench module, $(4) plusargs, $(5) expected message
netsim_bad = start=$$(date +%s.%N); \
  $(call netsim_run,$(NETSIM_BUILD)/$(2).f,$(3),$(4),$(NETSIM_BUILD)/$(1).log); code=$$?; \
  end=$$(date +%s.%N); \
  printf '%-14s %6.1f s  exit %d  %s\n' $(1) $$(echo "$$end - $$start" | bc) $$code "$$(grep '^BENCH FAIL' $(NETSIM_BUILD)/$(1).log | head -n 1)"; \
  [ $$code -ne 0 ] && grep -q '^BENCH FAIL.*$(5)' $(NETSIM_BUILD)/$(1).log \
  || (echo "$(1): the fault was not caught as expected ($(5))"; exit 1)

netsim-netlists:
	@for netlist in $(NETSIM_GROUP_NETLIST) $(NETSIM_TOP_NETLIST); do \
	  test -f $$netlist || (echo "netsim: no netlist $$netlist, run the layout first"; exit 1) || exit 1; \
	done
	@echo "netsim: $(NETSIM_TOP_NETLIST) with $(NETSIM_GROUP_NETLIST)"
	@mkdir -p $(NETSIM_BUILD)
	@python3 scripts/netsim_names.py --group $(NETSIM_GROUP_NETLIST) --top $(NETSIM_TOP_NETLIST) $(NETSIM_NAMES_ARGS) \
	  --out $(NETSIM_NAMES) > $(NETSIM_BUILD)/names.log || { cat $(NETSIM_BUILD)/names.log; exit 1; }

netsim: netsim-reset netsim-power netsim-bist netsim-bist-restart

netsim-reset: netsim-netlists
	@$(call netsim_files,group,,tb/netlist/group_reset_tb.sv $(NETSIM_GROUP_NETLIST))
	@$(call netsim_files,reset_top,,$(NETSIM_TB) $(NETSIM_TOP_NETLIST) $(NETSIM_GROUP_NETLIST))
	@status=0; \
	$(call netsim_good,reset_group,group,group_reset_tb,) || status=1; \
	$(call netsim_good,reset_top,reset_top,netsim_tb,+test=reset) || status=1; \
	exit $$status

netsim-power: netsim-netlists
	@$(call netsim_files,power,,$(NETSIM_TB) $(NETSIM_TOP_NETLIST) $(NETSIM_GROUP_NETLIST))
	@$(call netsim_good,power,power,netsim_tb,+test=power)

netsim-bist: netsim-netlists
	@$(call netsim_files,bist,,$(NETSIM_TB) $(NETSIM_TOP_NETLIST) $(NETSIM_GROUP_NETLIST))
	@$(call netsim_good,bist,bist,netsim_tb,+test=bist)

netsim-bist-restart: netsim-bist
	@$(call netsim_good,bist_restart,bist,netsim_tb,+test=bist_restart)

# the same bench on the RTL, where every run must pass as well
netsim-rtl:
	@$(call netsim_files,rtl,RTL,$(NETSIM_TB) $(NETSIM_RTL))
	@status=0; \
	for test in reset power bist; do \
	  $(call netsim_good,rtl_$$test,rtl,netsim_tb,+test=$$test) || status=1; \
	done; \
	exit $$status

netsim-bad: netsim-reset-bad netsim-power-bad netsim-bist-bad netsim-bist-restart-bad netsim-revision-file-bad

netsim-reset-bad: netsim-netlists
	@mkdir -p $(NETSIM_BUILD)/unreset
	@python3 scripts/netlist_fault.py unreset --netlist $(NETSIM_GROUP_NETLIST) \
	  --port '$(NETSIM_UNRESET_GROUP)' --out $(NETSIM_BUILD)/unreset/fex_group.v
	@python3 scripts/netlist_fault.py unreset --netlist $(NETSIM_TOP_NETLIST) \
	  --port '$(NETSIM_UNRESET_TOP)' --out $(NETSIM_BUILD)/unreset/noatak_fex.v
	@$(call netsim_files,unreset_group,,tb/netlist/group_reset_tb.sv $(NETSIM_BUILD)/unreset/fex_group.v)
	@$(call netsim_files,unreset_top,,$(NETSIM_TB) $(NETSIM_BUILD)/unreset/noatak_fex.v $(NETSIM_GROUP_NETLIST))
	@status=0; \
	$(call netsim_bad,unreset_group,unreset_group,group_reset_tb,,bist_pass .* is unknown) || status=1; \
	$(call netsim_bad,unreset_top,unreset_top,netsim_tb,+test=reset,$(NETSIM_UNRESET_TOP) is unknown) || status=1; \
	exit $$status

netsim-power-bad: netsim-netlists
	@$(call netsim_files,clamp,FAULT_CLAMP,$(NETSIM_TB) $(NETSIM_TOP_NETLIST) $(NETSIM_GROUP_NETLIST))
	@$(call netsim_bad,clamp,clamp,netsim_tb,+test=power,with the groups off is unknown)

netsim-bist-bad: netsim-netlists
	@python3 scripts/netlist_fault.py memory --group $(NETSIM_GROUP_NETLIST) --top $(NETSIM_TOP_NETLIST) \
	  --instance $(NETSIM_STUCK_GROUP) --memory '$(NETSIM_STUCK_MEMORY)' --cell sram_stuck_1p_64x64 \
	  --out $(NETSIM_BUILD)/stuck
	@$(call netsim_files,stuck,STUCK_MEMORY,$(NETSIM_TB) tb/netlist/sram_stuck_1p_64x64.sv \
	  $(NETSIM_BUILD)/stuck/noatak_fex.v $(NETSIM_BUILD)/stuck/fex_group_fault.v $(NETSIM_GROUP_NETLIST))
	@$(call netsim_bad,stuck,stuck,netsim_tb,+test=bist,$(NETSIM_STUCK_MESSAGE))

# the restart case must see a faulty memory too
netsim-bist-restart-bad: netsim-bist-bad
	@$(call netsim_bad,stuck_restart,stuck,netsim_tb,+test=bist_restart,$(NETSIM_STUCK_MESSAGE))

# the reset run with a release file whose value is one bit off
netsim-revision-file-bad: netsim-netlists $(REVISION_FILE_BAD)
	@$(call netsim_files,revision_file,,$(NETSIM_TB) $(NETSIM_TOP_NETLIST) $(NETSIM_GROUP_NETLIST))
	@$(call netsim_bad,revision_file,revision_file,netsim_tb,+test=reset +revision_file=$(REVISION_FILE_BAD),REVISION after reset: got)
