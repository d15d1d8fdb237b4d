source $::env(FLOW_SETTINGS)
set_thread_count $::env(NUM_CORES)

# placer options from make, the seed among them, so that every run draws the same
set PLACER_ARGS [expr {[info exists ::env(PLACER_ARGS)] ? $::env(PLACER_ARGS) : ""}]

# kit views from the platform, which sign-off reads, and from the PDK for memories the platform lacks
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc kit_view {folder name} {
  global platform_dir sram_dir
  if {[file exists $platform_dir/$folder/$name]} {
    return $platform_dir/$folder/$name
  }
  return $sram_dir/$folder/$name
}

proc read_libraries {corner} {
  set names [dict create \
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C} \
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C} \
    typ {stdcell typ_1p20V_25C sram typ_1p20V_25C}]
  read_liberty [kit_view lib sg13g2_stdcell_[dict get $names $corner stdcell].lib]
  foreach macro $::env(MACROS) {
    read_liberty [kit_view lib ${macro}_[dict get $names $corner sram].lib]
  }
  if {[info exists ::env(BLOCK_LIB)]} {
    read_liberty [string map [list CORNER $corner] $::env(BLOCK_LIB)]
  }
}

# slow and fast views together, so that repairs see setup and hold at once
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  set names [dict create \
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C} \
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C} \
    typ {stdcell typ_1p20V_25C sram typ_1p20V_25C}]
  foreach corner $corners {
    read_liberty -corner $corner [kit_view lib sg13g2_stdcell_[dict get $names $corner stdcell].lib]
    foreach macro $::env(MACROS) {
      read_liberty -corner $corner [kit_view lib ${macro}_[dict get $names $corner sram].lib]
    }
    if {[info exists ::env(BLOCK_LIB)]} {
      read_liberty -corner $corner [string map [list CORNER $corner] $::env(BLOCK_LIB)]
    }
  }
}

proc read_lefs {} {
  read_lef [kit_view lef sg13g2_tech.lef]
  read_lef [kit_view lef sg13g2_stdcell.lef]
  foreach macro $::env(MACROS) {
    read_lef [kit_view lef $macro.lef]
  }
  if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
  }
}

# placement region with the instances that must stay inside it
proc add_region {name box instances} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach instance $instances {
    set member [$block findInst $instance]
    if {$member ne "NULL"} {
      $group addInst $member
    }
  }
}

# a flop at a macro pin, held there until placement is done
proc place_at_pin {name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set instance [$block findInst $name]
  set group [$instance getGroup]
  if {$group ne "NULL"} {
    $group removeInst $instance
  }
  $instance setOrient $orient
  $instance setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $instance setPlacementStatus FIRM
}

# regions that guide global placement only, so that repair may put buffers in them
proc release_regions {patterns} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set name [$region getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        foreach group [$region getGroups] {
          odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
        break
      }
    }
  }
}

# the flops at macro pins may move again in later stages
proc release_pin_flops {} {
  foreach instance [[ord::get_db_block] getInsts] {
    if {[$instance getPlacementStatus] eq "FIRM"} {
      $instance setPlacementStatus PLACED
    }
  }
}

proc advance_memory_clocks {} {
  global MEMORY_CLOCK_ADVANCE
  set pins [get_pins -quiet {*u_macro/*CLK}]
  if {[llength $pins]} {
    set_clock_latency [expr {-$MEMORY_CLOCK_ADVANCE}] $pins
  }
}

proc write_stage {name} {
  write_db $::env(FLOW_DIR)/$name.odb
  write_def $::env(FLOW_DIR)/$name.def
  write_verilog $::env(FLOW_DIR)/$name.v
}

proc report_stage {name} {
  set report $::env(FLOW_DIR)/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $::env(FLOW_DIR)/$name.hold.rpt
  report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0 -format end > $::env(FLOW_DIR)/$name.endpoints.rpt
  report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0 -format summary > $::env(FLOW_DIR)/$name.paths.rpt
  set metrics [open $::env(FLOW_DIR)/$name.metrics w]
  puts $metrics "wns_ns [format %.3f [sta::worst_slack -max]]"
  puts $metrics "tns_ns [format %.2f [sta::total_negative_slack -max]]"
  puts $metrics "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
  puts $metrics "hold_tns_ns [format %.2f [sta::total_negative_slack -min]]"
  close $metrics
  report_wns
  report_tns
  report_design_area
}

# The partition's abstract states no antenna figures, so a net that crosses
# its edge can break the rule in the GDS while the router's check passes.
# Each input pin of a partition, and each gate that a partition drives, gets
# a diode beside it before global routing.
proc protect_block_pins {instances diode} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode]
  set core [$block getCoreArea]
  set count 0
  set places {}
  foreach name $instances {
    set instance [$block findInst $name]
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend places $net [$iterm getBBox]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$instance getMaster]} {
            lappend places $net [$load getBBox]
          }
        }
      }
    }
  }
  foreach {net box} $places {
    set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 4000, ([$box yMin] + [$box yMax]) / 2))}]
    set cell [odb::dbInst_create $block $master "block_antenna_$count"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr count
  }
  puts "block pin diodes: $count"
}

# a box in which placement keeps at most this share of the area
proc add_partial_blockage {box density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity $density
}

# buffers that buffer_ports put on ports which only reach a partition's pins
proc unbuffer_ports {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      if {[$iterm isInputSignal] && [[$instance getMaster] getName] eq $::PORT_BUFFER_CELL} {
        lappend names [$instance getName]
      }
    }
  }
  # remove_buffers with no names would strip every buffer of the design
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "port buffers removed: [llength $names]"
}

# A partition's timing view counts only the pin capacitance of its input
# buffer, so a buffer that placement took far into the block hid its wire
# from the top (0.058 pF on tpl_data[48] in route-10, for a view of 0.002 pF).
# Each port's own buffer is therefore moved next to its pin and kept there.
proc hold_port_buffers_at_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set inset [expr {2 * $row_height}]
  set moved {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set instance [[lindex $iterms 0] getInst]
    if {![[$instance getMaster] isCore] || [llength [[$instance getMaster] getMTerms]] > 4} continue
    if {[string match "*clk*" [$bterm getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    lappend moved $instance
  }
  detailed_placement
  foreach instance $moved {
    $instance setPlacementStatus FIRM
  }
  puts "port buffers held at their pins: [llength $moved]"
}

# The platform's RC script gives vias a tenth of the kit's resistance, which
# suits estimates but not extraction: sign-off extracts with the technology
# LEF's cut resistances, and the routed top read up to 0.9 ns faster with
# the platform's values. Extraction therefore runs with the LEF's.
proc kit_cut_resistances {} {
  set lef [open [kit_view lef sg13g2_tech.lef]]
  set tech [ord::get_db_tech]
  set count 0
  set layer ""
  set cut 0
  foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr count
      set cut 0
    }
  }
  close $lef
  if {$count == 0} {
    error "no cut resistance found in the technology LEF"
  }
}
