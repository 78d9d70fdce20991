.. ============================================================================
.. r30_release_5_1.rst  Release run of release 5.1 from a clean checkout
.. ============================================================================

=========================================
R30 Release 5.1, Release Run
=========================================

1 Run
=====

Run r30 is the release run of release 5.1 on commit cacca07, the commit that
holds run r29's recorded figures. The commit was cloned twice beside the
project, each clone with an empty build folder of its own, so that the lock
is found. The first clone built both layouts at 8 layout threads, rebuilt
release 1.1 for the frozen check and release 2.0's abstract for the LEF
check, and ran the three sign-offs with the release bars side by side
(``make GRADE=g900 signoff RECORD=--release``, ``make signoff
RECORD=--release`` and ``make GRADE=b4 signoff RECORD=--release``, 4 jobs
each), each with its own checks and power runs. It then checked both layouts
against the digests of releases 5.1 and 5.0, ran the region assignment test
with its bad input, built and checked the views of each configuration, and
wrote the tables. The second clone ran ``.ci/run`` (``make ci``) with an
empty HOME beside the sign-offs.

=====================================================  ======================================
Step                                                   Result
=====================================================  ======================================
both layouts, synthesis to GDS                         275 s and 234 s; equal to release
                                                       5.1's digests, and the derivative to
                                                       release 5.0's
make GRADE=g900 signoff RECORD=--release               SIGNOFF PASS with the release bars
                                                       (31 passed, lock and record applied)
make signoff RECORD=--release                          SIGNOFF PASS with the release bars
                                                       (31 passed)
make GRADE=b4 signoff RECORD=--release                 SIGNOFF PASS with the release bars
                                                       (30 passed)
own checks and power runs of every configuration       pass, each with its bad inputs (make
                                                       signoff exit status 0 for all three)
.ci/run, clean clone, empty HOME                       pass, 2,302 s beside the sign-offs
                                                       (8-bank part 2,285 s, derivative
                                                       1,180 s)
check-digest-5.1 and its bad input, both parts;        pass; the netlist with one added cell
check-digest-5.0 and its bad input, derivative         fails each
make GRADE=g900 check-region-assign,                   pass; the bad input fails as it must
check-region-assign-bad
views and check-views, all three configurations        pass (463, 475 and 193 s)
make tables, all three configurations                  equal to run r29's (8-bank parts)
                                                       and run r28's (derivative), the run
                                                       name aside
make release-3.0 release-4.0, in the second clone      each equal to its digests, rebuilt
after .ci/run                                          from e8b0179 and 2dcc4d4
=====================================================  ======================================

2 Figures
=========

Every figure of both 8-bank sign-offs equals run r29's, and every figure of
the derivative equals run r27's, except the simulation time and, for both
8-bank configurations, the mutant share. The release bars count the main
bench alone, so the 8-bank parts read 28 of 30 mutants (93.3 %) where run
r29, with the second benches, read 29 of 30; the survivor that the second
bench catches is the region clock gate's test enable (Irsina-OEC
Verification, section 7). Control logic reads 19 of 20. The derivative reads
29 of 30 and 20 of 20, as in run r27. Both 8-bank parts catch all 19 planted
faults, region_clock_in_reset among them, and the derivative its 25.

3 Not Checked Here
==================

The class table was not built again on this run's parasitics, since the
layout and figures equal run r29's (doc/classes/classes_5_1_g900.txt). DRC
covers a draw of windows, as in every release.
