# =============================================================================
# oec_top.toml  Sign-off configuration of the 0.8 GHz part
# =============================================================================

include  = ["signoff/oec_top.limits.toml", "signoff/oec_top.bumps.toml"]
design   = "design.json"
patience = 3

# The 0.8 GHz part of release 3.0 is the layout of the 0.9 GHz part, built
# at 1.111 ns and judged here at 1.25 ns
[files]
synth = "build/g900/synth/oec_top.v"
def   = "build/g900/final/oec_top.def"
gds   = "build/g900/final/oec_top.gds"

# The part takes the place of release 1.1 on the chip, so its outline, pins
# and pin order are those of release 1.1, rebuilt by make from its release
# commit. Everything inside the outline is built anew.
[frozen]
start  = "build/release-1.1/src/build/eco/final/oec_top.def"
keep   = ["pins", "pin_order", "outline"]
reason = "revision 3 in the outline and pin positions of release 1.1"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# Each mode file holds its case analysis and comes first, so that the port budgets in the common
# file count from the clock arrival of that mode.
[[mode]]
name = "func"
sdc  = ["constraints/oec_top_period.sdc", "constraints/oec_top_func.sdc", "constraints/oec_top_drivers.sdc", "constraints/oec_top.sdc"]

[[mode]]
name = "func_off"
sdc  = ["constraints/oec_top_period.sdc", "constraints/oec_top_func_off.sdc", "constraints/oec_top_drivers.sdc", "constraints/oec_top.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/oec_top_period.sdc", "constraints/oec_top_scan_shift.sdc", "constraints/oec_top_drivers.sdc", "constraints/oec_top.sdc"]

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

# -----------------------------------------------------------------------------
# Extra bench
# -----------------------------------------------------------------------------
# The config run puts a stuck cell in the symbol table. This bench adds one
# in bank 6, through the same macro models, and does not count at a release.
[[extra_bench]]
top       = "oec_tb"
files     = ["tb/oec_model.sv", "tb/oec_scoreboard.sv", "tb/oec_act_driver.sv", "tb/oec_cpl_monitor.sv",
             "tb/oec_exchange.sv", "tb/oec_ring_master.sv", "tb/oec_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=mbist_fault +stuck_macro=u_bank_region.u_lane6.u_ram.u_macro +expect_fail=6"]

# The region clock must stop while the sequencer is OFF, and no port shows a
# clock that runs there, so this bench binds a probe onto the gate's nets and
# runs the power sequence
[[extra_bench]]
top       = "oec_tb"
files     = ["tb/oec_model.sv", "tb/oec_scoreboard.sv", "tb/oec_act_driver.sv", "tb/oec_cpl_monitor.sv",
             "tb/oec_exchange.sv", "tb/oec_ring_master.sv", "tb/oec_tb.sv",
             "tests/region_clock/oec_region_clock_probe.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=power"]

# -----------------------------------------------------------------------------
# Faults of revision 3
# -----------------------------------------------------------------------------
# Each undoes one part of the FILL of quantity 0, of the ID, of the ring read
# data or of the zero-quantity rejection of revision 2, and two run the region
# clock while the sequencer is OFF (the gate's test enable stuck at 1, or its
# enable reset to 1 in core reset), so the bench must fail on every one.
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
patch = "tests/faults/block_id_revision2.patch"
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
patch = "tests/faults/region_clock_test_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/region_clock_in_reset.patch"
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

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "func_off"]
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
