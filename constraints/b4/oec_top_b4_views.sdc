# =============================================================================
# oec_top_b4_views.sdc  View constraints of the 4-bank derivative
# =============================================================================

# Ports, budgets and margins are those of oec_top at 1.25 ns
source [file join [file dirname [info script]] oec_top_b4_period.sdc]
source [file join [file dirname [info script]] .. oec_top_views.sdc]
