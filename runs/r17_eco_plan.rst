.. ============================================================================
.. r17_eco_plan.rst  Plan of the metal-only ECO, timed on release 2.0
.. ============================================================================

=========================================
R17 Plan of the Metal-only ECO
=========================================

1 Nets of Release 2.0
=====================

eco/eco_nets.py matched named signals of revision 2's RTL, read as plain
gates with two probe wires (the zero quantity and the ID address), against
the final netlist of release 2.0 (run r16, equal to run r15). The probe RTL
served this search only.

=====================================  =========  ===========  =======================================
Signal                                 Polarity   Net          Driver, loads
=====================================  =========  ===========  =======================================
overfill after the candidate select    same       _10677_      OA21x2 SLVT, 3 (one an INVx3 to 13 more)
emptied after the candidate select     same       _14041_      OAI21x1 LVT, 1
quantity is zero                       none       -            -
zero-quantity NEW or REPLACE           same       _14019_      AND3x2 of _14011_, _14013_, _14018_
read value bit 0                       inverted   _10861_      OA331x1, 1 (read_value_q[0])
ID address decode                      inverted   _10695_      OR2x2, 8
=====================================  =========  ===========  =======================================

No net means "quantity is zero" alone, but revision 2's rejection of a
zero-quantity NEW or REPLACE ANDs it from two zero detects that stand on
their own: _14013_ for quantity bits 7:0 and _14018_ for bits 23:8, both
AND trees of the merge register's QN outputs. The ECO reads those two, so
no zero detect is rebuilt and no quantity flop gains more than the two
loads that it had.

2 Patch
=======

The kit has no OR2 or AND2 among the spares, so an AO22 with each input pair
on one net stands for OR, and one with its B pair left tied low for AND.

==================  ==============  ========================================================
Spare               Kind            Function
==================  ==============  ========================================================
spare_g19_mux2      AO22x1          overfill OR (bits 7:0 zero AND bits 23:8 zero)
spare_g19_inv_0     INVx2           emptied inverted
spare_g19_aoi21     AOI21x1         emptied AND NOT (bits 7:0 zero AND bits 23:8 zero)
spare_g27_mux2      AO22x1          (read value bit 0 inverted) AND (ID address inverted)
==================  ==============  ========================================================

The first plan had the first and last spare only. The screen of
eco/eco_diff.py passed it on 9,213 endpoints, but the sign-off equivalence
of a trial layout found 188 registers whose next state differed: the status
field of the completion slots, the bypass content and the occupancy
counters. Synthesis frees a record on emptied alone, since an equal
quantity implies no overfill, so a FILL of 0 on a record of leaves 0 still
freed it. The screen's random patterns never reach leaves 0 with quantity
0. A slot that holds them (eco/slots_revision3.txt) makes the screen fail
the first plan on 146 endpoints. The emptied compare is masked by the zero
term too, and the screen and the equivalence of a second trial pass.

eco/spare_choice.py ranks the unused spares of each kind and domain by the
half-perimeter wire that they add to the nets they join. Each spare of the
patch is the first of its ranking (group g19 sits about 10 um west of the
modify logic, group g27 beside the ring node's read multiplexer); the two
inverters of g19 tie at 11.2 um.

3 Timing before the Patch
=========================

The trial ECO ran the metal-only stages (rewire, incremental route, finish)
on release 2.0's database with the stages of commit 43b9768, with 12 nets routed
again and no rule-check violation. Its slack at SS was taken with the flow's
own extraction, against release 2.0's layout with the same extraction and
with the sign-off parasitics of run r15, by scripts/path_classes.tcl in mode
func.

==========================================  ==============  ==============  ==============
Class (worst endpoint at SS)                2.0, sign-off   2.0, flow       Trial, flow
                                            parasitics      extraction      extraction
==========================================  ==============  ==============  ==============
Same-ID compare and newest-record select    +65.1           +59.5           +43.9
Completion register                         +74.1           +69.1           +55.1
Record decision and update                  +103.1          +97.6           +97.4
Occupancy counter after the decision        +146.0          +138.4          +96.5
Action hash                                 +48.3           +33.8           +33.8
Other (report hash)                         +64.3           +55.4           +55.4
==========================================  ==============  ==============  ==============

The worst path through the ECO gates runs from u_modify.bypass_word[0]
through the emptied compare, spare_g19_inv_0 and spare_g19_aoi21 to
u_window.entry_content[520], at +43.9 ps. Through the overfill AO22 it is
+46.1 ps (to u_window.entry_content[171]); that endpoint had +122.3 ps
before. The AO22x1 drives 5.1 fF and takes 70 ps with a 64 ps slew. The
ring path through spare_g27_mux2 has +4,919 ps on ring_clk. Hold at FF
through the ECO gates is +134.0 ps on clk and +93.7 ps on ring_clk. Every
class keeps a margin, the flow's extraction read 6 to 15 ps below sign-off
at release 2.0, and no spare buffer is needed to repeat or unload a net.
