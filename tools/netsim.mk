# simulator behind the netlist runs of mk/netsim.mk: four states, no timing, two threads

# $(1) file list name, $(2) defines, $(3) sources; the kit's models are libraries, and the
# netlist names' header stands in the run folder
netsim_files = mkdir -p $(NETSIM_BUILD) && \
  printf '%s\n' -DFUNCTIONAL -nospecify +incdir+$(NETSIM_BUILD) $(addprefix -D,$(2)) $(3) $(addprefix -v ,$(NETSIM_MODELS)) \
  > $(NETSIM_BUILD)/$(1).f

# $(1) file list, $(2) bench module, $(3) plusargs, $(4) log
netsim_run = timeout 600 poppy sim -f $(1) --top $(2) --seed $(NETSIM_SEED) --threads 2 --build-threads 2 $(3) > $(4) 2>&1
