# ============================================================================
# load_while_stalled.sed  Port data loads from the store against tx_tready
# ============================================================================
s/^    if (port_load) begin$/    if (port_load | from_store) begin/
