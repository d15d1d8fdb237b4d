source [file dirname [info script]]/../flow/common.tcl

set failures 0
proc verdict {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

read_lefs
read_def $::env(UPF_DEF)
set block [ord::get_db_block]

read_upf -file $::env(UPF_FILE)
write_upf $::env(UPF_OUT)

# domains against the layout
set domains [dict create]
foreach domain [$block getPowerDomains] {
  dict set domains [$domain getName] $domain
}
verdict {[lsort [dict keys $domains]] eq {PD_AON PD_SW}} "domains PD_AON and PD_SW, found [lsort [dict keys $domains]]"

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $BLOCK_MASTER} {
    lappend partitions [$inst getName]
  }
}
set switched {}
if {[dict exists $domains PD_SW]} {
  set switched [[dict get $domains PD_SW] getElements]
}
verdict {[llength $partitions] > 0 && [lsort $switched] eq [lsort $partitions]} \
  "PD_SW holds every $BLOCK_MASTER instance and nothing else: [lsort $switched] against [lsort $partitions]"
if {[dict exists $domains PD_AON]} {
  verdict {[[dict get $domains PD_AON] getElements] eq "."} "PD_AON is the top's scope"
}

# supplies against the layout's supply nets
set supplies {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
set written [read [set handle [open $::env(UPF_OUT)]]]
close $handle
set declared [regexp -all -inline -line {^create_supply_net (\S+)} $written]
set declared [lsort [lmap {line name} $declared {set name}]]
verdict {$declared eq [lsort $supplies]} "supply nets $declared against the layout's [lsort $supplies]"
verdict {![regexp {create_power_switch \S} $written]} "no switch cell, since VDD_SW is switched off chip"

# isolation against the clamps of the RTL
set isolations [$block getIsolations]
verdict {[llength $isolations] == 1} "one isolation strategy, found [llength $isolations]"
foreach isolation $isolations {
  set signal [$isolation getIsolationSignal]
  verdict {[[$isolation getPowerDomain] getName] eq "PD_SW" && [$isolation getAppliesTo] eq "outputs"} \
    "[$isolation getName] covers the outputs of PD_SW"
  verdict {[$isolation getLocation] eq "parent"} "[$isolation getName] stands in the parent"

  set top [read [set handle [open rtl/noatak_fex.sv]]]
  close $handle
  set clamp [read [set handle [open rtl/iso_clamp.sv]]]
  close $handle
  lassign [split $signal /] instance port
  set driver ""
  regexp "\\m$instance\\s*\\((\[^;\]*)\\);" $top -> connections
  if {[info exists connections]} {
    regexp "\\.$port\\((\\w+)\\)" $connections -> driver
  }
  set users [regexp -all -inline {iso_clamp\s+\w+\s*\(\s*\.clamp_n\((\w+)\)} $top]
  set enables [lsort -unique [lmap {line net} $users {set net}]]
  verdict {$driver ne "" && $enables eq [list $driver]} \
    "the signal $signal is the enable of every iso_clamp in the RTL ([expr {[llength $users] / 2}] instantiations, enable nets $enables)"

  # each clamped output is an AND with the active-low enable, so it reads 0 while clamped
  set outputs [regexp -all -inline {output\s+logic\s+(?:\[[^]]*\]\s*)?(\w+)} $clamp]
  set outputs [lmap {line name} $outputs {set name}]
  set anded 0
  foreach output $outputs {
    if {[regexp "assign\\s+$output\\s*=\\s*\\w+\\s*&\\s*(clamp_n|\\{\\w+\\{clamp_n\\}\\});" $clamp]} {
      incr anded
    }
  }
  verdict {[llength $outputs] > 0 && $anded == [llength $outputs]} \
    "$anded of [llength $outputs] iso_clamp outputs are ANDed with clamp_n"
  verdict {[$isolation getClampValue] eq "0" && [$isolation getIsolationSense] eq "low"} \
    "[$isolation getName] clamps to [$isolation getClampValue] while its signal is [$isolation getIsolationSense], as an AND with clamp_n does"

  # every output of the switched partition reaches the top through a clamp
  set group [read [set handle [open rtl/$BLOCK_MASTER.sv]]]
  close $handle
  set group_outputs [regexp -all -inline {output\s+logic\s+(?:\[[^]]*\]\s*)?(\w+)} $group]
  set group_outputs [lmap {line name} $group_outputs {set name}]
  set clamp_inputs [regexp -all -inline {input\s+logic\s+(?:\[[^]]*\]\s*)?(\w+)} $clamp]
  set clamp_inputs [lmap {line name} $clamp_inputs {set name}]
  set clamped_nets {}
  regexp {iso_clamp\s+\w+\s*\(([^;]*)\);} $top -> clamp_connections
  foreach input $clamp_inputs {
    if {[info exists clamp_connections] && [regexp "\\.$input\\((\\w+)" $clamp_connections -> net]} {
      lappend clamped_nets $net
    }
  }
  set first [lindex $partitions 0]
  set unclamped {}
  if {[regexp "$BLOCK_MASTER\\s+$first\\s*\\((\[^;\]*)\\);" $top -> group_connections]} {
    foreach output $group_outputs {
      if {![regexp "\\.$output\\((\\w+)" $group_connections -> net] || $net ni $clamped_nets} {
        lappend unclamped $output
      }
    }
  } else {
    set unclamped "(no instance $first of $BLOCK_MASTER in the RTL)"
  }
  verdict {[llength $group_outputs] > 0 && [llength $unclamped] == 0} \
    "every one of the [llength $group_outputs] outputs of $BLOCK_MASTER passes an iso_clamp input in the RTL, unclamped: $unclamped"
}

if {$failures > 0} {
  puts "UPF FAIL ($failures)"
  exit 1
}
puts "UPF PASS"
