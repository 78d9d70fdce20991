# =============================================================================
# oec_top_b4.upf  Power intent of oec_top_b4
# =============================================================================

upf_version 2.1
set_scope /

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
create_supply_port VDD
create_supply_port VSS

create_supply_net VDD
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}

# -----------------------------------------------------------------------------
# Power domains
# -----------------------------------------------------------------------------
# Banks 0 to 3 stay on with the core, so there is no switched region, no
# isolation and no level shifter.
create_power_domain PD_AON -include_scope -supply {primary SS_AON}

# -----------------------------------------------------------------------------
# Power states
# -----------------------------------------------------------------------------
# Voltages are those of the SS, TT and FF corners.
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VSS -state {GND 0.00}

create_pst PST_OEC -supplies {VDD VSS}
add_pst_state ALL_ON -pst PST_OEC -state {ON GND}
