.. ============================================================================
.. r18_release_2_1.rst  Release run 2.1 of oec_top, revision 3 by metal-only ECO
.. ============================================================================

=========================================
R18 Release Run 2.1
=========================================

1 Run
=====

Release 2.1 is revision 3 of the 0.9 GHz part: release 2.0 rebuilt and
checked against its digests, the revision 3 copies of the RTL and bench, and
the metal-only ECO on four spare cells of 2.0. A clean clone of commit
0840aa6 with an empty build folder ran the steps below, with 8 layout
threads for the grade, 4 for release 1.1's own build and 4 jobs for each
sign-off run. The release bars ran beside ``make GRADE=g900 REVISION=3
signoff`` with their own output folder.

The first pair of sign-off runs failed only the record check, because the
figures recorded for 2.1 at commit ab30aa4 lacked the wire length (the
recording had left the routing check out), and the first own checks stopped
at the bump map check, whose recipe read the power grid stage of the build
folder, which a metal-only release does not have. Both causes were fixed in
the repository: the wire length was recorded from the same layout (commit
fa73fd4), and the bump map check reads the DEF that the release names
(commit 5d422ce). The clone was moved to those commits, which change nothing
else that the layout or the sign-off reads (the picture rule and documents
besides), and the pair of sign-off runs and the own checks ran again on the
same build folder, as in run r12. Release 2.1 is therefore commit 5d422ce;
the views, the reports and make ci ran on it.

=====================================================  =========  ================================
Step                                                   Minutes    Result
=====================================================  =========  ================================
make release-1.1                                       6          release 1.1 rebuilt from
                                                                  e6d73d9, equal to its digests
make GRADE=g900 release-2.0                            3          release 2.0 equal to the
                                                                  digests of run r15
make GRADE=g900 REVISION=3 layout-final synth          2          ECO to GDS; rule check 0 after
rev3-copies                                                       routing and at the finish stage
make GRADE=g900 REVISION=3 signoff, first pair         86         sign-off FAIL on record alone
                                                                  (29 passed); own checks stopped
                                                                  at check-bumps; power and IR of
                                                                  func_off and scan_shift pass
signoff run ... --release, first pair                  60         FAIL on record alone
signoff run signoff/oec_top_g900_eco.toml, second      51         SIGNOFF PASS (30 checks)
signoff run ... --release, second                      48         SIGNOFF PASS (30 checks)
make GRADE=g900 REVISION=3 own-checks, second          6          every own check passes
make GRADE=g900 REVISION=3 views check-views           4          every view built and checked
make GRADE=g900 REVISION=3 tables RUN=r18, eco-paths,  10         every step passes
macro-clock-paths, rev3-record, leakage-domains,
leakage-domains-bad, spare-equivalence
make ci (empty HOME)                                   28         every check passed
=====================================================  =========  ================================

The sign-off command's own lines, second pair:

::

  sign-off run:  PASS  frozen       5 of 5 items passed
                 PASS  slack        54 of 54 items passed
                 PASS  ir           3 of 3 items passed
                 PASS  drc          3 of 3 items passed
                 PASS  mutants      2 of 2 items passed
                 PASS  faults       14 of 14 items passed
                 PASS  record       25 of 25 items passed, 0 s
                 SIGNOFF PASS oec_top_g900_eco: 30 passed; not applicable: lock, antenna,
                 rebuilt, levels
  --release:     PASS  faults       14 of 14 items passed, 595 s
                 PASS  record       25 of 25 items passed, 0 s
                 SIGNOFF PASS oec_top_g900_eco: 30 passed; not applicable: lock, antenna,
                 rebuilt, levels
  first pair:    FAIL  record       23 of 24 items passed, 0 s
                 fail listed: 1 figures are not in runs/signoff.csv (--record writes
                 them): wire_length_um

The lock comparison needs the locked originals beside the checkout, so it was
not applicable in the clean clone; ``signoff lock`` passes in the project
checkout. The record check compared the figures with those recorded from the
same layout (runs/signoff.csv).

2 Start, Patch and Layout
=========================

``make release-1.1`` rebuilt release 1.1 from e6d73d9 equal to its digests,
and ``make GRADE=g900 release-2.0`` rebuilt release 2.0 at 8 layout threads
equal to the digests of run r15:

::

  releases.mk: the rebuilt release 1.1 is the layout of run r12
  releases.mk: the layout of this tree is release 2.0, the layout of run r15

The ECO's stages (rewire, route, finish) took 2 minutes with the GDS:

::

  spare_rewire: 4 spares used, 5 loads moved, 12 nets touched
  spare_route: 12 nets routed again
  spare_route: 0 violations by the rule check
  spare_finish: 0 violations by the rule check
  spare_finish: 45514 cells without fill and taps, 242808 fill, 6376 taps, SLVT 4.1 %

The sign-off's frozen check held base layers, pins, pin order, outline and
clock tree against 2.0's final DEF and gave cells added, removed, resized
and moved 0, and 12 nets rerouted. scripts/eco_layers.py found those 12
nets changed (4 of them new) and no other, wire statements changed on M1 to
M7 only, and the supply wiring unchanged.

=====  =======  =====
Layer  Removed  Added
=====  =======  =====
M1     31       35
M2     78       108
M3     39       87
M4     15       49
M5     14       41
M6     2        9
M7     0        1
M8     0        0
M9     0        0
=====  =======  =====

The spares used, with their group, the farthest load of the net each drives
and the routed length of that net, are listed below. The patch adds 96.4 um
of routed wire to the 12 nets (68.0 um before, 164.4 um after).

================  ==============  =====  ==============  ============  =================
Spare             Kind            Group  Drives          Farthest      Routed length of
                                                         load (um)     its net (um)
