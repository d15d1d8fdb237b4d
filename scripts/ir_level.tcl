source [file dirname [info script]]/../flow/common.tcl

set out_dir $::env(IR_OUT)
set scale $::env(IR_SCALE)
set supply_voltage $::env(IR_VOLTAGE)
file mkdir $out_dir

read_lefs
read_def $::env(IR_DEF)
read_libraries typ
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# instance power of the workload, scaled
set power_file [open $::env(IR_POWER)]
set header [split [gets $power_file] "\t"]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  puts "ERROR: $::env(IR_POWER) has no columns instance and total_w"
  exit 1
}
set total 0.0
set missing 0
set read 0
set powered [dict create]
while {[gets $power_file line] >= 0} {
  set fields [split $line "\t"]
  set name [lindex $fields $name_column]
  set watts [expr {[lindex $fields $power_column] * $scale}]
  if {[$block findInst $name] eq "NULL"} {
    incr missing
    continue
  }
  set_pdnsim_inst_power -inst $name -power $watts
  dict set powered [$block findInst $name] $watts
  set total [expr {$total + $watts}]
  incr read
}
close $power_file
# Each copy of a hardened partition draws its own run's power, which the
# partition's power file gives and the top's lists as zero.
if {[info exists ::env(IR_BLOCK_POWER)] && $::env(IR_BLOCK_POWER) ne ""} {
  lassign $::env(IR_BLOCK_POWER) block_master block_file
  set block_handle [open $block_file]
  set block_header [split [gets $block_handle] "\t"]
  set block_column [lsearch -exact $block_header total_w]
  set block_watts 0.0
  while {[gets $block_handle line] >= 0} {
    set block_watts [expr {$block_watts + [lindex [split $line "\t"] $block_column]}]
  }
  close $block_handle
  if {$block_column < 0 || $block_watts <= 0} {
    puts "ERROR: $block_file gives no power for $block_master"
    exit 1
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      set watts [expr {$block_watts * $scale}]
      if {[dict exists $powered $inst]} {
        set total [expr {$total - [dict get $powered $inst]}]
      }
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      dict set powered $inst $watts
      set total [expr {$total + $watts}]
    }
  }
}

set unpowered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && ![dict exists $powered $inst]} {
    lappend unpowered [$inst getName]
  }
}
puts "IR power: $read instances, [format %.4f [expr {$total * 1e3}]] mW at $scale times, $missing not in the layout"
if {$read == 0 || $missing > 0 || [llength $unpowered] > 0} {
  puts "ERROR: the power file does not match the layout (macros without power: $unpowered)"
  exit 1
}

# taps: net, layer, x and y in microns, each on a wire of its own net and at most IR_TAP_SIZE across
set sources [dict create]
if {[info exists ::env(IR_TAPS)] && $::env(IR_TAPS) ne ""} {
  set taps_file [open $::env(IR_TAPS)]
  while {[gets $taps_file line] >= 0} {
    lassign $line net_name layer_name x y
    set net [$block findNet $net_name]
    set found 0
    if {$net ne "NULL"} {
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
            continue
          }
          if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
            set width [expr {min([$box getDX], [$box getDY], $::env(IR_TAP_SIZE) * $dbu) / double($dbu)}]
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
    }
    if {!$found} {
      puts "ERROR: tap of $net_name at ($x, $y) lies on no $layer_name wire of its net"
      exit 1
    }
    dict lappend sources $net_name [list $x $y $width]
  }
  close $taps_file
}

# supply nets, each fed at its taps or over its pins on the top layer
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    lappend nets $net
  }
}
set summary [open $out_dir/nets.tsv w]
puts $summary "net\tvolts\tsources\tpower_w\tscale"
foreach net $nets {
  set net_name [$net getName]
  set volts [expr {[$net getSigType] eq "POWER" ? $supply_voltage : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set feed {-source_type FULL}
  set count pins
  if {[dict size $sources] > 0} {
    if {![dict exists $sources $net_name]} {
      puts "ERROR: $net_name has no tap"
      exit 1
    }
    set vsrc [open $out_dir/$net_name.vsrc w]
    foreach source [dict get $sources $net_name] {
      lassign $source x y width
      puts $vsrc "$x, $y, $width, $volts"
    }
    close $vsrc
    set feed [list -vsrc $out_dir/$net_name.vsrc]
    set count [llength [dict get $sources $net_name]]
  }
  analyze_power_grid -net $net_name {*}$feed -voltage_file $out_dir/$net_name.voltage.csv
  write_pg_spice -net $net_name {*}$feed $out_dir/$net_name.sp
  puts $summary "$net_name\t$volts\t$count\t$total\t$scale"
}
close $summary

# hardened blocks, for the sum of the levels
set blocks [open $out_dir/blocks.tsv w]
puts $blocks "instance\tmaster\tx\ty\torient\twidth\theight"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lassign [$inst getOrigin] x y
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    puts $blocks "[$inst getName]\t[$master getName]\t[expr {$x / double($dbu)}]\t[expr {$y / double($dbu)}]\t[$inst getOrient]\t$width\t$height"
  }
}
close $blocks
