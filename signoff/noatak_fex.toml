include = ["signoff/noatak_fex.limits.toml", "signoff/noatak_fex_coverage.toml", "signoff/noatak_fex_power.toml"]
design = "designs/noatak_fex.json"

[files]
synth = "build/synth/noatak_fex/synth.v"
def = "build/layout/noatak_fex/final.def"
gds = "build/layout/noatak_fex/noatak_fex.gds"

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
modes = ["shift"]
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_scan_out*"
modes = ["shift"]
output_pct = [0.0, 40.0]
load_ff = 20

# outside shift the scan ports carry nothing, so the tester keeps 10%
[[timing.port]]
name = "test_scan_in*"
modes = ["func", "standby", "bist"]
input_pct = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_scan_out*"
modes = ["func", "standby", "bist"]
output_pct = [0.0, 10.0]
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

# crossings between clk_hk and clk_core, and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_hk_n"]
modes = ["func", "standby", "bist"]
reason = "each reset asserts at once and releases through reset_sync in its own domain; the power state takes the AND of both"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_hk_n"]
modes = ["shift"]
reason = "in shift test_mode passes both resets straight to the flops, bypassing reset_sync, and the tester holds both resets high while it shifts and captures"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "four-phase handshake request from clk_hk into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack"]
reason = "handshake acknowledge from clk_core back into clk_hk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr", "u_reg_port.hold_write", "u_reg_port.hold_wdata"]
reason = "address and write data are held while the request is up and taken only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_hold"]
reason = "read data are held from before the acknowledge rises and taken only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_power_seq.group_up"]
reason = "group-up flag of the sequencer into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_power_seq.reset_request"]
to = ["u_group_reset_sync.*"]
reason = "group reset request read as a level in clk_core"

[[crossing]]
scheme = "reset"
from = ["u_power_seq.reset_request"]
to = ["boundary*.u_group_reset.*"]
reason = "group reset asserts at once and releases through the group's reset_sync in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_power_seq.clamped"]
to = ["u_clamp_sync.*"]
reason = "clamp state read as a level in clk_core, which holds a template request back until the clamps have released"

[[crossing]]
scheme = "qualified"
from = ["u_power_seq.clamped"]
reason = "the synchronized group-up flag falls before the clamps engage and rises after they release, so clk_core never uses a clamped word"

[[crossing]]
scheme = "synchroniser"
from = ["test_mbist"]
reason = "the BIST request changes with both clocks running and is read only by the synchronizer in mbist_ctrl, whose output is BIST mode for every memory and every reader of one"

[[crossing]]
scheme = "static"
from = ["test_mode", "test_scan_en"]
reason = "test_mode changes only between test modes with both clocks stopped, and test_scan_en is held by each mode and switches between shift and capture at the shift period"

# The kit's extra rules run on one core each and took most of a top-level
# run; a release leaves them out at this size, as here.
[decks]
extra_rules = false

# a one-bit mutant of the REVISION constant must fail the bench
[[fault]]
patch = "tests/faults/revision_value.patch"
fails = "bench"

# a wrong value in the release file, with the RTL unchanged, must fail the bench
[[fault]]
patch = "tests/faults/revision_file.patch"
fails = "bench:run/test=registers"

# release 1.1's clear of the counters must fail the bench
[[fault]]
patch = "tests/faults/counter_clear_old.patch"
fails = "bench"

# The second bench answers mutants that the locked testbench leaves alive: a
# group's lost-hit flag, the framer's skid register through reset, and the hit
# buffer's epoch list. A release run counts the locked testbench alone.
[[extra_bench]]
top = "noatak_fex_extra_tb"
files = ["tests/unit/top/noatak_fex_extra_tb.sv"]
plusargs = ["+test=hit_lost", "+test=skid_reset", "+test=hit_buffer"]
