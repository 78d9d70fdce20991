# ============================================================================
# ring_sdc_no_from.sed  Chip ring exception without the launch registers
# ============================================================================
s/^set_false_path -from \[get_cells \$ring_launch\] \\$/set_false_path \\/
