.. ============================================================================
.. r12_release_1_1.rst  Release run 1.1 of oec_top, revision 2 by ECO
.. ============================================================================

=========================================
R12 Release Run 1.1
=========================================

1 Run
=====

Release 1.1 is revision 2 of the design at commit e6d73d9: the zero-quantity
rejection and the ID 32'h4F454302, made as an ECO on the routed database of
release 1.0. A clean clone with an empty build folder ran the steps below at 4
threads for layout and 4 jobs for each sign-off run. The release run went
beside ``make signoff``, with its own output folder.

=====================================================  =========  ================================
Step                                                   Minutes    Result
=====================================================  =========  ================================
make layout-final synth                                4.2        release 1.0 rebuilt and equal
                                                                  to run r08, ECO to GDS, new
                                                                  RTL synthesized
make signoff RECORD=--record                           58.4       own checks pass, power and IR
                                                                  of func_off and scan_shift
                                                                  pass; sign-off failed on
                                                                  faults (disk full)
signoff run signoff/oec_top.toml --release             35.9       failed on faults (disk full)
signoff run signoff/oec_top.toml, again                41         SIGNOFF PASS
signoff run signoff/oec_top.toml --release, again      41         SIGNOFF PASS
make views check-views                                 4.6        every view built and checked
make tables RUN=r12                                    0.1        runs/r12_tables.rst
make eco-paths macro-clock-paths eco-record            11.2       reports of sections 2 to 5
make ci                                                13.1       every check passed
=====================================================  =========  ================================

In the first pair of sign-off runs the faults check could not copy the
project for its eight planted faults, because the disk filled with the build
folders of earlier runs, and both runs failed on that check alone:

::

  ERROR faults       0 of 8 items passed, 8 s
          error zero_qty_code_kept: the project could not be copied: [Errno 28]
          No space left on device
  SIGNOFF FAIL oec_top (not signed off): 28 passed; failed: faults

The folders of runs r06, r07, r09 and r10 were removed, and both sign-off
runs were made again on the same checkout and layout, each with an output
folder of its own. The sign-off command's own lines of the second pair are
below.

::

  sign-off run:  PASS  frozen       5 of 5 items passed, 152 s
                 PASS  equiv        6 of 6 items passed, 153 s
                 PASS  slack        54 of 54 items passed, 593 s
                 PASS  ir           3 of 3 items passed, 1112 s
                 PASS  drc          3 of 3 items passed, 1984 s
                 PASS  mutants      2 of 2 items passed, 2085 s
                 PASS  faults       8 of 8 items passed, 252 s
                 SIGNOFF PASS oec_top: 30 passed; not applicable: lock, antenna, rebuilt,
                 levels
  --release:     SIGNOFF PASS oec_top: 30 passed; not applicable: lock, antenna, rebuilt,
                 levels

The lock comparison needs the locked originals beside the checkout, so it was
not applicable in the clean clone; ``signoff lock`` passes in the project
checkout. Runs r09, r10 and r11 were earlier attempts on the same layout: r09
lacked the synthesis of the new RTL, r10's release bars failed only on the
record of figures, and r11 stopped in the hand-off SDC check (section 6).

2 Start Database and ECO
========================

``make layout-final`` rebuilt release 1.0 from commit bdd0306 in
build/release-1.0 with that tree's own make, and compared it with run r08.

::

  sha256sum build/release-1.0/src/build/oec_top/final/oec_top.gds
  f6ced0004b2a887c106a1b54985857a2165f78cc44ea4f4f04b83d8cb1b636b7  (this write, dates included)
  diff eco/release-1.0.sha256 build/release-1.0/found.sha256
  fe6ce73624589954fb3fd2abe3e03ffb1c5790de205e8f4a34e529c3d91c68fb  oec_top.gds (digest without dates)
  d137f81f203668a1aaf60cf3ad2c2d558a278c4df1a0c93bc86d7e4b7aef410a  oec_top.def
  d0bb31d09ef20dd53a4858811b37c374813167f2bd98c1ee39287839e8cccc13  oec_top.v
  eco.mk: the rebuilt start database is the layout of run r08

The digest, DEF and netlist hashes are those of run r08, whose GDS gives the
same digest. The plain SHA-256 of the GDS differs from write to write only by
the dates in it.

The ECO then ran its five stages on that database (Irsina-OEC Simulation and
Layout Checks, section 10). The patch added 24 cells and moved 51 loads, with
no cell removed. Placement moved no cell of 1.0. Setup repair, held to the
cone of the change, resized 14 patch cells and inserted one buffer, and took
the estimate from -9.2 ps to +16.5 ps at SS on global routes. Routing took
the wires of 66 touched nets out and routed them again, with one violation by
the router's check as in release 1.0, and the finish stage filled and passed
the supply and chain checks against the chains of 1.0.

The frozen check of sign-off gave 25 cells added, 0 removed, 0 resized, 0
moved and 67 nets rerouted, and no change of pins, pin order, outline, clock
tree or placement. The routing changed on M1 to M7 only (``make eco-record``):

::

  eco_layers.py: 67 of 45842 nets routed differently, 25 new, 0 gone
  Layer     Removed    Added
  M1             75      165
  M2            382      636
  M3            324      539
  M4            180      360
  M5             96      172
  M6             39       45
  M7              9        8
  supply wiring: unchanged

No flop was added, so the eight scan chains keep the lengths of release 1.0.
The equivalence tool proved the final netlist of the ECO equal to the RTL of
revision 2 and found the final netlist of 1.0 not equal, and the patch screen
found 0 of 9,213 endpoints different from the new synthesis (3,418 without the
patch).

