add_global_connection -net $POWER_NET -pin_pattern {^VDD$} -power
add_global_connection -net $POWER_NET -pin_pattern {^VDD!$}
add_global_connection -net $POWER_NET -pin_pattern {^VDDARRAY!$}
add_global_connection -net $GROUND_NET -pin_pattern {^VSS!?$} -ground
add_global_connection -net $SWITCHED_NET -inst_pattern {^u_group[0-9]$} -pin_pattern "^$SWITCHED_NET\$" -power
global_connect

set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET -secondary_power $SWITCHED_NET

# rails and topmetal1 straps of the strip
define_pdn_grid -name core -voltage_domains CORE -pins $TOP_SUPPLY_LAYER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TOP_WIDTH -pitch $PDN_STRAP_PITCH -offset 13.6 -nets [list $POWER_NET $GROUND_NET]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# topmetal2 straps along the length, switched supply over the partitions and always-on over the strip
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_box [[$block findInst [lindex $BLOCK_INSTANCES 0]] getBBox]
set partition_low [expr {[$partition_box yMin] / double($dbu)}]
set partition_high [expr {[$partition_box yMax] / double($dbu)}]
set die_high [expr {[[$block getDieArea] yMax] / double($dbu)}]
add_pdn_stripe -grid core -layer $TOP_SUPPLY_LAYER -width $PDN_TM2_WIDTH -pitch $PDN_TM2_PITCH \
  -offset [expr {$partition_low + 20}] -number_of_straps [expr {int(($partition_high - $partition_low - 40) / $PDN_TM2_PITCH) + 1}] \
  -nets [list $SWITCHED_NET $GROUND_NET]

# The rows of the south margin, below the partitions, reach topmetal2 through
# this pair of straps along the length, with the upper one's edge on the
# partitions' south edge. They stand PDN_TM2_WIDE_SPACE apart, the space that
# the kit asks beside a line wider than 5 um over a run of more than 50 um
# (TM2.bR), which the straps' pitch keeps everywhere else.
set south_power [expr {$partition_low - 1.5 * $PDN_TM2_WIDTH - $PDN_TM2_WIDE_SPACE}]
add_pdn_stripe -grid core -layer $TOP_SUPPLY_LAYER -width $PDN_TM2_WIDTH -pitch $die_high \
  -offset $south_power -spacing $PDN_TM2_WIDE_SPACE -number_of_straps 1 -nets [list $POWER_NET $GROUND_NET]

# The partitions' ground pins end about 12 um below their north edge and the
# strip's rows, which carry its topmetal1 straps, start above the halo. This
# wide ground strap overlaps both, so that the strip's ground reaches the taps
# over the partitions along the whole length rather than through the margins.
set pin_top 0
foreach pin [[[ord::get_db] findMaster $BLOCK_MASTER] getMTerms] {
  if {[$pin getSigType] eq "GROUND"} {
    foreach port [$pin getMPins] {
      foreach box [$port getGeometry] {
        set pin_top [expr {max($pin_top, [$box yMax])}]
      }
    }
  }
}
set pin_top [expr {([$partition_box yMin] + $pin_top) / double($dbu)}]
set row_bottom $die_high
foreach row [$block getRows] {
  set row_low [expr {[[$row getBBox] yMin] / double($dbu)}]
  if {$row_low >= $partition_high} {
    set row_bottom [expr {min($row_bottom, $row_low)}]
  }
}
set bridge_low [expr {$pin_top - $PDN_BRIDGE_OVERLAP}]
set bridge_high [expr {$row_bottom + $PDN_BRIDGE_OVERLAP}]
add_pdn_stripe -grid core -layer $TOP_SUPPLY_LAYER -width [expr {$bridge_high - $bridge_low}] -pitch $die_high \
  -offset [expr {($bridge_low + $bridge_high) / 2}] -number_of_straps 1 -nets [list $GROUND_NET]

# strip straps from the next whole 5 um above the bridge, where the taps stand
set strip_low [expr {ceil(($bridge_high + $PDN_TM2_WIDTH) / 5.0) * 5.0}]
add_pdn_stripe -grid core -layer $TOP_SUPPLY_LAYER -width $PDN_TM2_WIDTH -pitch $PDN_TM2_PITCH \
  -offset $strip_low -number_of_straps [expr {int(($die_high - $strip_low - 15) / $PDN_TM2_PITCH) + 1}] \
  -nets [list $POWER_NET $GROUND_NET]
add_pdn_connect -grid core -layers [list TopMetal1 $TOP_SUPPLY_LAYER]

# partition pins on topmetal1 under the topmetal2 straps
define_pdn_grid -name partition -macro -cells $BLOCK_MASTER -voltage_domains CORE -halo {0 0}
add_pdn_connect -grid partition -layers [list TopMetal1 $TOP_SUPPLY_LAYER]

# metal5 straps over the memories, whose supply pins stand on metal4
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid memory -layer Metal5 -width $PDN_MEMORY_WIDTH -pitch $PDN_MEMORY_PITCH -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
