# ============================================================================
# revision3_spares.patch  FILL of quantity 0 and ID 4F454303 on spares
# ============================================================================
# Spares: spare NAME PIN=REF ...      REF is net:NAME, pin:INSTANCE/PIN or
#                                     new:NAME; pins left out stay tied low
# Loads:  move REF new:NAME           every load of REF moves to the new net
#
# The start nets are those of release 2.0's netlist that carry the named
# signals of its RTL (eco/eco_nets.py). Each spare is the nearest unused one
# of its kind in the domain of the nets it joins (eco/spare_choice.py). The
# kit has no OR2 among the spares, so an AO22 with each pair of inputs on one
# net stands for AO21 and one with a tied pair for AND2.

# ----------------------------------------------------------------------------
# Overfill takes the zero quantity
# ----------------------------------------------------------------------------
# _10677_ is overfill after the candidate select. _14013_ and _14018_ are the
# zero detects of quantity bits 7:0 and 23:8, which revision 2's rejection of
# a zero-quantity NEW or REPLACE already reads.
spare spare_g19_mux2 A1=net:_14013_ A2=net:_14018_ B1=net:_10677_ B2=net:_10677_ Y=new:eco_overfill
move net:_10677_ new:eco_overfill

# ----------------------------------------------------------------------------
# No release on a FILL of quantity 0
# ----------------------------------------------------------------------------
# _14041_ is emptied, the equal compare of leaves and quantity. Synthesis
# frees on emptied alone, since it implies no overfill, so the zero term must
# mask it too: a LIVE record of leaves 0 stays on a FILL of 0.
spare spare_g19_inv_0 A=net:_14041_ Y=new:eco_emptied_n
spare spare_g19_aoi21 A1=net:_14013_ A2=net:_14018_ B=new:eco_emptied_n Y=new:eco_emptied
move net:_14041_ new:eco_emptied

# ----------------------------------------------------------------------------
# ID bit 0 on the ID address
# ----------------------------------------------------------------------------
# _10861_ is read value bit 0 inverted, _10695_ the ID address decode
# inverted, so their AND is the new bit 0 inverted.
spare spare_g27_mux2 A1=net:_10861_ A2=net:_10695_ Y=new:eco_read_value0_n
move net:_10861_ new:eco_read_value0_n
