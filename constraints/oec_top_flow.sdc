# =============================================================================
# oec_top_flow.sdc  Constraints that synthesis and layout optimize against
# =============================================================================

# Release 1.1's core period, unless a speed grade's constraints set their own first
if {![info exists ::core_period]} {
    source [file join [file dirname [info script]] oec_top_period.sdc]
}

source [file join [file dirname [info script]] oec_top_drivers.sdc]
source [file join [file dirname [info script]] oec_top.sdc]

# test_mode is static: it is set before the clocks run, and every sign-off
# mode holds it by case analysis, so no mode times a transition of it. Held at
# 0 here for the same reason, while scan_en stays free and shift paths still
# get hold repair.
set_case_analysis 0 [get_ports test_mode]