================  ==============  =====  ==============  ============  =================
spare_g19_mux2    AO22x1, RVT     g19    overfill        14.6          14.7
spare_g19_inv_0   INVx2, RVT      g19    emptied, inv.   3.2           3.1
spare_g19_aoi21   AOI21x1, RVT    g19    emptied         11.2          11.0
spare_g27_mux2    AO22x1, RVT     g27    read bit 0      8.9           8.9
================  ==============  =====  ==============  ============  =================

The patch screen passed on 9,213 endpoints and failed without the patch on
1,837; the equivalence tool found 2.0's final netlist not equivalent to the
synthesis of revision 3; the spare choice and the spare list with the four
used spares passed, and the spare mutants were rejected.

3 Timing and IR by Mode
=======================

The tables of this run were written by ``make GRADE=g900 REVISION=3 tables
RUN=r18``.

.. include:: r18_tables.rst

The worst paths of the block are those of release 2.0 (action hash, +48.3 ps
at SS). The worst path through the ECO's spares at SS runs from
u_modify.bypass_word[0] through the emptied compare, spare_g19_inv_0 and
spare_g19_aoi21 to u_window.entry_content[1154], at +53.9 ps; through the
overfill AO22 it is +62.2 ps, and through the ring read AO22 +4,944 ps on
ring_clk. Hold through the spares is +98.8 ps at FF and +228.6 ps at SS in every mode (``make GRADE=g900 REVISION=3 eco-paths``); hold of the block stays +16.4 ps at FF. The classes before and after are in Irsina-OEC Simulation
and Layout Checks, section 12.5: same-ID +65.1 to +53.9 ps, completion
register +74.1 to +63.1 ps, decision +103.1 to +103.0 ps, occupancy +146.0
to +101.1 ps.

Leakage at TT is 1.32 mW in every mode, as in release 2.0. By domain
(``make GRADE=g900 REVISION=3 leakage-domains``), PD_BANKHI holds 0.517 mW of
it, almost all in its four macros, so with VDD_SW off the block leaks
0.805 mW in func_off (1.322 mW less 0.517 mW). The bad power reports of
``leakage-domains-bad`` were all rejected. Utilization after routing is
65.2 % (always-on core 57.5 %, fence 54.8 % with macros), clock skew on clk
33.0 ps and port skew 21.4 ps, against the grade's limit of 55.6 ps. The SLVT
share is 4.1 % of the logic cells (4.2 % in PD_AON, none in the hierarchy of
PD_BANKHI), and the design has 37,064 synthesized and 45,514 placed cells.

4 Function
==========

The bench of revision 3 ran its 12 runs at 1.111 ns: intervals 3.0 and 3.0,
latencies 7 and 7, 61 FILL reports of quantity 0 in the random run. Coverage
is 99.54 % of lines and 97.55 % of branches. The mutant draw on the revision
3 copy caught 29 of 30 and 19 of 20 with the second benches (28 of 30 with
the main bench alone, as the release bars count); the survivors are those of
release 2.0, two mutants no port can show and the region clock gate mutant,
which the probe bench catches. No mutant of the draw lies in a changed line
(oec_modify.sv, the overfill and zero-quantity lines; oec_ring_node.sv, the
ID), so the seven planted faults of revision 3 stand for them; the bench
catches all fourteen planted faults.

5 Views
=======

``make GRADE=g900 REVISION=3 views check-views`` built and checked every
view in 4 minutes: 597 port bits agree in the LEF and the three Liberty
files, the 8 bad views were rejected, the 9 SDC sessions agreed with
sign-off within 1.4 ps (limit 3.0 ps), the renamed-port copy failed on an
unmatched object, and the chip ring exception and its three bad copies
behaved as in 2.0. ``make GRADE=g900 REVISION=3 rev3-record`` found the LEF
of 2.1 equal to 2.0's byte for byte. Of 3,520 Liberty tables per corner, 15
(SS), 17 (TT) and 16 (FF) moved by 0.5 ps or more: the setup of
ring_in_data by up to 27.6 ps at SS (the ID decode now also feeds read bit 0
through spare_g27_mux2) and the clk minimum period by 10.2 ps at TT and
19.3 ps at FF, where paths through the emptied mask now bind; the clk
minimum period at SS is unchanged, since the action hash binds there.
The cell area is unchanged (19,117.039 um2 in the Liberty area).

6 Continuous Integration
========================

``make ci`` runs last in the same clone with an empty HOME, on the folders
that the steps above built: the grade's function checks, power-mode
workloads, placement gate and its planted faults, floorplan check with its
bad DEFs, bump map, Vt check, equivalence of the placed netlist, early
sign-off, four-state and ring-pair checks, the bench of revision 3 at
1.111 ns and release 1.1's bench at 1.25 ns. It passed in 28 minutes
(``ci: every check passed``); most of the time went to building the two
benches in Verilator while the second sign-off pair still ran.

This step did not stand for a clean checkout. The copies of revision 3 in
build/rev3, which earlier steps of the run had made, were already there. On
a clean checkout with no build folder, ``make ci`` stopped at the bench of
revision 3: its file-list check read build/rev3/bench.f before any rule had
made it (``No such file or directory``, exit status 2, after 802 s). Commit
e1b7fdb makes the file list a prerequisite of that check and of the bench
build; run r19 repeats the release steps on that commit and runs ``make ci``
in a clone of its own.

7 Not Checked
=============

The macros have typical views only, so paths through them, the macro power
and the IR drop are estimates. The sign-off DRC ran on 80 of the 396
windows. The sign-off power run takes every supply as on; the project's
figure of func_off without PD_BANKHI is given in section 3.
