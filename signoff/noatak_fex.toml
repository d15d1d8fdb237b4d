include = "signoff/noatak_fex.limits.toml"
design = "designs/noatak_fex.json"

[files]
synth = "build/synth/noatak_fex/synth.v"
def = "build/layout/noatak_fex/placed.def"

# ports and modes that the locked budgets leave out
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pwr_sw_en"
load_ff = 20

[[timing.port]]
name = "ro_ready"
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_*"
modes = ["standby", "shift"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "trig_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ro_*"
modes = ["shift"]
output_ns = [0.0, 2.8]
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 20

# the tester gets 40% of the period on each side of the test ports
[[timing.port]]
name = "test_scan_in*"
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_scan_out*"
output_pct = [0.0, 40.0]
load_ff = 20

[[timing.port]]
name = "test_mbist_*"
output_pct = [0.0, 40.0]
load_ff = 20

[[timing.port]]
name = "test_*"
driver = "sg13g2_buf_4"

[[mode]]
name = "func"
sdc = ["constraints/noatak_fex_func.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/noatak_fex_standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noatak_fex_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/noatak_fex_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "fex_group"
lef = "build/layout/fex_group/fex_group.lef"
gds = "build/layout/fex_group/fex_group.gds"
lib = { slow = "build/layout/fex_group/fex_group_slow.lib", typical = "build/layout/fex_group/fex_group_typ.lib", fast = "build/layout/fex_group/fex_group_fast.lib" }

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with outputs tied low, and the chains are stitched during layout"
