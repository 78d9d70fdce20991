.. ============================================================================
.. r27_release_5_0_build.rst  Development build and sign-off of release 5.0
.. ============================================================================

=========================================
R27 Release 5.0, Development Sign-off
=========================================

1 Run
=====

Run r27 is the first full build of release 5.0 and the development sign-off
of its three configurations, on commits 3089c5e to 86731da of the working
tree, with 8 layout threads and 4 jobs for each sign-off run. Both layouts
were built by ``make GRADE=g900 layout-final synth`` and ``make GRADE=b4
layout-final synth`` (2 to 3 minutes each), and ``make GRADE=g900 signoff``,
``make signoff`` and ``make GRADE=b4 signoff``, each with
``RECORD=--record``, ran side by side on them. Their figures are in
runs/signoff.csv, committed in 86731da, which is the release commit that the
release run r28 checks out.

=====================================================  ======================================
Step                                                   Result
=====================================================  ======================================
function runs of both 8-bank configurations and the    pass; 18 and 25 faults applied and
derivative (lock, design, bench, coverage, mutants,    caught, the four of the TX buffer
faults) on 082405d                                     among them
make tx-fifo-bench, tx-fifo-bench-bad                  pass; three bad units fail
make release-3.0 release-4.0 (from e8b0179 and         each equal to its digests
2dcc4d4)
make GRADE=g900 signoff RECORD=--record                SIGNOFF PASS (30 checks, lock
                                                       applied); every own check passes
make signoff RECORD=--record                           SIGNOFF PASS (30 checks); every own
                                                       check passes
make GRADE=b4 signoff RECORD=--record                  SIGNOFF PASS (29 checks); every own
                                                       check passes once the floorplan check
                                                       knew the derivative by name (below)
make path-classes-signoff, all three configurations    pass; tables in doc/classes
make check-digest-5.0, check-digest-5.0-bad, both      pass; the bad netlist fails
parts
=====================================================  ======================================

2 Causes and Fixes
==================

The class table of release 3.0 on its sign-off parasitics (doc/classes,
``make GRADE=g900 path-classes-signoff``) gives +15.6 ps in func and +16.1 ps
in func_off, the sign-off's own figures. Three classes lie below +40 ps: the
tx_tready input (92 endpoints), the action hash (5) and the report hash (6).
The occupancy counter is at +55.1 ps.

* TX ready. tx_tready shifted every bit of the three-message slot FIFO
  through a 48-load buffer tree and an OA331 select, 11 cells after a 550 ps
  budget. The store is now written at a pointer and never shifted, and
  tx_tready enables only the 132-flop beat register and the read pointer
  (Irsina-OEC Specification, section 5.6). The floorplan stage keeps the beat
  register in a strip just north of the symbol macros, over the TX pins
  (Irsina-OEC Floorplan, section 5). The class is now at +136.8 ps, 8 cells.
* Hash classes. Both are logic depth inside the seeded hash, a 32-bit adder
  mapped as a carry chain of FAx1 cells and its fold, 19 to 24 cells with
  under 1 % of wire. The move is sizing and Vt: repair now aims at 50 ps of
  setup slack, since the sign-off reads about 6 ps below the flow at SS, and
  hold repair keeps that margin. The action hash's worst path fell from 24
  to 21 cells and from 1,002.7 to 909.3 ps of cell delay, with SLVT and LVT
  cells and two remapped stages. No cycle, multicycle or false path was
  added, and the RTL of the hash is unchanged.
* Clock tree. The SRAM tap stage of run r26 and a bound of 8 ps on the tree
  builder's own skew (commit b6d4205) give the skew below.

3 Classes Before and After
==========================

The worst slack of each class at SS on the sign-off parasitics is given below
in ps, func first and func_off after the slash where the part has it. A class
with no endpoint within the table's margin (150 ps, 300 ps for the 0.8 GHz
part) is given as above that margin.

