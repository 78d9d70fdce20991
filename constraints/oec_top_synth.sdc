# =============================================================================
# oec_top_synth.sdc  Flow constraints with the synthesis margin
# =============================================================================

source [file join [file dirname [info script]] oec_top_flow.sdc]

# Synthesis builds every path just fast enough for its own estimate of the
# layout, and the clock tree then takes a few ps more on the adders of the hash
# and the sequence number. Synthesis alone times cells 5 % later than layout
# and sign-off, so that those paths keep a margin after the tree.
set_timing_derate -late 1.10 -cell_delay
