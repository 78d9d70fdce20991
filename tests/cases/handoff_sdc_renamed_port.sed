# ============================================================================
# handoff_sdc_renamed_port.sed  Hand-off SDC naming rx_tlast as rx_last
# ============================================================================
s/\(get_ports {rx_tvalid rx_tdata\[\*\] rx_tkeep\[\*\]\) rx_tlast /\1 rx_last /
