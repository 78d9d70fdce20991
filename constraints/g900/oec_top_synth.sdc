# =============================================================================
# oec_top_synth.sdc  Synthesis constraints of the 0.9 GHz speed grade
# =============================================================================

source [file join [file dirname [info script]] oec_top_period.sdc]
source [file join [file dirname [info script]] .. oec_top_synth.sdc]
