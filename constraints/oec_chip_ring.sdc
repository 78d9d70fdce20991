# ============================================================================
# oec_chip_ring.sdc  Chip exception for two copies in series
# ============================================================================

# ----------------------------------------------------------------------------
# Chip names
# ----------------------------------------------------------------------------
# Names in the chip netlist, which the chip sets to its own. ring_launch
# matches the master's registers that drive ring_in of copy 0, and
# ring_capture those that take ring_out of copy 1.
set ring_copy0   u_oec0
set ring_copy1   u_oec1
set ring_launch  {u_ring_master/send_*_q*}
set ring_capture {u_ring_master/return_*_q*}

# ----------------------------------------------------------------------------
# ring_clk
# ----------------------------------------------------------------------------
# The path from the master through the address decode of both copies and back
# to the master is never sensitized, so it is false. A copy lets
# ring_out_data[6] follow ring_in only in the cycle in which it sends the
# command symbol of a response, and copy 1 sends that symbol one ring_clk
# after copy 0. Paths through one decode, from the master into copy 1 and from
# copy 0 back to the master, stay timed.
set_false_path -from [get_cells $ring_launch] \
    -through [get_pins "$ring_copy0/ring_out_data\[6\]"] \
    -through [get_pins "$ring_copy1/ring_out_data\[6\]"] \
    -to [get_cells $ring_capture]
