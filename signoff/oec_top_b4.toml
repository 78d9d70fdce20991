# =============================================================================
# oec_top_b4.toml  Sign-off configuration of the 4-bank derivative
# =============================================================================

include  = ["signoff/oec_top_b4.limits.toml", "signoff/oec_top_b4.bumps.toml"]
design   = "design_b4.json"
patience = 3

[files]
synth = "build/b4/synth/oec_top_b4.v"
def   = "build/b4/final/oec_top_b4.def"
gds   = "build/b4/final/oec_top_b4.gds"

# No frozen table. That check compares a fix or an ECO with its own start,
# and the derivative is a new design with no start. Its pin edge and order
# against release 3.0's final layout are held by make GRADE=b4
# check-pin-order, which runs with its bad inputs in make GRADE=b4 signoff.

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# Each mode file holds its case analysis and comes first, so that the port
# budgets in the common file count from the clock arrival of that mode.
[[mode]]
name = "func"
sdc  = ["constraints/b4/oec_top_b4_period.sdc", "constraints/oec_top_func.sdc", "constraints/oec_top_drivers.sdc", "constraints/oec_top.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/b4/oec_top_b4_period.sdc", "constraints/oec_top_scan_shift.sdc", "constraints/oec_top_drivers.sdc", "constraints/oec_top.sdc"]

# -----------------------------------------------------------------------------
# Port budgets of the project
# -----------------------------------------------------------------------------
# Test ports in every mode: a fifth of the core period
[[timing.port]]
name      = ["test_*", "scan_*"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

# Functional ports keep their budgets during shift, on the 10 ns clocks
[[timing.port]]
name      = ["act_*", "cpl_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["tx_*", "rx_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The kit model ORs written data into the old word, so simulation takes the project models.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
# Every message is a multiple of 8 bytes long (48, 32 or 40), so byte lanes 0
# to 7 of every TX beat are valid.
[[allow]]
what   = "constant_output"
names  = ["tx_tkeep[0]", "tx_tkeep[1]", "tx_tkeep[2]", "tx_tkeep[3]", "tx_tkeep[4]", "tx_tkeep[5]", "tx_tkeep[6]", "tx_tkeep[7]"]
reason = "message lengths are multiples of 8 bytes, so the low eight lanes are always kept"

# Reserved fields of the action descriptor are ignored by the interface.
[[allow]]
what   = "unread_input"
names  = ["act_tdata[5]", "act_tdata[6]", "act_tdata[7]", "act_tdata[16]", "act_tdata[17]", "act_tdata[18]",
             "act_tdata[19]", "act_tdata[20]", "act_tdata[21]", "act_tdata[22]", "act_tdata[23]", "act_tdata[24]",
             "act_tdata[25]", "act_tdata[26]", "act_tdata[27]", "act_tdata[28]", "act_tdata[29]", "act_tdata[30]",
             "act_tdata[31]", "act_tdata[120]", "act_tdata[121]", "act_tdata[122]", "act_tdata[123]", "act_tdata[124]",
             "act_tdata[125]", "act_tdata[126]", "act_tdata[127]"]
reason = "reserved bits [7:5], [31:16] and [127:120] of the action descriptor"

# The port list equals oec_top's, so the chip's wiring is unchanged.
[[allow]]
what   = "unread_input"
names  = ["test_iso_en"]
reason = "the derivative has no switched region and no clamps, so the clamp enable of test mode has no function"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted at any time for at least three cycles, and synchronized on both edges by oec_reset_sync in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_cfg_sync.cfg_req_q", "u_control.u_cfg_sync.cfg_ack_q",
          "u_control.u_cfg_sync.status_req_q", "u_control.u_cfg_sync.status_ack_q"]
reason = "request and acknowledge levels of the configuration and status handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_cfg_sync.ring_ready_q", "u_control.u_cfg_sync.reset_ack_q",
          "u_control.u_cfg_sync.core_reset_flag"]
reason = "each side sees the reset of the other side and restarts its handshake when it ends"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_cfg_sync.image_held_q", "u_control.u_cfg_sync.status_held_q"]
reason = "held while a request is pending and taken once the synchronized request is seen"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to SDFH after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Faults of the derivative
# -----------------------------------------------------------------------------
# Each undoes one of the derivative's own rules: the bank count of 4, its ID,
# the reset image that never waits for a power-up, and MBIST over its six
# macros with oec_top's numbers, both symbol table halves included. The bench
# must fail on every one.
[[fault]]
patch = "tests/faults/b4_eight_banks_accepted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/b4_block_id_part0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/b4_reset_image_power_up.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/b4_reset_image_count_applied.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/b4_mbist_bank2_skipped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/b4_mbist_bank3_unchecked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/b4_mbist_symbol_numbers.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/b4_mbist_symbol_low_number.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/b4_mbist_symbol_low_skipped.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Faults of revision 3 in the shared units
# -----------------------------------------------------------------------------
# oec_top's faults in the units that the derivative shares: the FILL of
# quantity 0, the ring read data and the zero-quantity rejection
[[fault]]
patch = "tests/faults/fill0_completes_ok.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fill0_changes_record.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fill0_kept_in_window.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fill0_no_record_bad_qty.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fill0_frees_empty_record.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/read_bit0_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/zero_qty_new_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/zero_qty_code_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/zero_qty_status_updated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/zero_qty_taken.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/zero_qty_keep.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/zero_qty_occupancy.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tx_fifo_bypass_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tx_fifo_read_no_wrap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tx_fifo_load_under_stall.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tx_fifo_keep_wrong_beat.patch"
fails = "bench"
