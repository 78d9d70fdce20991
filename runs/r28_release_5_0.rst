.. ============================================================================
.. r28_release_5_0.rst  Release run of release 5.0 from a clean checkout
.. ============================================================================

=========================================
R28 Release 5.0, Release Run
=========================================

1 Run
=====

Run r28 is the release run of release 5.0 on commit 86731da, the commit that
holds run r27's recorded figures. The commit was cloned twice beside the
project, each clone with an empty build folder of its own, so that the lock
is found. The first clone built both layouts at 8 layout threads, rebuilt
release 1.1 for the frozen check, and ran the three sign-offs with the
release bars side by side (``make GRADE=g900 signoff RECORD=--release``,
``make signoff RECORD=--release`` and ``make GRADE=b4 signoff
RECORD=--release``, 4 jobs each), each with its own checks and power runs.
It then built and checked the views of each configuration, checked both
layouts against release 5.0's digests, rebuilt releases 3.0 and 4.1 from
their commits, and wrote the tables. The second clone ran ``make ci`` with
an empty HOME beside the sign-offs.

=====================================================  ======================================
Step                                                   Result
=====================================================  ======================================
both layouts, synthesis to GDS                         148 s and 107 s; equal to release
                                                       5.0's digests (check-digest-5.0 in
                                                       both CI parts)
make GRADE=g900 signoff RECORD=--release               SIGNOFF PASS with the release bars
                                                       (31 passed, lock and record applied)
make signoff RECORD=--release                          SIGNOFF PASS with the release bars
                                                       (31 passed)
make GRADE=b4 signoff RECORD=--release                 SIGNOFF PASS with the release bars
                                                       (30 passed)
own checks and power runs of every configuration       pass, each with its bad inputs; power
                                                       and IR per mode equal run r27's
make ci, clean clone, empty HOME                       pass, 1,226 s beside the sign-offs
                                                       (8-bank part 1,218 s, derivative
                                                       609 s)
make GRADE=g900 views check-views, make views           pass for all three configurations
check-views, make GRADE=b4 views check-views
check-digest-5.0 and its bad input, both parts         pass; the netlist with one added cell
                                                       fails
make release-3.0 release-4.0                           each equal to its digests, rebuilt
                                                       from e8b0179 and 2dcc4d4
make tables, all three configurations                  equal to run r27's tables
=====================================================  ======================================

2 Figures
=========

Every figure of the three sign-offs equals run r27's except the simulation
time and, for both 8-bank configurations, the mutant share. The release bars
count the main bench alone, so the 8-bank parts read 28 of 30 mutants
(93.3 %) where run r27, with the second benches, read 29 of 30; the survivor
that the second bench catches is the region clock gate's test enable
(Irsina-OEC Verification, section 7). Control logic reads 19 of 20 and the
derivative 29 of 30 and 20 of 20, as in run r27. The figures of run r27's
record and of the README therefore stand for release 5.0.

3 Not Checked Here
==================

The class tables were not built again on this run's parasitics, since its
figures and the layouts equal run r27's. DRC covers a draw of windows, as in
every release.
