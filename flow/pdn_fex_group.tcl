add_global_connection -net $POWER_NET -pin_pattern {^VDD$} -power
add_global_connection -net $POWER_NET -pin_pattern {^VDD!$}
add_global_connection -net $POWER_NET -pin_pattern {^VDDARRAY!$}
add_global_connection -net $GROUND_NET -pin_pattern {^VSS!?$} -ground
global_connect

set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# rails and the topmetal1 straps that carry the pins
define_pdn_grid -name core -voltage_domains CORE -pins $TOP_SUPPLY_LAYER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $TOP_SUPPLY_LAYER -width $PDN_TOP_WIDTH -pitch $PDN_STRAP_PITCH -offset 13.6
add_pdn_connect -grid core -layers [list Metal1 $TOP_SUPPLY_LAYER]

# metal5 straps over the memories, whose supply pins stand on metal4
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid memory -layer Metal5 -width $PDN_MEMORY_WIDTH -pitch $PDN_MEMORY_PITCH -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers [list Metal5 $TOP_SUPPLY_LAYER]

pdngen
