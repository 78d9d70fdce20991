# =============================================================================
# oec_top.upf  Power intent of oec_top
# =============================================================================

upf_version 2.1
set_scope /

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

create_supply_set SS_AON    -function {power VDD}    -function {ground VSS}
create_supply_set SS_BANKHI -function {power VDD_SW} -function {ground VSS}

# -----------------------------------------------------------------------------
# Power domains
# -----------------------------------------------------------------------------
create_power_domain PD_AON    -include_scope             -supply {primary SS_AON}
create_power_domain PD_BANKHI -elements {u_bank_region}  -supply {primary SS_BANKHI}

# VDD_SW is switched by the card regulator outside the block, so no switch cell is placed here.

# -----------------------------------------------------------------------------
# Isolation
# -----------------------------------------------------------------------------
# The clamps already stand in the RTL: every signal that leaves u_bank_region passes one
# AND2x2_ASAP7_75t_R (u_and in oec_iso_clamp) in PD_AON, which outputs 0 while clamp_n is 0.
# This strategy describes those cells so that no tool adds a second clamp. The enable is the clamp
# output of oec_region_seq, active low. With test_mode at 1 it follows test_iso_en instead.
# Timing repair may resize a clamp or change its threshold flavour, so every AND2 of the
# library counts as a clamp cell.
set_isolation ISO_BANKHI -domain PD_BANKHI \
    -applies_to           outputs \
    -clamp_value          0 \
    -isolation_supply_set SS_AON \
    -isolation_signal     u_control/u_region_seq/clamp_n \
    -isolation_sense      low \
    -location             fanout

use_interface_cell ISO_BANKHI_AND2 -strategy ISO_BANKHI -domain PD_BANKHI \
    -lib_cells {AND2x2_ASAP7_75t_R  AND2x4_ASAP7_75t_R  AND2x6_ASAP7_75t_R
                AND2x2_ASAP7_75t_L  AND2x4_ASAP7_75t_L  AND2x6_ASAP7_75t_L
                AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}

# Inputs of the region come from PD_AON, which stays on whenever VDD_SW is on, so they need no
# isolation. Both rails run at the same voltage, so there are no level shifters.

# -----------------------------------------------------------------------------
# Power states
# -----------------------------------------------------------------------------
# Voltages are those of the SS, TT and FF corners.
add_port_state VDD    -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS    -state {GND 0.00}

create_pst PST_OEC -supplies {VDD VDD_SW VSS}
add_pst_state ALL_ON     -pst PST_OEC -state {ON ON  GND}
add_pst_state BANKHI_OFF -pst PST_OEC -state {ON OFF GND}