==========================  ===============  ===============  ===============  ===============  ==========  ==========
Class                       0.9 GHz, 3.0     0.9 GHz, 5.0     0.8 GHz, 3.0     0.8 GHz, 5.0     b4, 4.1     b4, 5.0
==========================  ===============  ===============  ===============  ===============  ==========  ==========
input tx_tready             +15.6 / +16.1    +136.8 / +136.6  +154.6 / +155.1  +275.8 / +275.6  +119.8      > 150
input rx_*                  +108.6 / +109.1  > 150            +247.6 / +248.1  > 300            > 150       +91.2
input cpl_tready            +65.8 / +66.3    +143.7 / +143.5  +204.8 / +205.3  +282.7 / +282.5  > 150       > 150
outputs                     +78.3 / +77.8    > 150            +217.3 / +216.8  > 300            > 150       > 150
occupancy counter           +55.1            > 150            +194.1           > 300            +133.5      +116.1
action hash                 +31.4            +115.2           +170.4           +254.2           +82.5       +108.2
report hash                 +31.3            +127.1           +170.3           +266.1           +74.9       +119.7
same-ID compare             +104.7           +142.7           +243.7           +281.7           +110.2      +121.0
bank crossbar and clamps    +97.4 / +100.1   +145.4           +236.4 / +239.1  +284.4           +103.0      > 150
record decision             +133.6           > 150            +272.6           > 300            > 150       > 150
completion register         +100.5           +140.7           +239.5           +279.7           > 150       +116.7
worst                       +15.6 / +16.1    +115.2 / +115.2  +154.6 / +155.1  +254.2 / +254.2  +74.9       +91.2
==========================  ===============  ===============  ===============  ===============  ==========  ==========

Every class of the 0.9 GHz part is above +40 ps in both modes, so no attempt
beyond the first was needed. The worst path of 5.0 at 0.9 GHz is the action
hash:

::

  Start     u_control.u_config_ctrl.config_applied[165]$_DFFE_PP_
  End       u_act_in.hashed[14]$_DFFE_PP_
  Data      22 stages, 914.6 ps, to 1160.1 ps: 5 FAx1, 2 XNOR2x2, 2 AO331x1, 2 INVx1, 2 XNOR2x1, 2 MAJx2
  Slack     +115.2 ps

4 Figures Before and After
==========================

The table gives each configuration's figures against the release it
replaces, from the sign-off unless marked otherwise. Release 3.0's figures
are those of run r20 and 4.1's of run r22. The skew check, the tree cells and
the SRAM input hold of 3.0 and 4.1 were measured in this run and in run r26 on
their layouts rebuilt by make release-3.0 and make release-4.0.

===============================  ============  ============  ============  ============  ============  ============
Figure                           0.9 GHz 3.0   0.9 GHz 5.0   0.8 GHz 3.0   0.8 GHz 5.0   b4 4.1        b4 5.0
===============================  ============  ============  ============  ============  ============  ============
Setup WNS, SS, func              +15.6 ps      +115.2 ps     +154.6 ps     +254.2 ps     +74.9 ps      +91.2 ps
Setup WNS, SS, func_off          +16.1 ps      +115.2 ps     +155.1 ps     +254.2 ps     -             -
Hold WNS, FF                     +17.9 ps      +16.6 ps      +17.9 ps      +16.6 ps      +13.0 ps      +17.9 ps
SRAM input hold, FF, worst       +24.4 ps      +25.3 ps      as 0.9 GHz    as 0.9 GHz    +24.5 ps      +26.1 ps
Clock skew, sign-off             23.8 ps       17.3 ps       23.8 ps       17.3 ps       33.0 ps       17.8 ps
Port skew, sign-off              13.6 ps       9.1 ps        13.6 ps       9.1 ps        19.4 ps       8.7 ps
Clock skew, skew check           22.6 ps       16.6 ps       22.6 ps       16.6 ps       32.7 ps       18.8 ps
Port skew, skew check            9.6 ps        6.3 ps        9.6 ps        6.3 ps        18.2 ps       8.8 ps
Power / IR drop, func            66.9 mW,      67.5 mW,      60.1 mW,      60.6 mW,      41.6 mW,      42.1 mW,
                                 1.26 %        1.45 %        1.14 %        1.29 %        1.20 %        1.26 %
