# =============================================================================
# oec_top_views.sdc  Timing model constraints of the 0.9 GHz speed grade
# =============================================================================

source [file join [file dirname [info script]] oec_top_period.sdc]
source [file join [file dirname [info script]] .. oec_top_views.sdc]
