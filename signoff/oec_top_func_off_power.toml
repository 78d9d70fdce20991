# =============================================================================
# oec_top_func_off_power.toml  Power and IR drop with banks 4 to 7 off
# =============================================================================

name     = "oec_top_func_off"
kind     = "block"
kit      = "asap7"
include  = ["signoff/oec_top.bumps.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/g900/synth/oec_top.v"
def   = "build/g900/final/oec_top.def"
gds   = "build/g900/final/oec_top.gds"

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
# Power counts from the moment the sequencer reads OFF. The macro powers are
# added to every instance, those of banks 4 to 7 included, although VDD_SW is
# off in this mode.
[power]
mode                     = "func_off"
workload                 = "+test=func_off"
from_ns                  = "func_off_start_ns"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64  = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# -----------------------------------------------------------------------------
# Mode and clocks
# -----------------------------------------------------------------------------
[[mode]]
name = "func_off"
sdc  = ["constraints/oec_top_period.sdc", "constraints/oec_top_func_off.sdc", "constraints/oec_top_drivers.sdc", "constraints/oec_top.sdc"]

[[timing.clock]]
name           = "clk"
modes          = ["func_off"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func_off"]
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
