# simulator of the power window check: the workload run in Verilator, two states, as the sign-off runs its power workload

# $(1) file list, $(2) sources
window_check_files = printf '%s\n' -DFUNCTIONAL $(2) > $(1)

# The bench's initial block becomes one C++ file of 15 MB, which had not compiled
# after an hour with optimization, so the model's fast code is compiled without it.
# $(1) file list, $(2) build folder, $(3) log
window_check_build = rm -rf $(2) && verilator --cc --main --exe --timing -Wno-fatal --x-initial unique --x-assign unique \
  --output-groups $(WINDOW_CHECK_THREADS) --output-split-cfuncs 1000 --prefix Vbench --top-module noatak_fex_tb -o bench \
  --Mdir $(2) -f $(1) > $(3) 2>&1 && \
  MAKEFLAGS= make -s -C $(2) -f Vbench.mk -j $(WINDOW_CHECK_THREADS) OPT_FAST= OPT_GLOBAL=-O1 >> $(3) 2>&1

# $(1) build folder, $(2) plusargs, $(3) log
window_check_run = timeout 900 $(1)/bench +verilator+seed+$(WINDOW_CHECK_SEED) $(2) > $(3) 2>&1
