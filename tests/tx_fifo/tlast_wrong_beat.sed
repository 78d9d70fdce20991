# ============================================================================
# tlast_wrong_beat.sed  Stored beats take tlast from the third beat
# ============================================================================
s/^  assign stored_last = store_last\[follow_entry\]\[follow_beat\];$/  assign stored_last = store_last[follow_entry][2];/
