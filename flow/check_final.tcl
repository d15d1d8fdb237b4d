source [file dirname [info script]]/common.tcl

set items $::env(CHECK_ITEMS)
set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
set figures [open $out/$mode.figures w]
fconfigure $figures -buffering line

read_lefs
read_corner_libraries {slow fast}
set layout $::env(CHECK_DESIGN)
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# macros
if {"macros" in $items} {
  set tech [ord::get_db_tech]
  if {![$tech hasManufacturingGrid]} {
    error "the technology LEF sets no manufacturing grid"
  }
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      lappend macros $instance
    }
  }
  set faults {}
  foreach instance $macros {
    set name [$instance getName]
    set master [[$instance getMaster] getName]
    set box [$instance getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core at ([microns [$box xMin]], [microns [$box yMin]])"
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$edge % $grid} {
        lappend faults "$name off the [microns $grid] um grid at ([microns [$box xMin]], [microns [$box yMin]])"
        break
      }
    }
    set status [$instance getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
      lappend faults "$name [string tolower $status], not fixed"
    }
    if {$master in $::env(MACROS)} {
      set orients {R0 MX}
    } elseif {[info exists BLOCK_MASTER] && $master eq $BLOCK_MASTER} {
      set orients {R0}
    } else {
      set orients {}
    }
    if {[$instance getOrient] ni $orients} {
      lappend faults "$name of $master in [$instance getOrient], not [join $orients { or }]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  puts $figures "macros [llength $macros] [llength $faults] [microns $grid]"
  foreach fault $faults {
    puts $figures "macro_fault $fault"
  }
}

# supply pins
if {"supply" in $items} {
  set pins 0
  set faults {}
  foreach instance [$block getInsts] {
    set power $POWER_NET
    if {[info exists BLOCK_INSTANCES] && [$instance getName] in $BLOCK_INSTANCES} {
      set power $SWITCHED_NET
    }
    foreach iterm [$instance getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set wanted [expr {$type eq "POWER" ? $power : $GROUND_NET}]
      set net [$iterm getNet]
      set pin [$instance getName]/[[$iterm getMTerm] getName]
      if {$net eq "NULL"} {
        lappend faults "$pin on no net ($wanted expected)"
      } elseif {[$net getName] ne $wanted} {
        lappend faults "$pin on [$net getName] ($wanted expected)"
      }
    }
  }
  puts $figures "supply $pins [llength $faults] $POWER_NET $GROUND_NET"
  foreach fault $faults {
    puts $figures "supply_fault $fault"
  }
}

# signal nets without wires
if {"unrouted" in $items} {
  set nets 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts $figures "unrouted $nets [llength $unrouted]"
  foreach name $unrouted {
    puts $figures "unrouted_net $name"
  }
}

# router drc
if {"drc" in $items} {
  drt::check_drc -output_file $out/drc.rpt -marker_name flow_check
  set category [$block findMarkerCategory flow_check]
  set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  puts $figures "drc $markers [file tail $layout]"
}

# constraints of the mode
# Each object query is watched while the constraints are read. One that
# prints anything has found nothing for a pattern, and is counted.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::unwatched_$command
  proc $command {args} [string map [list COMMAND $command] {
    utl::teeStringBegin
    catch {::unwatched_COMMAND {*}$args} result options
    set log [utl::teeStringEnd]
    if {[string trim $log] ne ""} {
      lappend ::unmatched "COMMAND $args"
    }
    return -options $options $result
  }]
}

# The final layout has its clock tree, so port budgets count from the mean
# clock arrival at the registers, as the constraints intend after the tree.
set ::clock_tree_built 1
if {"unmatched" in $items || "unconstrained" in $items || "setup" in $items || "hold" in $items} {
  read_sdc $::env(SDC)
  puts $figures "unmatched $mode [llength $unmatched] $::env(SDC)"
  foreach query $unmatched {
    puts $figures "unmatched_query $mode $query"
  }
}

# The timer also lists endpoints whose hold check is cut, such as the scan
# enable's, which a set_max_delay still bounds for setup. Those count apart,
# and so does an input port that loads nothing (the ring select with one
# ring buffer), since it has no path to time.
if {"unconstrained" in $items} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::teeStringEnd]
  set stated 0
  regexp {There (?:is|are) (\d+) unconstrained endpoint} $log -> stated
  set endpoints {}
  set bounded 0
  set unread {}
  foreach {line name} [regexp -all -inline -line {^  (\S+)\s*$} $log] {
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
      lappend unread $name
    } elseif {$port eq "NULL" && [string is double -strict [get_property [get_pins $name] slack_max]]} {
      incr bounded
    } else {
      lappend endpoints $name
    }
  }
  set count [expr {max([llength $endpoints], $stated - $bounded - [llength $unread])}]
  puts $figures "unconstrained $mode $count $bounded [llength $unread]"
  foreach name $endpoints {
    puts $figures "unconstrained_endpoint $mode $name"
  }
  foreach name $unread {
    puts $figures "unread_input $mode $name"
  }
}

# setup and hold on the extracted layout
if {"setup" in $items || "hold" in $items} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  kit_cut_resistances
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $out/$mode.spef
  read_spef $out/$mode.spef
  foreach corner {slow fast} {
    foreach {item side} {setup max hold min} {
      set worst [sta::worst_slack -$side -scene $corner]
      set total [sta::total_negative_slack -$side -scene $corner]
      puts $figures "$item $corner [format %.3f $worst] [format %.2f $total]"
      report_checks -path_delay $side -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
        -digits 3 > $out/$item.$corner.rpt
    }
  }
}

puts $figures "done $mode"
close $figures
