# ============================================================================
# late_bypass.sed  Push reaches the port only when the unit is empty
# ============================================================================
# A push in the cycle that the last beat leaves, with nothing stored behind,
# waits in the store and is loaded from there one cycle later.
s/^  assign from_store    = port_valid & (~port_last | stored_behind);$/  assign from_store    = port_valid ? (~port_last | stored_behind) : (write_entry != read_entry);/
s/^  assign port_load     = port_enable & (from_store | push);$/  assign port_load     = port_enable \& (from_store | push \& ~port_valid);/
s/^        port_valid <= from_store | push;$/        port_valid <= from_store | push \& ~port_valid;/
