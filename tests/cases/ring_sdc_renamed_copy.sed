# ============================================================================
# ring_sdc_renamed_copy.sed  Chip ring exception naming copy 1 wrongly
# ============================================================================
s/^set ring_copy1   u_oec1$/set ring_copy1   u_oec_1/
