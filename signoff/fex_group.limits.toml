# channel-group partition, placed four times on VDD_SW
kind = "block"
kit = "ihp-sg13g2"
cells = 56000

# 2% at 1.25x the peak workload's power is 1.6% at that power: 0.4% inside the partition,
# 1.2% in the top's grid, which carries all four partitions' current along the die
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline at 62% partition utilization, a point of tolerance below it
[[goal]]
figure = "die_area_um2"
max = 1070000
