source [file dirname [info script]]/common.tcl

read_lefs
read_libraries slow
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set listing [open $::env(ECO_PINS)]
set names [split [string trim [read $listing]] \n]
close $listing
set report [open $::env(ECO_SLACKS) w]
foreach name $names {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    puts $report "$name missing"
    continue
  }
  puts $report "$name [get_property $pin slack_max]"
}
close $report
