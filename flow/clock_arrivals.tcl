source [file dirname [info script]]/common.tcl

# one level, stage and corner a session
read_lefs
read_libraries $::env(CORNER)
read_db $::env(ARRIVALS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# after the tree the placement estimate, after routing the level's own extraction
if {[info exists ::env(ARRIVALS_SPEF)]} {
  read_spef $::env(ARRIVALS_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# what each master is to the clock network
proc master_role {master} {
  global roles
  set name [$master getName]
  if {[dict exists $roles $name]} {
    return [dict get $roles $name]
  }
  set role other
  if {[$master isBlock]} {
    set role [expr {$name in $::env(MACROS) ? "memory" : "block"}]
  } else {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set outputs [lsearch -all [lmap mterm [$master getMTerms] {$mterm getIoType}] OUTPUT]
    if {$cell eq "" || ![llength $outputs]} {
      set role none
    } elseif {[get_property $cell is_clock_gate]} {
      set role gate
    } elseif {[get_property $cell is_buffer]} {
      set role buffer
    } elseif {[get_property $cell is_inverter]} {
      set role inverter
    } elseif {[get_property $cell is_sequential]} {
      set role register
    }
  }
  dict set roles $name $role
  return $role
}
set roles [dict create]

proc unescaped {name} {
  string map {\\ ""} $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc single_input {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# {root port, nearest gate} of a clock net, traced back through buffers and inverters
proc clock_origin {net} {
  global origins
  set name [$net getName]
  if {[dict exists $origins $name]} {
    return [dict get $origins $name]
  }
  set origin [list "" ""]
  set port [input_port_of $net]
  set driver [driver_of $net]
  if {$port ne ""} {
    set origin [list $port ""]
  } elseif {$driver ne ""} {
    set instance [$driver getInst]
    set role [master_role [$instance getMaster]]
    if {$role eq "gate"} {
      set input [$instance findITerm CLK]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set origin [list [lindex [clock_origin [$input getNet]] 0] [unescaped [$instance getName]]]
      }
    } elseif {$role in {buffer inverter}} {
      set input [single_input $instance]
      if {$input ne ""} {
        set origin [clock_origin [$input getNet]]
      }
    }
  }
  dict set origins $name $origin
  return $origin
}
set origins [dict create]

# port registers, with D from an input port or Q to an output port through buffers only
proc from_input_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[input_port_of $net] ne ""} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set instance [$driver getInst]
    if {[master_role [$instance getMaster]] ne "buffer"} {
      return 0
    }
    set net [[single_input $instance] getNet]
  }
  return 0
}

proc to_output_port {net {depth 0}} {
  if {$depth > 32} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set instance [$iterm getInst]
    if {[master_role [$instance getMaster]] ne "buffer"} continue
    foreach output [$instance getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"
          && [to_output_port [$output getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc port_side {instance} {
  set sides {}
  set data [$instance findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL" && [from_input_port [$data getNet]]} {
    lappend sides in
  }
  foreach iterm [$instance getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"
        && [to_output_port [$iterm getNet]]} {
      lappend sides out
      break
    }
  }
  if {![llength $sides]} {
    return "-"
  }
  join $sides ,
}

# clock of each source port
set clock_of_port [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}

# rising edge at the pin, from the clock's own rising edge
proc arrival {pin side edge} {
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return "-"
  }
  format %.4f [expr {$time - $edge}]
}

# every input on the clock network that ends a branch of it, and every memory clock pin
set rows {}
foreach instance [$block getInsts] {
  set role [master_role [$instance getMaster]]
  if {$role in {none buffer inverter}} continue
  foreach iterm [$instance getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getMTerm] getName]
    set pin [sta::db_to_sta_pin $iterm]
    set memory_clock [expr {$role eq "memory" && [string match *CLK $name]}]
    if {![sta::is_clock $pin] && !$memory_clock} continue
    if {$role eq "gate" && $name ne "CLK"} continue
    lassign [clock_origin [$iterm getNet]] root gate
    set clock -
    set period -
    set edge 0.0
    if {[dict exists $clock_of_port $root]} {
      set clock [dict get $clock_of_port $root]
      set object [lindex [get_clocks $clock] 0]
      set period [format %.4f [get_property $object period]]
      set edge [sta::time_sta_ui [lindex [$object waveform] 0]]
    }
    set kind [dict get {register flop gate gate memory memory block block_pin other other} $role]
    set port -
    if {$role eq "register"} {
      if {$gate ne ""} {
        set kind gated_flop
      }
      set port [port_side $instance]
    }
    set cell [[$instance getMaster] getName]
    lappend rows [list $clock $period [get_full_name $pin] $kind $cell $port [expr {$gate eq "" ? "-" : $gate}] \
      [arrival $pin max $edge] [arrival $pin min $edge]]
  }
}

set table [open $::env(ARRIVALS_TSV) w]
puts $table [join {level stage corner clock period_ns pin kind cell port gate max_ns min_ns} \t]
foreach row [lsort -index 2 $rows] {
  puts $table [join [list $DESIGN_NAME $::env(ARRIVALS_STAGE) $::env(CORNER) {*}$row] \t]
}
close $table
puts "clock sinks: [llength $rows]"