func_off                         64.1 mW,      64.6 mW,      57.0 mW,      57.5 mW,      -             -
                                 1.39 %        1.49 %        1.24 %        1.33 %
scan_shift                       38.9 mW,      38.9 mW,      35.3 mW,      35.3 mW,      20.9 mW,      21.1 mW,
                                 0.69 %        0.69 %        0.62 %        0.62 %        0.56 %        0.56 %
Cells, synthesized / placed      37,064 /      37,317 /      as 0.9 GHz    as 0.9 GHz    33,425 /      33,656 /
                                 45,886        46,055                                    40,353        40,373
Registers                        8,925         9,059         as 0.9 GHz    as 0.9 GHz    8,163         8,297
SLVT share of logic cells        3.9 %         6.3 %         as 0.9 GHz    as 0.9 GHz    0.8 %         2.8 %
Clock tree cells on clk          225           339           as 0.9 GHz    as 0.9 GHz    277           199
===============================  ============  ============  ============  ============  ============  ============

Power did not fall as the plan expected. The store no longer shifts, but at
the workload the old FIFO moved a slot only on a pop and shifted beats in its
head slot alone, so the sequential power rose by 0.12 mW with 134 more
registers (the beat register and the pointers beside a store of the same
size). The bounded tree has 114 more buffers on clk and adds 0.46 mW of clock
power. The total rises by 0.56 mW (0.8 %) at 0.9 GHz and 0.45 mW at the
derivative. Worst IR drop rose on VSS to 1.45 % (limit 3 %).

5 Clock Tree
============

The tree builder's skew is bounded at 8 ps. In the 8-bank layout it reports
8.2 ps, and the registers spread over 8.6 ps before the taps and 13.1 ps
after them at the clock tree stage. In the derivative, at 4.1's core, it
reports 16.7 ps, 17.5 ps before the taps and 22.6 ps after. The taps and
their leads at SS at the clock tree stage are listed below. The lead is the
mean arrival of the registers below the tap's branch less the macro clock.

=====================================  ========  ========  ======================  ==========  ==========  ======
Macro                                  Part      Tap       Branch                  Clock, ps   Registers   Lead
=====================================  ========  ========  ======================  ==========  ==========  ======
u_bank_region.u_lane4.u_ram.u_macro    8-bank    08843     clknet_0__09659_        237.6       261.0       23.4
u_bank_region.u_lane5.u_ram.u_macro    8-bank    08843     clknet_0__09659_        238.8       261.0       22.2
u_bank_region.u_lane6.u_ram.u_macro    8-bank    18845     clknet_2_1_0__09659_    264.5       264.6       0.1
u_bank_region.u_lane7.u_ram.u_macro    8-bank    18845     clknet_2_1_0__09659_    265.7       264.6       -1.2
u_lane0.u_ram.u_macro                  8-bank    28847 *   clknet_0_clk            167.5       262.5       95.1
u_lane1.u_ram.u_macro                  8-bank    28847 *   clknet_0_clk            166.2       260.9       94.7
u_lane2.u_ram.u_macro                  8-bank    38849 *   clknet_leaf_0_clk       204.1       258.8       54.7
u_lane3.u_ram.u_macro                  8-bank    38849 *   clknet_leaf_0_clk       202.9       258.5       55.6
u_symtab.u_ram_hi.u_macro              8-bank    48851     clknet_leaf_0_clk       168.4       262.1       93.7
u_symtab.u_ram_lo.u_macro              8-bank    48851     clknet_leaf_0_clk       169.6       261.9       92.3
u_lane0.u_ram.u_macro                  b4        06006 *   clknet_2_1_0_clk        248.6       320.7       72.1
u_lane1.u_ram.u_macro                  b4        06006 *   clknet_2_1_0_clk        247.4       317.7       70.4
u_lane2.u_ram.u_macro                  b4        16008     clknet_2_2_0_clk        220.8       317.1       96.4
u_lane3.u_ram.u_macro                  b4        16008     clknet_2_2_0_clk        219.5       314.9       95.4
u_symtab.u_ram_hi.u_macro              b4        26010 *   clknet_2_3_0_clk        244.9       317.3       72.4
u_symtab.u_ram_lo.u_macro              b4        26010 *   clknet_2_3_0_clk        246.2       315.8       69.6
=====================================  ========  ========  ======================  ==========  ==========  ======

