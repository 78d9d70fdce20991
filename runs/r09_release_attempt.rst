.. ============================================================================
.. r09_release_attempt.rst  First release run of revision 2
.. ============================================================================

=========================================
R09 First Release Run of Revision 2
=========================================

1 Run
=====

Commit f5aba4b holds revision 2: the RTL, bench and faults of the
zero-quantity rejection, the ECO on release 1.0 and its sign-off
configuration, the ring pair bench and the region clock probe. A clean clone
with an empty build folder ran ``make layout-final`` (3.8 minutes: release
1.0 rebuilt and checked against run r08, then the ECO to GDS), then ``make
signoff RECORD=--record`` and, beside it, ``signoff run signoff/oec_top.toml
--release`` with its own output folder.

Both sign-off runs failed on the same three checks and passed every other.

::

  ERROR size         0 of 1 items passed, 0 s
          error run: files.synth: there is no file build/oec_top/synth/oec_top.v
  ERROR equiv        0 of 1 items passed, 30 s
  ERROR gatesim      12 of 13 items passed, 1278 s
          error synth/build: files.synth: there is no file build/oec_top/synth/oec_top.v
  SIGNOFF FAIL oec_top (not signed off): 27 passed; failed: gatesim, size, equiv;
  not applicable: lock, antenna, rebuilt, levels

2 Cause and Fix
===============

Up to release 1.0 the final layout was built from the synthesis netlist, so
``make layout-final`` made it on the way. The layout of revision 2 is the ECO
on the rebuilt database of 1.0, which needs no synthesis of the new RTL, and
the equivalence, size and gate simulation checks read that synthesis as
files.synth. ``make signoff`` now builds it before the sign-off command
(commit a366a55). Nothing else changed, and the release was made again in
run r10.

The other checks of this run passed on a layout that is byte for byte that of
run r10: frozen (25 cells added, none removed, resized or moved, 67 nets
routed again), rtl, slack (setup +30.4 ps at SS, hold +15.9 ps at FF), IR,
DRC, LVS, coverage and mutants. The run was stopped after the two sign-off
runs.
