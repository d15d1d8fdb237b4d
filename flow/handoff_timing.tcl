source [file dirname [info script]]/common.tcl

# one corner a session, from the netlist, parasitics and constraints given
read_libraries $::env(CORNER)
read_verilog $::env(TIMING_NETLIST)
link_design $DESIGN_NAME
read_spef $::env(TIMING_SPEF)

# The project's constraints resolve their port budgets only once the tree is
# marked built. The handed-over ones stand alone.
if {$::env(CONSTRAINTS) eq "own"} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)

proc worst_slack_of {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  format %.4f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}

# worst slack over all paths, from the inputs and to the outputs
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set summary [open $::env(TIMING_SUMMARY) w]
puts $summary [join [list $DESIGN_NAME $::env(MODE) $::env(CORNER) $::env(CONSTRAINTS) \
  setup [worst_slack_of max] hold [worst_slack_of min] \
  input_setup [worst_slack_of max -from $inputs] input_hold [worst_slack_of min -from $inputs] \
  output_setup [worst_slack_of max -to $outputs] output_hold [worst_slack_of min -to $outputs]]]
close $summary

# clock arrival at each reference pin of the port budgets, early and late
if {[info exists ::env(REFERENCE_ARRIVALS)]} {
  set file [open $::env(TIMING_SDC)]
  set references [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $pin $clock
    }
  }
  close $file
  set arrivals [open $::env(REFERENCE_ARRIVALS) w]
  dict for {pin clock} $references {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no rising arrival of $clock at $pin"
    }
    puts $arrivals [list $pin $clock $early $late]
  }
  close $arrivals
}
