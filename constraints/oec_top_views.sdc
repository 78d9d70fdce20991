# =============================================================================
# oec_top_views.sdc  Constraints for the block's Liberty timing models
# =============================================================================

# Release 1.1's core period, unless a speed grade's constraints set their own first
if {![info exists ::core_period]} {
    source [file join [file dirname [info script]] oec_top_period.sdc]
}

# -----------------------------------------------------------------------------
# Common constraints
# -----------------------------------------------------------------------------
# The input drivers are left out. A timing model can count the driver of a
# clock port into every arc, and the chip would then read hold inside the
# block as better than it is. The chip sets its own drivers on the block's
# inputs.
source [file join [file dirname [info script]] oec_top.sdc]

# -----------------------------------------------------------------------------
# Static test inputs
# -----------------------------------------------------------------------------
# As in the flow constraints, test_mode is held at 0 and scan_en stays free.
set_case_analysis 0 [get_ports test_mode]
