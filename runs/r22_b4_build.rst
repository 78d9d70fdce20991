.. ============================================================================
.. r22_b4_build.rst  Development build and sign-off of the derivative
.. ============================================================================

=========================================
R22 Derivative oec_top_b4, Development
=========================================

1 Run
=====

Run r22 is the first build of the 4-bank derivative oec_top_b4 and its
sign-off, on the working tree from commit 1a0fb12 on, with 8 layout threads
and 4 jobs for each sign-off run, in build/b4 beside release 3.0's
build/g900. ``make GRADE=b4 signoff RECORD=--record`` recorded the
derivative's figures in runs/signoff.csv, which the release run compares
with, and ``make GRADE=g900 signoff`` and ``make signoff`` ran the 8-bank
parts on release 3.0's layout in the tree.

=====================================================  ================================
Step                                                   Result
=====================================================  ================================
first synthesis of oec_top_b4                          33,431 cells, 11,757.9 um2 with
                                                       macros; 1.25 ns met in synthesis
8-bank synthesis netlist of the tree                   equal to release 3.0's digest
                                                       after every shared change
first layout, global placement                         overflow 0.0995, worst slack
                                                       +39 ps (placement estimate)
first layout, route stage                              stopped: 1 violation by the rule
                                                       check (M2 end-of-line keep-out)
layout with the via trim at the rail end               GDS; setup +65.1 ps SS, hold
                                                       +15.2 ps FF (flow); rule check 0
make release-3.0 after the shared flow changes         the tree's 8-bank layout equals
                                                       release 3.0's digests
signoff run of oec_top_b4                              28 passed; frozen failed (tool),
                                                       record not yet written
make GRADE=b4 signoff RECORD=--record                  see section 5
=====================================================  ================================

2 Floorplan
===========

The outline follows from the first synthesis by the project's rule (53 %
of the scan netlist's cells and the macros, 1.2:1): core 140.184 x
168.480 um, die 144.504 x 172.800 um, 52.9 % at the floorplan. The plan's
arrangement held at the first placement: the two bank pairs leave a centre
strip of 25.30 um, the symbol pair stands in the south band, and the bank
columns end at 142.00 um, 1.10 um under the keep-out. Global placement
overflowed 0.0995 at its end and global routing left no overflow after
three passes (3,865 tracks at the first routes, 18 at the third, none at
the end). The crossbar routes 1,912 nets in 64,772 um, against 3,689 nets in
156,365 um in release 3.0, and the layout picture shows the crossbar
channels between the pairs no more crowded than the centre strip. No other
arrangement was tried, since the first one met timing with margin.

3 Fixes at Their Cause
======================

* Rule check at the route stage. The router's rule check reported one
  violation:

  ::

    violation type: Lef58EolKeepOut
        srcs: net:VSS obstruction:
        bbox = (117.3170, 145.2600) - (117.3420, 145.2600) on Layer M2

  The M2 rail on the keep-out's lower edge was pulled back 31 nm from the
  keep-out as in oec_top, but the follow-pin via array under it spanned the
  whole overlap of its M1 and M2 rails, 3,199 cuts at 36 nm with no space
  left, so its M2 enclosure still ended at 117.317 um, 25 nm from the
  keep-out. In oec_top's outline the overlap is no whole number of cut
  pitches, and the array ended 34 nm short. A first attempt pulled the rail
  back a further 6 nm and left the marker where it was, which pointed at a
  shape other than the rail. The rail-end step now drops the cuts of such an
  array beyond the pulled-back end (3,198 cuts here). The pdn stage of
  oec_top writes the same database as before, so its layout is unchanged.
* Placement gate. It required ten macros; it now counts the macros of the
  part's plan.
* Fault block_id_revision2. The ring node takes its ID as a parameter whose
  default is oec_top's, so the 8-bank fault no longer applied to the line it
  patched; it was rebased onto the parameter, and both 8-bank sign-offs
  take it again.
* Mutant of the derivative's configuration control. The first function run
  left state_q[2] stuck at 0 in the compare with WAIT_IMAGE
  (oec_b4_config_ctrl.sv:126) as a survivor. Run reset_image now holds a
  change in its drain across a ring reset and writes a second register, and
  the run fails on the mutant (Irsina-OEC Verification, section 10.3).

4 Pin Order Against Release 3.0
===============================

The [frozen] table keeps pin_order against release 3.0's final DEF. The
sign-off turns that DEF into a netlist read with the configuration's top
and stops, since the DEF holds oec_top:

