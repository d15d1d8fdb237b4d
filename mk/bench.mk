# top-level testbench runs, one per entry, with commas between plusargs
BENCH_RUNS := \
  test=workload \
  test=reset_core,seed=3 \
  test=reset_hk,seed=5 \
  test=reset_min,seed=7 \
  test=baseline \
  test=pileup \
  test=charge \
  test=raw_envelope \
  test=hit_buffer \
  test=power \
  test=bist \
  test=registers \
  test=bist_restart_sweep

# the restart sweep alone (make bench-sweep, and its twin in the make include in tools)
BENCH_SWEEP_RUNS := \
  test=bist_restart_sweep

BENCH_RTL := rtl/noatak_pkg.sv $(filter-out rtl/noatak_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := $(BENCH_RTL) tb/noatak_fex_tb.sv
BENCH_BUILD := build/tb

# vectors from the reference model
.PHONY: model
model:
	python3 model/make_cases.py

TARGETS += model
