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
#
# Besides the worst slack at the pin, each row gives what the view itself
# decides there: the latest (setup) or earliest (hold) arrival at an output,
# and the required time at an input. The slack also holds the top's port
# budgets, whose reference is the register nearest the mean clock arrival:
# flat timing counts the partitions' registers in that mean and the view run
# cannot, so the slack of a path to or from a port moves with the reference,
# not with the view.
set delay [dict get {slow max fast min} $corner]

# a pin figure, or untimed where the timer gives none or an infinite one
proc pin_figure {pin property} {
  if {[catch {get_property $pin $property} value] || ![string is double -strict $value] || abs($value) > 1e6} {
    return untimed
  }
  return $value
}

set table [open $::env(REPORT).tmp w]
puts $table [join [list level $level mode $mode corner $corner delay $delay groups [llength $groups]] "\t"]
foreach pin [get_pins -of_objects $groups] {
  set kind data
  if {[llength [get_property $pin clocks]] > 0} {
    set kind clock
  }
  set direction [get_property $pin direction]
  set slack [pin_figure $pin slack_$delay]
  set figure [pin_figure $pin [expr {$direction eq "output" ? "arrival" : "required"}]_$delay]
  puts $table [join [list [get_full_name $pin] $direction $kind $slack $figure] "\t"]
}
close $table
file rename -force $::env(REPORT).tmp $::env(REPORT)
