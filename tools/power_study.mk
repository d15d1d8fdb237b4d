# simulator of the standby bench of mk/power_study.mk: four states, no timing, two threads

# $(1) file list, $(2) sources; the kit's models are libraries
standby_files = printf '%s\n' -DFUNCTIONAL -nospecify $(2) $(addprefix -v ,$(NETSIM_MODELS)) > $(1)

# $(1) file list, $(2) bench module, $(3) log
standby_run = timeout 900 poppy sim -f $(1) --top $(2) --seed $(NETSIM_SEED) --threads 2 --build-threads 2 > $(3) 2>&1
