.. ============================================================================
.. r26_cts_taps.rst  SRAM clock taps of the clock tree rebalanced
.. ============================================================================

=========================================
R26 SRAM Clock Taps
=========================================

1 Cause
=======

The clock tree is built for the registers, and each SRAM clock pin then gets
a BUFx12f tap on the register branch that gives the macro its lead. The old
tap stage judged a tap's slowdown on the one leaf nearest the macro, hung
each macro on its own tap, and changed nothing after. Taps that share a branch
net load it twice, and the registers below that net and below the buffers it
feeds arrive late. In release 3.0 the taps of banks 2 and 3 hung below a
BUFx5 at the second level, and in release 4.1 the taps of banks 0 and 1 both
loaded clknet_2_1_0_clk (R25 Release Run 4.1, section 4).

The TX FIFO rewrite (commit 3089c5e) moved both layouts and made it worse.
With the old stage the 8-bank layout hung four macros on clknet_2_0_0_clk and
the derivative hung four on clknet_2_1_0_clk, as the old tree log shows:

::

  cts: u_lane0.u_ram.u_macro                  tapped from clknet_2_1_0_clk           clock at 208 ps, registers 282 ps
  cts: u_lane1.u_ram.u_macro                  tapped from clknet_2_1_0_clk           clock at 209 ps, registers 284 ps
  cts: u_lane2.u_ram.u_macro                  tapped from clknet_2_1_0_clk           clock at 211 ps, registers 279 ps
  cts: u_lane3.u_ram.u_macro                  tapped from clknet_2_1_0_clk           clock at 219 ps, registers 290 ps

2 Change
========

The tap stage of flow/cts.tcl (commit 1215d85) now works as follows:

* The facing clock pins of a channel, on one clock net and within
  macro_pair_reach (20 um) of each other, share one tap at their centre.
* A tap hangs on the branch net itself, or behind a feed buffer of its own
  placed at the pin of that net nearest the tap. The feed carries the long
  wire to the macros, and the branch sees one input pin.
* A branch is passed over where its tap slows any leaf below it, through
  buffers and clock gates, by more than macro_tap_slowdown (10 ps). Each
  branch is chosen with the other taps attached, and all are chosen a second
  time once every tap stands. The lead is measured with the tap in place.
* The buffer that drives a tapped branch is upsized, one cell of
  clock_buffer_cells at a time, while its load slew is above both
  clock_leaf_slew (37.5 ps) and its own slew before the taps. Clock gates and
  the branch behind the region gate are not resized, and region macros still
  tap below the gate.
* The log gives each macro's tap, feed, branch, clock and register arrival
  and lead, the register span of each clock before and after the taps, and
  the tree cells by level.

3 Run
=====

Both parts were built with ``make GRADE=g900 layout-final synth`` and ``make
GRADE=b4 layout-final synth`` at 8 layout threads (2 to 3 minutes each) and
measured with ``make GRADE=g900 check-skew`` and ``make GRADE=b4
check-skew``. The tree before the change was built the same way from the
parent commit 082405d. Hold of the SRAM input pins at FF is the worst hold
slack of every non-clock macro input on the final database and SPEF. The
same change was also built on the sources of releases 3.0 and 4.1 (commit
4610e99), before the TX FIFO rewrite, for which the skew bars were set.

The figures below come from the skew check (clk spread of the register clock
pins and the largest port register offset) and from the final report of the
flow (worst setup slack at SS and hold slack at FF).

=================================  ==========  ==========  ==========  ==========
Figure                             8-bank old  8-bank new  4-bank old  4-bank new
=================================  ==========  ==========  ==========  ==========
clk skew, ps                       31.7        21.1        36.8        21.4
Port skew, ps                      20.8        9.9         17.8        12.5
Setup at SS, ps                    +37.4       +33.5       +93.0       +53.7
Hold at FF, ps                     +17.0       +16.0       +17.2       +17.1
SRAM input hold at FF, ps          +26.1       +29.6       +27.2       +29.5
=================================  ==========  ==========  ==========  ==========

On the sources of releases 3.0 and 4.1 the figures are these:

=================================  ==========  ==========  ==========  ==========
Figure                             8-bank old  8-bank new  4-bank old  4-bank new
=================================  ==========  ==========  ==========  ==========
clk skew, ps                       22.6        21.3        32.7        14.0
Port skew, ps                      9.6         8.0         18.2        7.4
Setup at SS, ps                    +21.5       +35.4       +65.1       +39.6
Hold at FF, ps                     +18.1       +18.4       +15.2       +15.5
SRAM input hold at FF, ps          +24.4       +26.9       +24.5       +28.7
=================================  ==========  ==========  ==========  ==========

The derivative meets its bars of 25 and 15 ps on both sources. The 8-bank
layout meets its port skew bar of 12 ps and misses its clk skew bar of 18 ps
on both (section 6). A sign-off run of the 8-bank layout with ``--only
slack,electrical`` passed, with setup +44.3 ps at SS and hold +12.4 ps at FF.
The floorplan check, the skew check's bad input and the equivalence proof of
the derivative's final netlist pass.

