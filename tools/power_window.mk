# simulator of the workload run of mk/power_window.mk on the layout netlists: four states, no timing

# $(1) file list, $(2) plusargs, $(3) log
window_run = timeout 3600 poppy sim -f $(1) --top noatak_fex_tb --seed $(WINDOW_SEED) --threads $(WINDOW_THREADS) \
  --build-threads $(WINDOW_THREADS) $(2) > $(3) 2>&1