3 Timing and IR by Mode
=======================

The tables of this run were written by ``make tables RUN=r12``. Those of
release 1.0 (run r08) follow them for comparison.

.. include:: r12_tables.rst

Release 1.0, run r08:

.. include:: r08_tables.rst

The worst setup path of func and func_off moved from the action hash of 1.0
(+53.6 ps) to the occupancy counter of bank 3 through the new gate
eco_insert_n (+30.4 ps). The gate sits at the end of the decision of modify,
ahead of the counter's adder chain of six full adders. Hold, scan_shift and
the IR drop of func are those of 1.0 within 0.1 ps and 0.01 %.

The worst paths through the cells of the ECO (``make eco-paths``) are below.

::

  eco_paths: func SS setup worst slack 30.4 ps
  eco_paths: func SS hold worst slack 203.3 ps
  eco_paths: func FF setup worst slack 625.4 ps
  eco_paths: func FF hold worst slack 90.0 ps
  eco_paths: func_off SS setup worst slack 30.4 ps
  eco_paths: func_off SS hold worst slack 203.3 ps
  eco_paths: func_off FF setup worst slack 625.4 ps
  eco_paths: func_off FF hold worst slack 90.0 ps
  eco_paths: scan_shift SS setup worst slack 4922.6 ps
  eco_paths: scan_shift SS hold worst slack 203.3 ps
  eco_paths: scan_shift FF setup worst slack 5465.6 ps
  eco_paths: scan_shift FF hold worst slack 90.0 ps

4 Review Findings of Release 1.0
================================

The region clock gate mutant is caught by the probe bench (mutant 25, run
power of the second bench), and the planted fault region_clock_test_enable
fails the main bench on the RTL assertion. The ring's series decode path has
the chip's SDC lines, and the two-copy bench and the timer check pass with
their bad inputs failing. The SRAM clock of lane 3 is explained in Irsina-OEC
Simulation and Layout Checks, section 8.3. Its paths on this layout
(``make macro-clock-paths``):

::

  SRAM clock pins and macro paths at SS, mode func (ps)
  Register mean of clk: 220.3 ps
  Macro                   Early    Late     Mid  Offset   In setup   In hold Out setup  Out hold
  u_lane0.u_ram.u_macro   164.6   189.6   177.1   -43.2      808.1     109.7     741.6     206.9
  u_lane3.u_ram.u_macro    78.7    90.3    84.5  -135.8      723.0     175.7     796.5      93.2
  SRAM clock pins and macro paths at FF, mode func (ps)
  Register mean of clk: 133.7 ps
  u_lane0.u_ram.u_macro   100.5   115.5   108.0   -25.7      992.7      24.8     839.5     194.7
  u_lane3.u_ram.u_macro    45.9    52.4    49.2   -84.5      939.9      67.8     889.0     117.0

These equal the figures of release 1.0 within 0.1 ps, as the tree is that of
1.0.

5 Hand-off Views
================

``make check-views`` read each SDC view in a fresh timer session with the
netlist and SPEF views and compared the slack with this run's sign-off.

::

  mode        corner    setup sign-off     hold sign-off  (ps)
  func        SS         30.4     30.4     46.5     46.5
  func        TT        274.1    274.1     29.0     29.0
  func        FF        368.4    368.4     15.9     15.9
  func_off    SS         30.4     30.4     46.5     46.5
  func_off    TT        274.0    274.0     29.0     29.0
  func_off    FF        368.1    368.2     15.9     15.9
  scan_shift  SS        944.4    944.4     46.5     46.5
  scan_shift  TT       1053.6   1053.6     29.0     29.0
  scan_shift  FF       1110.1   1110.1     15.9     15.9
  check_handoff_sdc: 9 sessions within 3.0 ps of sign-off
  FAIL func SS: unmatched object: Warning 366: oec_top_func.sdc line 79, port 'rx_last' not found.

The last line is the run on the copy with a renamed port, which must fail. The
LEF, the three Liberty files and their eight altered copies passed and were
rejected as they must. The chip's ring exception passed its timer check, and
its three bad copies failed it. ``make eco-record`` found the LEF equal to
that of release 1.0, and the Liberty differences given in Irsina-OEC
Simulation and Layout Checks, section 10.4.

6 Release Bars and Record
=========================

A release counts only the benches of design.json and allows no open item.
The release run gave 99.54 % of lines and 97.74 % of branches covered, 28 of
30 and 19 of 20 mutants caught, and all eight planted faults caught. The plain
run, which counts the second benches too, caught 29 of 30 mutants: the probe
bench catches the region clock gate mutant.

The record check compares the main figures with runs/signoff.csv. The release
bars of run r10 failed on it alone:

::

  FAIL  record       22 of 23 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them):
          bench_zero_quantity_rejects

The figures that run r10 recorded were committed (148db10). Run r11 made
the release from that commit, and its two sign-off runs and own checks passed,
but ``make check-views`` stopped: the hand-off SDC check looked the DEF's digest
up under the path of the flow's final DEF, which the ECO's layout no longer
has. The check now takes the path it is given (e6d73d9), and this run repeated
the release from that commit.

7 Not Checked
=============

The DRC deck ran on 80 of the die's 396 windows in each of the two sign-off
runs. Paths through the macros, the macro power and the IR drop rest on the
typical-only macro views and are estimates. The sign-off draw of mutants held
none in the lines of revision 2, and the planted faults stand for them.