4 Taps and Leads
================

The lead of each macro at SS at the clock tree stage is given below, from the
tree log of this tree's sources.

=====================================  =====  =========  ================  =====  =========  =====
Macro                                  Part   Tap        Branch            Clock  Registers  Lead
=====================================  =====  =========  ================  =====  =========  =====
u_bank_region.u_lane4.u_ram.u_macro    8      tap_08970  clknet_0__09659_  290.7  294.2      3.4
u_bank_region.u_lane5.u_ram.u_macro    8      tap_08970  clknet_0__09659_  292.0  286.3      -5.7
u_bank_region.u_lane6.u_ram.u_macro    8      tap_18972  clknet_0__09659_  292.4  292.3      -0.2
u_bank_region.u_lane7.u_ram.u_macro    8      tap_18972  clknet_0__09659_  293.7  292.3      -1.4
u_lane0.u_ram.u_macro                  8      tap_28974  clknet_0_clk      223.6  290.7      67.1
u_lane1.u_ram.u_macro                  8      tap_28974  clknet_0_clk      222.4  290.6      68.2
u_lane2.u_ram.u_macro                  8      tap_38976  clknet_0_clk      214.7  279.2      64.5
u_lane3.u_ram.u_macro                  8      tap_38976  clknet_0_clk      213.5  280.9      67.4
u_symtab.u_ram_hi.u_macro              8      tap_48978  clknet_0_clk      214.9  286.7      71.9
u_symtab.u_ram_lo.u_macro              8      tap_48978  clknet_0_clk      216.1  284.3      68.2
u_lane0.u_ram.u_macro                  4      tap_05430  clknet_1_0_0_clk  208.6  288.7      80.1
u_lane1.u_ram.u_macro                  4      tap_05430  clknet_1_0_0_clk  207.3  286.6      79.3
u_lane2.u_ram.u_macro                  4      tap_15432  clknet_1_0_0_clk  214.9  283.4      68.5
u_lane3.u_ram.u_macro                  4      tap_15432  clknet_1_0_0_clk  213.6  287.8      74.1
u_symtab.u_ram_hi.u_macro              4      tap_25434  clknet_1_0_0_clk  206.1  279.2      73.1
u_symtab.u_ram_lo.u_macro              4      tap_25434  clknet_1_0_0_clk  207.4  285.1      77.7
=====================================  =====  =========  ================  =====  =========  =====

Every tap hangs behind its feed. The region's taps cannot lead, because the branch
above the region root is the output of the weak region clock gate, which
every tap there slows by more than 10 ps, so they keep the lead of about 0 ps
that three of the four had before. Lane 7, which led by 54 ps alone on the
region root, now shares a tap with lane 6 and leads by -1.4 ps. The SRAM input
hold at FF still rose on every macro, by repair. The stage upsized
clkbuf_0_clk from BUFx12f to BUFx24 in the 8-bank layout and clkbuf_1_0_0_clk
from BUFx16f to BUFx24 in the derivative. At the clock tree stage the clk
registers spread over 15.1 ps before the taps and 19.9 ps after in the 8-bank
layout, and over 16.3 and 17.0 ps in the derivative.

5 Tree Levels
=============

The tree cells of clk by level from the port, feeds and taps left out, are
given below. In the 8-bank layout the region's branch lies one level deeper
than the rest, behind the gate at level 2.

=====  =================================================  ===============================================
Level  8-bank layout                                      Derivative
=====  =================================================  ===============================================
1      BUFx24 1                                           BUFx12f 1
2      BUFx16f 2, BUFx24 1, ICGx1 1                       BUFx24 1
3      BUFx10 4, BUFx12 13, BUFx16f 2, BUFx24 1,          BUFx12f 1, BUFx24 2
       BUFx6f 1, BUFx8 1
4      BUFx10 201, BUFx12 1, BUFx12f 3, BUFx16f 24,       BUFx12 3, BUFx12f 2, BUFx16f 6, BUFx24 3,
       BUFx24 9, BUFx5 2, BUFx6f 2, BUFx8 17              BUFx8 1
5      BUFx10 16, BUFx12f 1, BUFx16f 3, BUFx24 1,         BUFx10 269, BUFx12 1, BUFx12f 3, BUFx16f 3,
       BUFx6f 2                                           BUFx24 1
=====  =================================================  ===============================================

The feeds hang at level 2 of the 8-bank layout (three on clknet_0_clk) and
level 4 (two on the region root), and at level 3 of the derivative. Each
feed and tap is a BUFx12f.

6 What Failed and What Is Open
==============================

The 8-bank clk skew bar of 18 ps is not met. With every tap on the leaf
nearest its macro, which leaves the tree almost as the tree builder made it,
the 8-bank layout gives 19.6 ps and the derivative 21.1 ps. The tree builder
balances on placement estimates, and the long trunk nets, routed on M6 and M7
with a non-default rule, come out faster than estimated. The wire delay of
clknet_2_1_0_clk is 10.5 ps estimated against 6.3 ps extracted and that of
clknet_0_clk 15.1 against 11.3 ps, so the north half of the 8-bank tree
(clkbuf_4_7, 4_9, 4_10 and 4_11) arrives about 10 ps before the south half
after routing. The tap stage sees only the estimate and cannot balance that.

