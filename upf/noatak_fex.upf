upf_version 2.1
set_design_top noatak_fex

# supplies
create_supply_port VDD_AON -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set ss_aon -function {power VDD_AON} -function {ground VSS}
create_supply_set ss_sw -function {power VDD_SW} -function {ground VSS}

# domains
create_power_domain PD_AON -include_scope -supply {primary ss_aon}
create_power_domain PD_SW -elements {u_group0 u_group1 u_group2 u_group3} -supply {primary ss_sw}

set_domain_voltage -domain PD_AON -voltage 1.2
set_domain_voltage -domain PD_SW -voltage 1.2

# VDD_SW comes from an off-chip load switch that the output pwr_sw_en turns
# on, so the block holds no switch cell and PD_SW follows that port.
add_power_state PD_SW -state ON {-logic_expr {pwr_sw_en == 1}}
add_power_state PD_SW -state OFF {-logic_expr {pwr_sw_en == 0}}

# The clamps already stand in the RTL as the AND gates of
# boundary[0..3].u_iso_clamp on VDD_AON, and power_seq drives their enable.
# This strategy describes them, and no isolation cell is to be inserted.
set_isolation iso_group -domain PD_SW -applies_to outputs -clamp_value 0 \
  -isolation_signal u_power_seq/clamp_n -isolation_sense low -location parent \
  -isolation_supply_set ss_aon

set_retention ret_none -domain PD_SW -no_retention
