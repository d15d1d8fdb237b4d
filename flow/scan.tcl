# scan flop in place of a flop, with its name and nets, and its scan pins open until stitching
proc swap_flop {name master_name scan_enable} {
  set block [ord::get_db_block]
  set old [$block findInst $name]
  set new [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${name}.scan"]
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$new findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$new findITerm SCE] connect $scan_enable
  if {[$old isPlaced]} {
    $new setOrigin {*}[$old getOrigin]
    $new setOrient [$old getOrient]
    $new setPlacementStatus PLACED
  }
  # the stored name keeps the database's escapes, which the name from the
  # netlist lacks; without them the SPEF named registers that nothing found
  set stored [$old getName]
  set group [$old getGroup]
  odb::dbInst_destroy $old
  $new rename $stored
  if {$group ne "NULL"} {
    $group addInst $new
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {instance pin} {
  set iterm [[[ord::get_db_block] findInst $instance] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# the netlist ties the scan outputs low, so the port is freed and its drivers removed
proc free_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  # A tie net that also feeds other pins keeps its cells, but not the port's
  # name, which would make it read as the port's net in a DEF.
  $net rename "[string map {[ _ ] {}} $name]_tie"
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      break
    }
    set driver [lindex $drivers 0]
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# one chain from its scan input port through the flops to its scan output port
proc link_chain {scan_in scan_out flops} {
  set block [ord::get_db_block]
  set previous [port_net $scan_in]
  foreach flop $flops {
    [[$block findInst $flop] findITerm SCD] connect $previous
    set previous [output_net $flop Q]
  }
  free_port $scan_out
  [$block findBTerm $scan_out] connect $previous
}
