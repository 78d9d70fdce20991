.. ============================================================================
.. r21_release_3_0.rst  Release run 3.0 of oec_top, both parts
.. ============================================================================

=========================================
R21 Release Run 3.0
=========================================

1 Run
=====

Release 3.0 is commit e8b0179. A clean clone of it sat beside the project,
so that the sign-off found the lock, with an empty build folder of its own.
It ran the steps below with 8 layout threads, 4 for release 1.1's own build
and 4 jobs for each sign-off run. Both sign-offs and both release bars ran
side by side, each release run with its own output folder.

=====================================================  =========  ================================
Step                                                   Minutes    Result
=====================================================  =========  ================================
make GRADE=g900 layout-final synth                     3          GDS; rule check 0 after
                                                                  routing and at the finish stage
make release-1.1 release-2.0 release-2.1, and 2.0's    12         each rebuilt from its release
LEF                                                               commit, equal to its digests
make GRADE=g900 views, make views                      2          views of both parts
make GRADE=g900 signoff                                68         SIGNOFF PASS (31 checks, lock
                                                                  applied); every own check
                                                                  passes; power and IR of
                                                                  func_off and scan_shift pass
signoff run signoff/oec_top_g900.toml --release        49         SIGNOFF PASS (31 checks)
make signoff                                           67         SIGNOFF PASS (31 checks, lock
                                                                  applied); every own check
                                                                  passes; power and IR of
                                                                  func_off and scan_shift pass
signoff run signoff/oec_top.toml --release             4          killed by the kernel's
                                                                  out-of-memory handler
signoff run signoff/oec_top.toml --release, again      47         SIGNOFF PASS (31 checks)
make GRADE=g900 check-views, make check-views          6          every view built and checked
make GRADE=g900 tables, make tables                    0          runs/r21_0_9ghz_tables.rst,
                                                                  runs/r21_0_8ghz_tables.rst
path-classes, view-differences, leakage-domains,       8          every step passes, both parts
leakage-domains-bad, macro-clock-paths
=====================================================  =========  ================================

The first release bars of the 0.8 GHz part were killed after 4 minutes,
while three sign-off runs and a clean clone's continuous integration ran
beside them on the 47 GB machine:

::

  Out of memory: Killed process 18845 (python3) total-vm:10577140kB, anon-rss:6858828kB

That step was run again in the same clone on the same build folder, with
the continuous integration finished, and is the one recorded above. No
input had changed.

The sign-off command's own lines:

::

  0.9 GHz:       PASS  lock         3 of 3 items passed
                 PASS  frozen       3 of 3 items passed
                 PASS  slack        54 of 54 items passed
                 PASS  faults       14 of 14 items passed
                 PASS  record       25 of 25 items passed
                 SIGNOFF PASS oec_top_g900: 31 passed; not applicable: antenna, rebuilt, levels
  --release:     SIGNOFF PASS oec_top_g900: 31 passed; not applicable: antenna, rebuilt, levels
  0.8 GHz:       SIGNOFF PASS oec_top: 31 passed; not applicable: antenna, rebuilt, levels
  --release:     SIGNOFF PASS oec_top: 31 passed; not applicable: antenna, rebuilt, levels

2 Equal to Run r20
==================

The layout is that of run r20. The final DEF, the final netlist and the
synthesis netlist equal those of run r20, and every sign-off figure of both
parts and of the four power runs is equal, the time of the RTL simulation
alone apart. releases/release-3.0.sha256 holds the digests of this run, and
``make release-3.0`` checks a build against them. The synthesis netlist
equals that of release 2.1 (revision 3 synthesized from the same RTL at the
same period), whose digest is in releases/release-2.1.sha256.

::

  releases.mk: the rebuilt release 1.1 is the layout of run r12
  releases.mk: the rebuilt release 2.0 equals its digests
  releases.mk: the rebuilt release 2.1 equals its digests
  releases.mk: the abstract equals release 2.0's
  upf.mk: PASS domain check
  upf.mk: PASS bad input, u_read_mux.g_bank[0].g_bit[0].u_clamp.u_and found off its domain
  upf.mk: PASS bad input, hold9418 found off its domain
  bench runs at 1.111 ns: 12 of 12
  bench runs at 1.25 ns: 0 of 12

3 Timing and IR by Mode
=======================

The tables of the 0.9 GHz part:

.. include:: r21_0_9ghz_tables.rst

The tables of the 0.8 GHz part:

.. include:: r21_0_8ghz_tables.rst

The classes, the comparison with releases 2.1 and 1.1, and the views
against theirs are in the record of run r20, which this run repeats.

4 Continuous Integration
========================

A clean clone of e8b0179 with an empty HOME stopped at check-vt: the Vt
check now reads the UPF through the UPF reader, which evaluates Tcl through
tkinter, and the distribution's python3 lacks it. Commit f061bcc adds
python3-tk to the packages that .ci/run installs, and changes nothing that
make, the layout or the sign-off reads. ``.ci/run`` then passed on a clean
clone of f061bcc with an empty HOME in 19 minutes.

5 Not Checked
=============

The macros have typical views only, so paths through them, the macro power
and the IR drop are estimates. The sign-off DRC ran on 80 of the 396
windows. The sign-off power runs take every supply as on.