A tap marked * hangs behind a feed buffer of its own. The region's taps stay
below the region clock gate, whose branch cannot give them a lead, as in
run r26. The buffers of clk by level from the port, taps and feeds left out,
are these:

=====  =======================================================  =======================================
Level  8-bank layout                                            Derivative
=====  =======================================================  =======================================
1      BUFx12f 1                                                BUFx16f 1
2      BUFx16f 1                                                BUFx24 1, BUFx3 1, BUFx4 1, BUFx6f 1
3      BUFx16f 2, ICGx1 (region gate) 1                         BUFx24 3, BUFx8 2
4      BUFx10 3, BUFx12 2, BUFx16f 2, BUFx24 1                  BUFx16f 3, BUFx24 15, BUFx4 1
5      34 cells, BUFx5 to BUFx24                                165 cells, 149 of them BUFx16f
6      261 cells, 80 BUFx8, 73 BUFx10, 66 BUFx12f, 17 BUFx5     -
7      27 cells, 24 BUFx6f                                      -
=====  =======================================================  =======================================

Hold at FF is +16.6 ps on the 8-bank layout and +17.9 ps on the derivative
at sign-off. The worst hold into an SRAM input at FF is +25.3 ps (lane 5)
and +26.1 ps (derivative, lane 1), from ``make macro-clock-paths``.

6 Function
==========

The main bench gives 3.0 and 3.0 cycles and latencies of 7 and 7 on every
configuration, with 99.5 % of lines and 97.6 % of branches covered on the
8-bank part and 99.8 % and 98.1 % on the derivative. The mutant draw of the
new RTL leaves the two survivors of Irsina-OEC Verification, section 7, on
the 8-bank part (28 of 30 and 19 of 20 in control logic by the main bench)
and oec_cfg_sync.sv:98 on the derivative (29 of 30, 20 of 20). Neither is in
the TX buffer. The four planted faults of the buffer fail the bench on every
configuration (Irsina-OEC Verification, section 11).

7 What Failed and What Is Open
==============================

* The derivative's outline was derived from its netlist at every build, and
  the new netlist grew the die to 144.83 x 173.34 um. The core of 4.1 is now
  a setting (commit 601171a), and the pins equal 4.1's. The floorplan check
  had taken an empty core size for the derivative and crashed on its pins;
  it now knows the derivative by its design name (commit 90ebdd8).
* The floorplan and spare list bad inputs took any region for the switched
  one, so on the derivative they tried the fence mutants and stopped. They
  now look for the region of TYPE FENCE (commit 7cf6f59).
* Repair rebuilt the clamp enable as an AO332 and three inverters, and the
  UPF view stopped on the odd count. The view now writes that root with the
  opposite isolation sense, and the domain and isolation checks pass on it.
* The rule to upsize every branch buffer whose input slew exceeds the leaf
  target made skew worse (run r26, section 6), so only the drivers of tapped
  branches are upsized. Smaller buffers remain above the leaves where the tree
  builder sized them: BUFx3 and BUFx4 at the second level of the derivative
  and BUFx5 at the fifth and sixth levels of the 8-bank layout.
* Power rose slightly, for the reasons of section 4.
