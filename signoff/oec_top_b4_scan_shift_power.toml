# =============================================================================
# oec_top_b4_scan_shift_power.toml  Power and IR drop of the derivative in scan shift
# =============================================================================

name     = "oec_top_b4_scan_shift"
kind     = "block"
kit      = "asap7"
include  = ["signoff/oec_top_b4.bumps.toml"]
design   = "design_b4.json"
patience = 3

[files]
synth = "build/b4/synth/oec_top_b4.v"
def   = "build/b4/final/oec_top_b4.def"
gds   = "build/b4/final/oec_top_b4.gds"

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------
[limits]
# 3 % of each supply at 1.25 times the peak workload's power, held at
# 3 / 1.25 = 2.4 % of the workload's power
ir_drop_pct = 2.4

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Every run ends with the functional period, so the shift period comes from a
# plusarg of its own.
[power]
mode                     = "scan_shift"
workload                 = "+test=scan_shift +shift_period_ns=10"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64  = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# -----------------------------------------------------------------------------
# Mode and clocks
# -----------------------------------------------------------------------------
[[mode]]
name = "scan_shift"
sdc  = ["constraints/b4/oec_top_b4_period.sdc", "constraints/oec_top_scan_shift.sdc", "constraints/oec_top_drivers.sdc", "constraints/oec_top.sdc"]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The kit model ORs written data into the old word, so the workload takes the
# project models.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
