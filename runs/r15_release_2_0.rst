.. ============================================================================
.. r15_release_2_0.rst  Release run 2.0 of oec_top, the 0.9 GHz speed grade
.. ============================================================================

=========================================
R15 Release Run 2.0
=========================================

1 Run
=====

Release 2.0 is the 0.9 GHz speed grade of revision 2 at commit bf88612: the
RTL of revision 2 unchanged, a full build at a core period of 1.111 ns in the
outline, pins, fence and M8/M9 grid of release 1.1, with spare cells. A clean
clone with an empty build folder ran the steps below at 8 layout threads, 4
threads for release 1.1's own build, and 4 jobs for each sign-off run. The
release bars ran beside ``make GRADE=g900 signoff``, with their own output
folder.

=====================================================  =========  ================================
Step                                                   Minutes    Result
=====================================================  =========  ================================
make release-1.1 (release 1.1's LEF as well)           4          release 1.1 rebuilt from
                                                                  e6d73d9, equal to its digests
make GRADE=g900 layout-final synth                     2          GDS; rule check 0 after
                                                                  routing and at the finish stage
make GRADE=g900 signoff                                61         SIGNOFF PASS; every own check
                                                                  passes; power and IR of
                                                                  func_off and scan_shift pass
signoff run signoff/oec_top_g900.toml --release        40         SIGNOFF PASS
make GRADE=g900 views check-views                      4          every view built and checked
make GRADE=g900 tables RUN=r15                         0          runs/r15_tables.rst
make GRADE=g900 macro-clock-paths                      0          failed, see below
make ci (empty HOME)                                   16         every check passed
=====================================================  =========  ================================

The sign-off command's own lines:

::

  sign-off run:  PASS  frozen       3 of 3 items passed, 115 s
                 PASS  slack        54 of 54 items passed
                 PASS  ir           3 of 3 items passed, 1004 s
                 PASS  drc          3 of 3 items passed
                 PASS  mutants      2 of 2 items passed
                 PASS  faults       8 of 8 items passed, 249 s
                 PASS  record       24 of 24 items passed, 0 s
                 SIGNOFF PASS oec_top_g900: 30 passed; not applicable: lock, antenna,
                 rebuilt, levels
  --release:     SIGNOFF PASS oec_top_g900: 30 passed; not applicable: lock, antenna,
                 rebuilt, levels

The lock comparison needs the locked originals beside the checkout, so it was
not applicable in the clean clone; ``signoff lock`` passes in the project
checkout. The record check compared the figures with those that the
development build of run r14 recorded (commit bb7ee72), and the final DEF,
netlist and GDS digest of this run equal those of run r14.

``make GRADE=g900 macro-clock-paths`` stopped in the clone, because its
timing session read no SLVT library and the grade's netlist holds SLVT cells
(Error 2201 on a black box). The session's library list was fixed in a later
commit, which changes no input of the layout or the sign-off, and the SRAM
clock table of the checks document (section 11.4) was made with it on the
layout of run r14, whose digests equal this run's.

2 Release 1.1 and the Frozen Check
==================================

``make release-1.1`` extracted commit e6d73d9 into build/release-1.1 and built
it with its own make, which extracted and built release 1.0 from bdd0306. The
GDS digest without dates, the final DEF and netlist and the synthesis netlist
equalled releases/release-1.1.sha256:

::

  diff releases/release-1.1.sha256 build/release-1.1/found.sha256
  releases.mk: the rebuilt release 1.1 is the layout of run r12

The grade's sign-off took that final DEF as its frozen start and found no
change of pins, pin order or outline. The grade's LEF view is release 1.1's
LEF byte for byte, and ``check-lef-grade`` passed on 600 pins (597 signal,
VDD, VDD_SW and VSS) and 3,284 pin shapes on M4, M5, M8, M9 and V8; its bad
copies with a signal pin and a VDD_SW strap moved by one track failed.

3 Timing and IR by Mode
=======================

The tables of this run were written by ``make GRADE=g900 tables RUN=r15``.

.. include:: r15_tables.rst

Leakage at TT is 1.32 mW in every mode (1.30 mW in release 1.1). The
sign-off command takes every supply as on, so the leakage of func_off
includes PD_BANKHI. Utilization after routing is 65.2 %, with the always-on
core at 57.5 % and the fence at 54.8 % including macros. Clock skew on clk is
33.0 ps and port skew 21.4 ps. The SLVT share is 4.1 % of the logic cells
(4.2 % in PD_AON, none in PD_BANKHI). The grade has 37,192 synthesized and
45,514 placed cells (494 of them spare and tie cells), and 5,113.3 um2 of
synthesized logic against 5,077.2 um2 for release 1.1.

4 Continuous Integration
========================

``make ci`` ran last in the same clone with an empty HOME, on the folders
that the steps above had built, and passed in 16 minutes: the grade's
function checks (lock, design, bench, coverage, mutants at 1.111 ns), the
power-mode workloads, the placement gate and its four planted faults, the
floorplan check and its eight bad DEFs, the bump map and its moved strap, the
Vt check and its bad inputs, the equivalence of the placed netlist, the early
sign-off, the four-state and ring-pair checks, and release 1.1's bench at
1.25 ns.

5 Not Checked
=============

The macros have typical views only, so paths through them, the macro power
and the IR drop are estimates. The sign-off DRC ran on 80 of the 396 windows.
The leakage with PD_BANKHI off is not computed by the sign-off command.
