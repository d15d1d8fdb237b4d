# Slack at every pin of the fex_group instances, with the partitions read
# either as their Liberty views or as their own netlists and parasitics.
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set mode $::env(MODE)
set level $::env(LEVEL)
set names [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] cell_corner memory_corner

# libraries and netlists
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
  set view $platform_dir/lib/${macro}_$memory_corner.lib
  if {![file exists $view]} {
    set view $sram_dir/lib/${macro}_$memory_corner.lib
  }
  read_liberty $view
}
if {$level eq "view"} {
  read_liberty $::env(GROUP_VIEW)
} else {
  read_verilog $::env(GROUP_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design noatak_fex

# constraints, as flat timing sets them
set ::clock_tree_built 1
read_sdc constraints/noatak_fex_$mode.sdc
set_propagated_clock [all_clocks]
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports test_scan_en]
}

# parasitics
read_spef $::env(TOP_SPEF)
set groups [get_cells -filter "ref_name == fex_group"]
if {$level ne "view"} {
  foreach group $groups {
    read_spef -path [get_full_name $group] $::env(GROUP_SPEF)
  }
}

# Setup is read at the slow corner and hold at the fast one. A pin that a
# clock reaches is listed as a clock pin, since its slack in the view comes
# from the view's own checks and in flat timing from no data path.
set delay [dict get {slow max fast min} $corner]
set table [open $::env(REPORT).tmp w]
puts $table [join [list level $level mode $mode corner $corner delay $delay groups [llength $groups]] "\t"]
foreach pin [get_pins -of_objects $groups] {
  set kind data
  if {[llength [get_property $pin clocks]] > 0} {
    set kind clock
  }
  set worst untimed
  foreach end [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "untimed" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $table [join [list [get_full_name $pin] [get_property $pin direction] $kind $worst] "\t"]
}
close $table
file rename -force $::env(REPORT).tmp $::env(REPORT)
