# ============================================================================
# ring_sdc_no_through.sed  Chip ring exception without the copy 0 pin
# ============================================================================
/^    -through \[get_pins "\$ring_copy0\/ring_out_data\\\[6\\\]"\] \\$/d
