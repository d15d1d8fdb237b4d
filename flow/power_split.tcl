source [file dirname [info script]]/common.tcl

set level_dir $::env(POWER_LEVEL)
set out_dir $::env(POWER_OUT)
file mkdir $out_dir

# the layout, libraries and parasitics of the level's sign-off power run
read_db $level_dir/layout/final.odb
read_liberty [kit_view lib sg13g2_stdcell_typ_1p20V_25C.lib]
foreach lib [lsort -dictionary [glob -nocomplain $level_dir/power/macro*.lib]] {
  read_liberty $lib
}
read_spef $level_dir/parasitics/typ_1p20V_25C.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $level_dir/power/ports.sdc

# activity, from transitions per second to per ns
set table [open $::env(POWER_ACTIVITY)]
set annotated 0
set missing 0
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] kind name density duty
  set density [expr {$density * 1e-9}]
  switch $kind {
    port { set objects [get_ports -quiet $name] }
    pin { set objects [get_pins -quiet $name] }
    net {
      set net [get_nets -quiet $name]
      set objects [expr {[llength $net] ? [get_pins -quiet -of_objects $net] : {}}]
    }
    default { puts "ERROR: activity line not understood: $line"; exit 1 }
  }
  if {![llength $objects]} {
    incr missing
    if {$missing <= 10} { puts "ACTIVITY MISSING $kind $name" }
    continue
  }
  if {$kind eq "port"} {
    set_power_activity -input_ports $objects -density $density -duty $duty
  } else {
    set_power_activity -pins $objects -density $density -duty $duty
  }
  incr annotated
}
close $table
puts "ACTIVITY $annotated set $missing missing"
if {$missing} {
  puts "ERROR: $missing activity lines name no port, pin or net of the layout"
  exit 1
}

# netlist with placement, and the capacitance of every net
set block [ord::get_db_block]
set netlist [open $out_dir/netlist.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $netlist [join [list inst [$inst getName] [$master getName] $x $y [$master getWidth]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $netlist [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  puts $netlist [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}
close $netlist

set caps [open $out_dir/capacitance.tsv w]
foreach net [get_nets *] {
  puts $caps [join [list [get_full_name $net] [$net capacitance [sta::cmd_scene] max]] \t]
}
foreach cell [lsort -unique [lmap inst [get_cells *] {get_property $inst ref_name}]] {
  foreach port [get_lib_pins -quiet */$cell/*] {
    if {[get_property $port direction] eq "input"} {
      puts $caps [join [list $cell/[get_property $port name] [expr {[get_property $port capacitance] * 1e-12}] \
        [get_property $port is_clock] [get_property $port is_register_clock]] \t]
    }
  }
}
close $caps

# pins that kept the propagated default
set unannotated 0
set left [open $out_dir/unannotated.txt w]
foreach inst [get_cells *] {
  if {[get_property [get_lib_cells -of_objects $inst] name] eq ""} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      puts $left [get_full_name $pin]
      incr unannotated
    }
  }
}
close $left
puts "UNANNOTATED $unannotated"

proc write_power {file insts} {
  set out [open $file w]
  puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
  foreach inst $insts {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    puts $out [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage] \t]
  }
  close $out
}

write_power $out_dir/power.tsv [get_cells *]
report_power

# The registers' data inputs and outputs are set static at their annotated
# duty, so that what remains of their internal power is the clock's alone.
set registers [get_cells -quiet -filter "ref_name =~ $::env(POWER_REGISTERS)" *]
set data_pins {}
foreach pin [get_pins -quiet -of_objects $registers] {
  if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} continue
  if {[get_nets -quiet -of_objects $pin] eq ""} continue
  lappend data_pins $pin [lindex [get_property $pin activity] 1]
}

# Every pin's activity is read before any is set, since each change makes the
# next read propagate the whole design again.
foreach {pin duty} $data_pins {
  set_power_activity -pins $pin -density 0 -duty $duty
}
puts "HELD [llength $registers] registers [expr {[llength $data_pins] / 2}] pins"
write_power $out_dir/held.tsv $registers
puts "POWER SPLIT DONE"
