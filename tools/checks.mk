# scan shift simulation in Poppy, four-state, with the kit's cell and memory models
SCAN_SIM_SEED ?= 1
scan_sim_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
scan_sim_models := \
  $(scan_sim_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(scan_sim_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(scan_sim_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(scan_sim_kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(scan_sim_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(scan_sim_kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(1) run folder with files.f and scan_chains.svh, $(2) define that selects the level, $(3) plusargs
scan_sim = poppy sim -nospecify --threads 2 -f $(1)/files.f +incdir+$(1) $(if $(2),+define+$(2)) --top scan_tb \
  --seed $(SCAN_SIM_SEED) $(3) > $(1)/sim.log 2>&1
