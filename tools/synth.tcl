# gatesyn tools/synth.tcl LEVEL RTL_FILES..
set level [lindex $argv 0]
set sources [lrange $argv 1 end]
set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/synth/$level"}]
file mkdir $out

set_thread_count 4

# slow corner, the SRAMs last
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# wire estimate from the technology, not the wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# The partition is hardened on its own, so the top sees it as a box and
# times its pins at 0.4 and 0.6 of the period, as its port budgets give.
if {$level eq "noatak_fex"} {
  read_rtl -top $level -blackbox fex_group $sources
  set_reset_inputs {rst_core_n rst_hk_n}
} else {
  read_rtl -top $level $sources
  set_reset_inputs rst_n
}

# Registers keep their RTL names and polarity so that equivalence and the
# scan scripts can find them. Constant and duplicate flops stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across the units' borders and then grouped back into
# them, so every cell name in the flat netlist starts with its unit's
# instance path, which the cell report groups by.
set_keep_hierarchy -all -across

link_design $level

# The clamps must stay plain gates at the group outputs, where the layout
# puts them on the always-on supply, so none is merged into the logic that
# reads it.
set clamps [get_cells -quiet *u_iso_clamp*]
if {[llength $clamps]} {
  set_dont_touch $clamps
}

# Both tie cells of every REVISION bit stay, so that a bit can be changed by
# metal alone.
set ties [get_cells -quiet *u_revision*]
if {[llength $ties]} {
  set_dont_touch $ties
}

read_sdc -read_dir /opt/signoff constraints/$level.sdc
# aim at 85% of the period, with the 5% on-chip variation of sign-off
set_layout_estimate -figures {aim 0.85 derate 0.05}
synthesize

write_netlist -flat -paths $out/synth.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
