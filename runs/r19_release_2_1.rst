.. ============================================================================
.. r19_release_2_1.rst  Release run 2.1 of oec_top, repeated on commit e1b7fdb
.. ============================================================================

=========================================
R19 Release Run 2.1, Repeated
=========================================

1 Run
=====

Run r18 recorded ``make ci`` as passed, but it ran after the other steps in
the same build folder, where the revision 3 copies in build/rev3 had
already been made. On a clean checkout with no build folder the continuous
integration stopped at the bench of revision 3 after 802 s: the bench's
file-list check read build/rev3/bench.f before any rule had made it. Commit
e1b7fdb makes that list a prerequisite of the check and of the bench build,
and compiles the bench model at -O0 (Irsina-OEC Verification, section 8).
Neither the layout nor the sign-off reads the bench make include.

Run r19 repeats every step of the release on commit e1b7fdb, in two clean
clones, each with an empty build folder of its own:

* the release clone ran the rebuilds, the ECO, the sign-off pair, the views
  and the reports, one after the other, with 8 layout threads for the grade,
  4 for release 1.1's own build and 4 jobs for each sign-off run, the release
  bars beside ``make GRADE=g900 REVISION=3 signoff`` with their own output
  folder;
* the CI clone ran ``.ci/run`` (which calls ``make ci``) in an environment
  holding only PATH, FLOW_HOME, PDK_ROOT and a HOME that does not exist, so
  that the script made an empty one of its own.

Every step passed at its first attempt.

=====================================================  =========  ================================
Step                                                   Minutes    Result
=====================================================  =========  ================================
make release-1.1                                       6          release 1.1 rebuilt from
                                                                  e6d73d9, equal to its digests
make GRADE=g900 release-2.0                            3          release 2.0 equal to the
                                                                  digests of run r15
make GRADE=g900 REVISION=3 layout-final synth          2          ECO to GDS; rule check 0 after
rev3-copies                                                       routing and at the finish stage
make GRADE=g900 REVISION=3 signoff                     72         SIGNOFF PASS (30 checks); every
                                                                  own check passes; power and IR
                                                                  of func_off and scan_shift pass
signoff run ... --release                              49         SIGNOFF PASS (30 checks)
make GRADE=g900 REVISION=3 views check-views           4          every view built and checked
make GRADE=g900 REVISION=3 tables RUN=r19, eco-paths,  8          every step passes
macro-clock-paths, rev3-record, leakage-domains,
leakage-domains-bad, spare-equivalence
.ci/run in its own clean clone (make ci)               18         ci: every check passed
=====================================================  =========  ================================

The sign-off command's own lines:

::

  sign-off run:  PASS  frozen       5 of 5 items passed
                 PASS  slack        54 of 54 items passed
                 PASS  ir           3 of 3 items passed
                 PASS  faults       14 of 14 items passed
                 PASS  record       25 of 25 items passed
                 SIGNOFF PASS oec_top_g900_eco: 30 passed; not applicable: lock, antenna,
                 rebuilt, levels
  --release:     PASS  goals        9 of 9 items passed, 0 s
                 PASS  faults       14 of 14 items passed, 552 s
                 PASS  record       25 of 25 items passed, 0 s
                 SIGNOFF PASS oec_top_g900_eco: 30 passed; not applicable: lock, antenna,
                 rebuilt, levels

The lock comparison needs the locked originals beside the checkout, so it was
not applicable in the clean clones; ``signoff lock`` passes in the project
checkout.

2 Equal to Run r18
==================

The layout of this run is that of run r18. The date-free GDS digest, the
final DEF, the final netlist and the synthesis netlist of revision 3 are
equal in both runs, and are now committed as releases/release-2.1.sha256,
which ``make GRADE=g900 REVISION=3 release-2.1`` checks. In a third clean
clone of the commit that added them, that target rebuilt 2.0, the ECO and
the synthesis and passed in 4.5 minutes; with one digest changed it failed.

All 135 figures of the sign-off report, and the 13 of each of the two power
runs (func_off, scan_shift), are equal to run r18's; only the seconds of each
check differ. The tables of this run (``make GRADE=g900 REVISION=3 tables
RUN=r19``, runs/r19_tables.rst) differ from run r18's in their first line
alone, which names the run. The figures of release 2.1 in the record of run
r18 therefore stand for this run too: setup +48.3 ps at SS in func and
func_off, +851.2 ps in scan_shift, hold +16.4 ps at FF; +53.9 ps through the
spares at SS (eco-paths) and +98.8 ps of hold through them at FF; power
66.8, 63.9 and 38.8 mW with IR drops of 1.30, 1.33 and 0.69 %; leakage with
PD_BANKHI off 0.8051 mW of 1.3222 mW at TT; 9 SDC sessions within 3.0 ps of
sign-off; the LEF equal to 2.0's byte for byte; the equivalence tool gave
the ECO netlist equal to the revision 3 synthesis.

3 Continuous Integration
========================

``.ci/run`` installed its packages, made an empty HOME and ran ``make ci``
on the clean clone: the grade's function checks, power-mode workloads,
placement gate and its planted faults, floorplan check with its bad DEFs,
bump map, Vt check, equivalence of the placed netlist, early sign-off,
four-state and ring-pair checks, the bench of revision 3 at 1.111 ns (its
copies made first) and release 1.1's bench at 1.25 ns. It passed in 17.9
minutes (``ci: every check passed``).

4 Not Checked
=============

As in run r18: the macros have typical views only, so paths through them,
the macro power and the IR drop are estimates; the sign-off DRC ran on 80 of
the 396 windows; the sign-off power run takes every supply as on, and the
project's figure of func_off without PD_BANKHI is given above.
