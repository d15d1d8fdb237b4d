# workload run of the top-level testbench in Poppy with the bank monitor bound into the bench. Registers
# start at 0, as in the sign-off's two-state run, so that a register without reset is not idle until its
# first load.

# $(1) run folder with sources.f, $(2) seed; the log and the count file go into the folder
power_banks_sim = poppy sim -DFUNCTIONAL -f $(1)/sources.f $(BENCH_MODELS) --top noatak_fex_tb --seed $(2) \
  --threads 4 --build-threads 4 --x-initial 0 +test=workload +period_ns=6.25 +power_banks_counts=$(1)/counts.txt > $(1)/sim.log 2>&1
