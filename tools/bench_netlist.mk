# simulator behind the counter runs of the top-level testbench on netlists and RTL: four states, no timing

# $(1) file list, $(2) sources; the kit's models are libraries
bench_netlist_files = mkdir -p $(dir $(1)) && \
  printf '%s\n' -DFUNCTIONAL -nospecify $(2) $(addprefix -v ,$(NETSIM_MODELS)) > $(1)

# $(1) file list, $(2) plusargs, $(3) log
bench_netlist_run = timeout 600 poppy sim -f $(1) --top noatak_fex_tb --seed $(BENCH_NETLIST_SEED) --threads 2 --build-threads 2 \
  $(2) +period_ns=6.25 > $(3) 2>&1
