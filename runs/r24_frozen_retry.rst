.. ============================================================================
.. r24_frozen_retry.rst  The frozen item of oec_top_b4 tried again
.. ============================================================================

=========================================
R24 Frozen Item Tried Again
=========================================

1 Run
=====

The sign-off command was at version 1.6d. The tree at commit 3577aa2 (the
layout sources of release 4.0, commit 02aecee) was built into an empty build
folder with ``make GRADE=b4 layout-final synth`` (1.3 minutes) and ``make
release-3.0`` (1.6 minutes), which built release 3.0's final DEF, the start
of the derivative's [frozen] table. Both builds equal their release digests:

::

  releases.mk: the derivative's layout of this tree is release 4.0
  releases.mk: the layout of this tree is release 3.0

``signoff run signoff/oec_top_b4.toml --release -j 4`` then took 26 minutes:

::

  ERROR frozen       0 of 1 items passed, 92 s
        error run: yosys exited with 1: ERROR: Module `oec_top_b4' not found!
  PASS  faults       19 of 19 items passed, 310 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF FAIL oec_top_b4 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, levels

Every check but frozen passed with the lock check applied, and the record
check passed against the figures of run r22: setup +74.9 ps, hold +13.0 ps,
41.6 mW, 33,425 synthesized cells. ``make GRADE=b4 check-pin-order`` passed:

::

  pin_order: PASS every signal pin on its edge and in its order (north 262, south 296, west 39)

2 Probe
=======

The command writes the start DEF as a netlist of module oec_top and reads
it with the configuration's top, oec_top_b4. A copy of release 3.0's final
DEF, made with ``sed 's/^DESIGN oec_top ;/DESIGN oec_top_b4 ;/'`` and
differing from it in that one line, was given as the start of an uncommitted
copy of the configuration, all else equal, and only the frozen check was
run:

::

  PASS  frozen       1 of 1 items passed, 55 s
          pass pin_order: 0 changes

So the command can compare pin order across the two outlines, and stops
only on the start's top name. The copy is not release 3.0's final DEF, and
the configuration keeps that DEF as its start.

3 Outcome
=========

The frozen item stays open in signoff/pending as a fault of the command,
with this run in its reason, and release 4.0's release bars stay SIGNOFF FAIL
on it alone. Release 4.0 stays commit 02aecee: this run changed no source,
constraint, flow or configuration, only the pending reason and documents.

4 Continuous Integration
========================

``.ci/run`` passed on a clean clone of fae2f75, the commit that records
this run, with an empty HOME in 33 minutes (``ci: every check passed``).
