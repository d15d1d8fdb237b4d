# always-on top with four fex_group partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 44000

# 2% at 1.25x the peak workload's power is 1.6% at that power: 1.2% in the top's grid,
# which carries all four partitions' current along the die, 0.4% inside a partition
[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func", "standby", "bist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = "clk_hk"
modes = ["func", "standby", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "adc_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "trig_*"
modes = ["func", "standby", "bist"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ro_*"
modes = ["func", "standby", "bist"]
output_ns = [0.0, 2.8]
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func", "standby", "bist"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 20

# one 64-bit hit record per three cycles, sustained
[[goal]]
figure = "bench_hit_records_per_kcycle"
min = 333

# outline with the partitions at 62% utilization, at 4.5:1
[[goal]]
figure = "die_area_um2"
max = 6580000
