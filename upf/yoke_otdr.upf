upf_version 2.1
set_design_top yoke_otdr

# POWER DOMAINS
# The four correlator banks are switched off between measurements. Everything else, the SRAMs
# included, stays on.
create_power_domain PD_AON -include_scope
create_power_domain PD_COR -elements {u_bank0 u_bank1 u_bank2 u_bank3}

# SUPPLIES
# Both rails are 1.2 V, so no level shifter is needed. VSS is shared and joined in metal.
create_supply_port VDD_AON -direction in
create_supply_port VDD_COR -direction in
create_supply_port VSS -direction in

create_supply_net VDD_AON -domain PD_AON
create_supply_net VDD_COR -domain PD_COR
create_supply_net VSS -domain PD_AON
create_supply_net VSS -domain PD_COR -reuse

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_COR -ports VDD_COR
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_COR -primary_power_net VDD_COR -primary_ground_net VSS

# SUPPLY STATES
add_port_state VDD_AON -state {ON 1.2}
add_port_state VDD_COR -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst yoke_otdr_pst -supplies {VDD_AON VDD_COR VSS}
add_pst_state banks_on -pst yoke_otdr_pst -state {ON ON GND}
add_pst_state banks_off -pst yoke_otdr_pst -state {ON OFF GND}

# ISOLATION
# Every bank output is clamped to 0 in the parent, on VDD_AON, by the AND gates of otdr_clamp
# that the RTL already holds, so no cell is inserted from this strategy. The power controller's
# clamp enable register closes them while it is high.
set_isolation iso_banks -domain PD_COR -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal u_power_ctrl/clamp_en_reg -isolation_sense high -location parent
