# worst setup and hold slack of the paths from each input and to each output
set slacks [open $::env(PORT_SLACKS) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set figures {}
  foreach side {max min} {
    set ends [find_timing_paths $through $port -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      lappend figures [format %.4f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
    } else {
      lappend figures none
    }
  }
  puts $slacks [join [list [get_full_name $port] $direction {*}$figures]]
}
close $slacks