Other forms of the stage were built through to the final layout and dropped.
The table gives the clk skew of the skew check on this tree's sources.

=============================================  ==========  ==========  ==================================
Form                                           8-bank, ps  4-bank, ps  Outcome
=============================================  ==========  ==========  ==================================
Every branch buffer upsized while its load     30.1        21.0        23 buffers upsized in the 8-bank
slew is above 37.5 ps and its own                                      layout
Shared taps at the pins, no feeds              23.3        22.3        leads down to -24 ps
Feeds of BUFx12, half the input load           20.2        22.1        leads down to 51 ps and -18 ps
macro_tap_slowdown of 4 ps                     27.1        21.8        leads down to -39 ps
=============================================  ==========  ==========  ==================================

Two more forms were judged at the clock tree stage only, on the sources of
release 3.0. Raising every branch buffer below BUFx12f to it took the
spread of the 8-bank clk registers from 17.0 to 64.6 ps, and sizing the
driver of each tapped net to bring the leaves below it back to their mean
arrival took it to 20.9 ps. Upsizing every branch buffer above the leaf
target fails because the tree builder's own branch slews at SS are 40 to
65 ps and its balance rests on its sizes, so the rule is kept to the
branches that the taps load.

The flow's hold at FF is 1.0 ps lower on the 8-bank layout than before, and
both figures lie above the 15 ps margin of hold repair.

The full sign-off of either part was not run, only slack and electrical on
the 8-bank layout, so the sign-off's own skew figures are not known. CI was
not run on a clean clone.

7 Merged Tree
=============

Main then merged commit 1215d85 beside a setup margin of 50 ps for repair and
a strip for the TX beat register (commit 9a7b8ca), which moved both layouts
again. Both parts were built from the merge 7daae0b, once as it stands and
once with the old tap stage in its place. The figures are these:

=================================  ==========  ==========  ==========  ==========
Figure                             8-bank old  8-bank new  4-bank old  4-bank new
=================================  ==========  ==========  ==========  ==========
clk skew, ps                       19.5        21.0        20.2        23.0
Port skew, ps                      9.0         11.9        9.4         14.8
Setup at SS, ps                    +79.3       +86.6       +95.8       +72.1
Hold at FF, ps                     +17.1       +17.1       +17.7       +16.3
SRAM input hold at FF, ps          +25.6       +26.7       +28.2       +28.6
=================================  ==========  ==========  ==========  ==========

On this tree the new stage is the worse of the two on skew, though the
derivative stays within 25 and 15 ps. In the 8-bank layout the always-on
registers spread over 13.1 ps against 19.5 ps with the old stage, but the
region's registers arrive 8.7 ps after the rest, because both region taps
hang on the region root (5.4 and 3.8 ps of slowdown, each within the limit).
In the derivative the three taps slow their branches by 2.6, 5.6 and 7.8 ps,
where the old stage hung all six macros on leaf parents with leads of 1 to
8 ps. The slowdown limit of 10 ps holds each tap, not their sum, so several
taps together can add more skew than the bars leave. A bound on the spread
that all taps of a clock add, checked on the three trees of this run, is
the next step and is not made here.

8 Bounded Tree
==============

The tree builder's log holds the cause of the 20 ps it leaves before any tap:
without a limit it may spend up to a tenth of the period on skew for timing.
Commit b6d4205 bounds the skew of the tree builder at 8 ps
(clock_tree_synthesis -max_skew, setting clock_max_skew). It then reports a
balanced tree and keeps the rest of the limit for routing:

::

  [INFO CTS-0901]  Latency 231.2 - 239.4 ps, skew 8.2 ps, largest slew at a register 35.9 ps, wire 10483 um
  cts: clk registers 242.8 to 251.4 ps before the taps (8.6 ps), 254.1 to 267.2 ps after (13.1 ps)

With the tap stage of commit 1215d85 unchanged, both parts meet their bars
on the final layout, as the skew check gives them:

=================================  ==============  ==============
Figure                             8-bank          Derivative
=================================  ==============  ==============
clk skew, ps                       16.6            13.7
Port skew, ps                      6.3             6.5
Tree cells on clk                  339             189
Setup at SS (flow), ps             +105.5          +105.1
Hold at FF (flow), ps              +17.1           +18.3
=================================  ==============  ==============

The leads of the bounded tree at the clock tree stage are 92 to 95 ps for
lanes 0 and 1 and the symbol tables, 55 ps for lanes 2 and 3, 22 to 23 ps for
lanes 4 and 5 and about 0 ps for lanes 6 and 7 in the 8-bank layout, and 70
to 82 ps for the six macros of the derivative. Release 5.0's records give the
sign-off's figures on these layouts.
