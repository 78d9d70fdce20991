.. ============================================================================
.. r23_release_4_0.rst  Release run 4.0 of the derivative oec_top_b4
.. ============================================================================

=========================================
R23 Release Run 4.0
=========================================

1 Run
=====

Release 4.0 is commit 02aecee. A clean clone of it sat beside the project,
so that the sign-off found the lock, with an empty build folder of its own.
It ran the steps below with 8 layout threads and 4 jobs for each sign-off
run. The rebuilds of the older releases ran beside the sign-off, and the
release bars beside the views, tables and reports.

=====================================================  =========  ================================
Step                                                   Minutes    Result
=====================================================  =========  ================================
make GRADE=b4 layout-final synth                       3          GDS; rule check 0 after
                                                                  routing and at the finish stage
make release-3.0                                       3          the tree's 8-bank layout equals
                                                                  release 3.0's digests
make release-1.1 release-2.0 release-2.1               13         each rebuilt from its release
                                                                  commit, equal to its digests
make GRADE=b4 signoff                                  48         SIGNOFF OPEN (30 passed, lock
                                                                  applied, record passed; frozen
                                                                  open); every own check and bad
                                                                  input passes; scan_shift power
                                                                  and IR pass
signoff run signoff/oec_top_b4.toml --release          36         SIGNOFF FAIL on frozen alone
                                                                  (30 passed), since a release
                                                                  takes no pending row
make GRADE=b4 views check-views                        3          every view built and checked
make GRADE=b4 tables RUN=r23                           0          runs/r23_tables.rst, equal to
                                                                  run r22's
make GRADE=b4 path-classes crossbar-length             0          classes, crossbar and tx_tready
tready-tree CLASS_MARGIN=400                                      cone equal to run r22's
make ci                                                25         ci: every check passed (both
                                                                  8-bank function runs, the
                                                                  3.0 synthesis digest, the
                                                                  bench, and the derivative's
                                                                  checks)
=====================================================  =========  ================================

The sign-off command's own lines:

::

  OPEN  frozen       0 of 1 items passed
  PASS  faults       19 of 19 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF OPEN oec_top_b4 (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, levels
  --release:
  ERROR frozen       0 of 1 items passed
  SIGNOFF FAIL oec_top_b4 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, levels

2 Equal to Run r22
==================

The layout is that of run r22. The final DEF, the final netlist, the
synthesis netlist and the date-free GDS equal those of run r22, the tables
are equal line for line, and the record check passed against run r22's
figures. releases/release-4.0.sha256 holds the digests of this run, and
``make release-4.0`` checks a build against them.

::

  releases.mk: the layout of this tree is release 3.0
  releases.mk: the rebuilt release 1.1 is the layout of run r12
  releases.mk: the rebuilt release 2.0 equals its digests
  releases.mk: the rebuilt release 2.1 equals its digests
  check_views: 597 port bits agree in the LEF and 3 Liberty files
  check_views_mutants: all 8 bad views rejected
  pin_order: PASS every signal pin on its edge and in its order (north 262, south 296, west 39)

3 What Stays Open
=================

The frozen item is a fault of the command, listed in signoff/pending with
its reason; the project's pin order check stands in and passed in this run.
The derivative is therefore not signed off by the command's verdict, though
every other check of it passed. The figures of release 4.0 are those of
runs/r23_tables.rst and of run r22's record.

4 Continuous Integration
========================

``.ci/run`` passed on a clean clone of 319725e, the release commit with the
tool notes and the release digests added, with an empty HOME in 32 minutes,
while this run went on beside it. ``make ci`` in this run took 25 minutes.
