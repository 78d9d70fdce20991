# ============================================================================
# timing_session.tcl  Design at one corner and mode, as sign-off loads it
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
proc input_from_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "timing_session: $name is not set"
  }
  string trim $::env($name)
}

set top_name      [expr {[info exists env(TIMING_TOP)] ? $env(TIMING_TOP) : "oec_top"}]
set db_file       [expr {[info exists env(TIMING_DB)] ? [string trim $env(TIMING_DB)] : ""}]
set netlist_file  [expr {$db_file eq "" ? [input_from_env TIMING_NETLIST] : ""}]
set spef_file     [input_from_env TIMING_SPEF]
set liberty_files [input_from_env TIMING_LIBERTY]
set sdc_files     [input_from_env TIMING_SDC]
set corner        [input_from_env TIMING_CORNER]
set mode          [input_from_env TIMING_MODE]

foreach file [concat $db_file $netlist_file $spef_file $liberty_files $sdc_files] {
  if {![file exists $file]} {
    error "timing_session: $file not found"
  }
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
# Sign-off's loading order: cell libraries, then the macro views. The kit's
# timing groups on output ports are ignored there too.
suppress_msg 1212
foreach lib $liberty_files {
  read_liberty $lib
}
# Give the sign-off's own database (TIMING_DB) to time ports as sign-off does.
# From a netlist the budget helper can't tell the SRAM clock pins from the
# tree sinks, and its mean arrival moves the port budgets by about 0.5 ps.
if {$db_file ne ""} {
  read_db $db_file
} else {
  read_verilog $netlist_file
  link_design $top_name
}
read_spef $spef_file

# The constraints are written in ps and fF whatever library comes first
set_cmd_units -time ps -capacitance fF

# The port budgets of the constraints measure the built tree, so the
# parasitics must be in place before the constraints are sourced.
set ::clock_tree_built 1
set env(SIGNOFF_CORNER) $corner
set env(SIGNOFF_MODE)   $mode
foreach file $sdc_files {
  source $file
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read again because a net that an SDC budget has timed keeps its reduced
# model, which the output loads set after it do not reach.
read_spef $spef_file