::

  ERROR frozen       0 of 1 items passed
        error run: yosys exited with 1: ERROR: Module `oec_top_b4' not found!

The item is a pending row whose reason starts with 'tool:', and ``make
GRADE=b4 check-pin-order`` stands in. It passes (north 262, south 296, west
39 pins, each edge in release 3.0's order) and fails on two swapped north
pins.

5 Sign-off
==========

``make GRADE=b4 signoff RECORD=--record`` ran the sign-off of
signoff/oec_top_b4.toml with the lock check applied, every own check of the
derivative and the power run of scan_shift. Its verdict is OPEN, for the
frozen item alone:

::

  OPEN  frozen       0 of 1 items passed
  PASS  faults       19 of 19 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF OPEN oec_top_b4 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record

Every own check and each of its bad inputs gave the expected result
(Irsina-OEC Simulation and Layout Checks, section 14). The timing and IR
tables of this run are in runs/r22_tables.rst. Setup closes with +74.9 ps at
SS in func, on the report hash of the RX path (27 stages, 9 full adders),
and hold with +13.0 ps at FF. The main bench covered 99.6 % of the lines and
97.8 % of the branches and caught 29 of 30 mutants and 20 of 20 in control
logic.

On release 3.0's layout in the tree, whose digests ``make release-3.0``
confirmed, ``make GRADE=g900 signoff`` and ``make signoff`` ran the 8-bank
parts with the changed bench and the rebased fault. Both gave SIGNOFF PASS
with the lock check applied and their record checks passed against run
r20's figures, and every own check and power run of both passed (80 minutes
each, side by side with the derivative's run):

::

  SIGNOFF PASS oec_top_g900: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS oec_top: 31 passed; not applicable: antenna, rebuilt, levels

6 Against Release 3.0
=====================

The derivative is listed below beside release 3.0's 0.8 GHz part on its
layout in the tree, both at 1.25 ns. Release 3.0's figures are those of run
r21. Power and IR rest on the typical-only macro views and are estimates.

=============================  =========================  =========================
Figure                         3.0 at 0.8 GHz             4.0, oec_top_b4
=============================  =========================  =========================
Die                            172.42 x 213.57 um,        144.50 x 172.80 um,
                               36,824 um2                 24,970 um2
Core                           168.10 x 209.25 um         140.18 x 168.48 um
Utilization, floorplan /       52.9 % / 65.5 %            52.9 % / 56.1 %
after routing
Cells, synthesized / placed    37,064 / 45,886            33,425 / 40,353
Power, func / func_off /       60.1 / 57.0 / 35.3 mW      41.6 / - / 20.9 mW
scan_shift
Leakage at TT                  1.33 mW                    0.78 mW
Worst IR, func                 VDD 0.84 %, VDD_SW 0.78 %, VDD 1.20 %, VSS 0.92 %
                               VSS 1.14 %
Worst IR, scan_shift           VDD 0.41 %, VDD_SW 0.62 %, VDD 0.56 %, VSS 0.53 %
                               VSS 0.43 %
Setup WNS, SS (func)           +154.6 ps, tx_tready       +74.9 ps, report hash
                               port                       
Hold WNS, FF                   +17.9 ps                   +13.0 ps
Clock skew / port skew, clk    23.8 / 13.6 ps             33.0 / 19.4 ps
SLVT share                     3.9 %                      0.8 %
Crossbar                       3,689 nets, 156,365 um     1,912 nets, 64,772 um
Wire length, all               529,772 um                 367,531 um
=============================  =========================  =========================

The derivative is closed at 1.25 ns, where 3.0's layout was closed at
1.111 ns and judged at 1.25 ns, so its margins are smaller but every target
holds. Its clock skew is 9 ps larger than 3.0's and stays within the limit
of 62.5 ps at the port registers; the cause was not analysed.

7 Timing by Class
=================

The endpoints within 400 ps of setup slack at SS in mode func are listed
below by class, each layout with its own final extraction at 1.25 ns
(``make GRADE=b4 path-classes CLASS_MARGIN=400``, the router's extraction,
which reads a little below the sign-off).

==========================================  ================  ================  ======================================
Class                                       3.0 at 0.8 GHz    4.0               What limits it in 4.0
                                            near, worst ps    near, worst ps
==========================================  ================  ================  ======================================
Ports                                       2,094, +164.2     1,622, +106.2     tx_tready to the slot register,
                                                                                13 cells
Into and out of the SRAMs                   1, +347.6         49, +275.4        MBIST write data into the symbol
                                                                                macros
Occupancy counter after the decision        72, +181.3        36, +121.2        decision to counter, 24 cells
Action hash                                 36, +160.5        97, +69.1         seeded mix, 25 cells
Same-ID compare and newest-record select    1,853, +231.9     1,966, +83.3      128-bit tag compare and select,
                                                                                16 cells
Bank crossbar (and clamps in 3.0)           1,104, +221.6     595, +90.0        window write-back to the lane's
                                                                                write data, 23 cells
Record decision and update                  120, +262.3       127, +188.6       bypass into the record update
Completion register                         105, +229.6       27, +149.1        decision to the completion slot
Other (report hash)                         178, +161.2       1,099, +65.1      report hash, 26 cells
==========================================  ================  ================  ======================================

The port class of release 3.0 set its 0.9 GHz margin: tx_tready selects
the next beat of every bit of the 1,152 slot registers of the TX builder.
In both layouts it reaches 1,178 registers through about 2,200 cells, 446
of them buffers and inverters in 4.0 (478 in 3.0), 11 levels deep (``make
GRADE=b4 tready-tree``). The derivative's floorplan puts the TX builder in
the south band between the symbol pair and the east bank column: its slot
registers lie at y 2.4 to 71.3 um (mean 29.3 um) beside the TX pins on the
south edge, where 3.0's lie at y 52.9 to 175.0 um (mean 108.9 um), over
100 um north of theirs. The class keeps +106.2 ps at the router's
estimate, and the derivative's worst paths are the two hashes instead.
