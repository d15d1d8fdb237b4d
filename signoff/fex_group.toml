include = ["signoff/fex_group.limits.toml", "signoff/fex_group_coverage.toml"]
design = "designs/fex_group.json"

[vars]
# the rebuilt partitions of earlier releases are read from build/start and build/release-1.1
layout = "build/layout"

[files]
synth = "build/synth/fex_group/synth.v"
def = "$layout/fex_group/final.def"
gds = "$layout/fex_group/fex_group.gds"

# port budgets, derived from the top's
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_data*"
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_scan_en"
driver = "sg13g2_buf_4"

# The top's reset synchronizer for the group stands at the group's rst_n pin,
# so the release reaches the pin a quarter of the period after the clock edge
# and the group's reset tree keeps the rest.
[[timing.port]]
name = "rst_n"
input_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/fex_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fex_group_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fex_group_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with outputs tied low, and the chains are stitched during layout"

[[crossing]]
scheme = "static"
from = ["test_mode", "test_scan_en"]
reason = "test_mode and the scan enable follow top-level pins that hold still while the tester runs a mode"

[[allow]]
what = "unread_input"
names = ["raw_req_ring"]
reason = "the ring select of a raw request picks one of STRIPS / 2 ring buffers; with STRIPS = 2 a group has one ring, and the port stays so that the top's interface is the same for every STRIPS"

# power while running: the workload run of this level (bench test workload,
# seed 1) sets CTRL.run at from_ns, and its last frame leaves the link at to_ns
[power]
from_ns = 631871.875
to_ns = 699903.125
