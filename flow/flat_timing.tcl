# Timing across both levels: the top's final netlist with each partition
# instance read from the partition's own netlist and parasitics.
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set mode $::env(MODE)
set names [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C} typ {typ_1p20V_25C typ_1p20V_25C}]
lassign [dict get $names $corner] cell_corner memory_corner

read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
  set view $platform_dir/lib/${macro}_$memory_corner.lib
  if {![file exists $view]} {
    set view $sram_dir/lib/${macro}_$memory_corner.lib
  }
  read_liberty $view
}
read_verilog $::env(GROUP_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design noatak_fex

set ::clock_tree_built 1
if {[info exists ::env(FLAT_SDC)]} {
  read_sdc $::env(FLAT_SDC)
} else {
  read_sdc constraints/noatak_fex_$mode.sdc
}
set_propagated_clock [all_clocks]

# Scan is stitched in layout and the mode files leave its enable free, so
# outside shift it is held off here, as sign-off holds it.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports test_scan_en]
}
read_spef $::env(TOP_SPEF)
foreach instance {u_group0 u_group1 u_group2 u_group3} {
  read_spef -path $instance $::env(GROUP_SPEF)
}

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 3 -digits 3 > $report.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $report.hold.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end > $report.setup.end.rpt
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end > $report.hold.end.rpt
set summary [open $report.txt w]
puts $summary "$mode $corner setup_wns_ns [format %.3f [sta::worst_slack -max]] setup_tns_ns [format %.2f [sta::total_negative_slack -max]] hold_wns_ns [format %.3f [sta::worst_slack -min]] hold_tns_ns [format %.2f [sta::total_negative_slack -min]]"
close $summary

if {[info exists ::env(PORT_SLACKS)]} {
  source [file dirname [info script]]/port_slacks.tcl
}
