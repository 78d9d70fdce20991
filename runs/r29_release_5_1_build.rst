.. ============================================================================
.. r29_release_5_1_build.rst  Development build and sign-off of release 5.1
.. ============================================================================

=========================================
R29 Release 5.1, Development Sign-off
=========================================

1 Run
=====

Run r29 is the first build of release 5.1 and the development sign-off of
both 8-bank parts, on the working tree from commit cec1745 to cacca07, with
8 layout threads and 4 jobs for each sign-off run. Release 5.1 mends two
faults of the 8-bank part: the region clock ran into PD_BANKHI during every
core reset while the sequencer read OFF, and the layout flow told a clamp's
data input by its pin name. Both layouts were built by ``make GRADE=g900
layout-final`` and ``make GRADE=b4 layout-final`` side by side (about 7
minutes), and ``make GRADE=g900 signoff`` and ``make signoff``, each with
``RECORD=--record``, ran side by side on the 8-bank layout. Their figures are
in runs/signoff.csv, committed in cacca07, which the release run r30 checks
out.

The sign-off command itself ran on the sources of commit 05ff173. While the
own checks ran, the make ci of a clean clone of 05ff173 failed the four-state
checks on the two region clock assertions (section 3), and the assertions
were mended in commit 7f3237a. The own checks and power runs of both parts,
which compile the RTL when they run, read the mended file; the sign-off
command's bench runs in two-state Verilator, where the mend changes nothing,
and synthesis drops assertions, so the layout is the same. Release run r30
repeats everything on one commit.

=====================================================  ======================================
Step                                                   Result
=====================================================  ======================================
signoff run signoff/oec_top_g900.toml --only bench,    fails all 16 runs on region_clock_off
RTL of release 5.0 with the new assertion              (section 2)
the same, with the gate's enable reset to 0            pass, 16 of 16
make GRADE=g900 check-region-assign                    pass on the placed database (513
                                                       clamps)
make GRADE=g900 check-region-assign-bad                pass: the pin-name rule puts both
                                                       buffers of the swapped clamps on the
                                                       wrong side
make GRADE=g900 layout-final, make GRADE=b4            both built; the derivative's four
layout-final                                           files equal release 5.0's digests
make GRADE=g900 signoff RECORD=--record                SIGNOFF PASS (30 checks, lock
                                                       applied); every own check passes
make signoff RECORD=--record                           SIGNOFF PASS (30 checks); every own
                                                       check passes
make ci, clean clone of 05ff173, empty HOME            fail: the four-state checks on the
                                                       region clock assertions (section 3);
                                                       the derivative's part passed
make GRADE=g900 check-sims after 7f3237a               pass
make GRADE=g900 path-classes-signoff                   pass; doc/classes/classes_5_1_g900.txt
=====================================================  ======================================

2 Region Clock in Core Reset
============================

oec_region_seq.sv reset region_clock_enable_q to 1, so that the region's
flops would take the reset. The region does not need it: every use of the
region after a core reset passes POWER_UP, which holds the region reset for
4 running edges and clears banks 4 to 7 before the clamps open. The enable
now resets to 0.

The new assertion region_clock_off in oec_top.sv fails on any region_clk
edge while the sequencer's state (the new output region_state of
oec_control) is OFF, unless scan_en is high, core reset included.
region_clock_stopped, which ties each edge to the gate's enable, no longer
stops at core reset, and the second bench's probe no longer ignores edges
while rst_n is low. With the assertion and the reset value 1, the sign-off's
bench group (Verilator) failed every one of the 16 runs at the power-on
reset. In Poppy, which goes on after a failure, the core_reset run showed the
edges of each reset:

=================================================  ======================
Core reset of the core_reset run                   region_clk edges, OFF
=================================================  ======================
power-on reset                                     71
12 cycles at cycle 11,582, region on before it     12
4 cycles at cycle 14,306, region off               4
=================================================  ======================

With the reset value 0 all 16 runs pass, and Poppy's core_reset and power
runs give no error. The planted fault region_clock_in_reset (the reset value
1 again) joins both 8-bank sign-off configurations, and the faults check of
both parts caught it with the other eighteen (19 applied and caught).

3 Assertions in the Four-state Checks
=====================================

make ci on a clean clone of 05ff173 failed check-xreset, check-isolation
and check-mbist, each at 3.1 ns on both region clock assertions. Their disable
condition read the current value of the enable and the state, which the
first clk edge of the power-on reset had just made known, while the property
read the values sampled before that edge, still unknown. Both assertions now
pass an edge whose sampled value is unknown in the property itself (commit
7f3237a), and the four-state checks pass. Run with the mended assertions on
the RTL of release 5.0 in Poppy, the core_reset run still fails with 71, 12
and 4 edges.

4 Clamp Data Input
==================

drives_region_only in flow/region_supply.tcl took a clamp's pin A for its
data input, by the setting clamp_data_pin. It now traces each clamp input
back through buffers and inverters to its driver: the input that a region
cell drives is the data input. The new test tests/cases/region_assign.tcl
(Irsina-OEC Simulation and Layout Checks, section 13.4) gave:

::

  region_assign: 513 clamps, data input on A 513, on B 0
  region_assign: swapped_enable buffer is always-on, as it must be
  region_assign: swapped_data buffer is region, as it must be
  region_assign: plain_enable buffer is always-on, as it must be
  region_assign: plain_data buffer is region, as it must be
  region_assign: PASS every new buffer on its side

and with the pin-name rule of the earlier flow:

::

  region_assign: swapped_enable buffer is region, not always-on
  region_assign: swapped_data buffer is always-on, not region

No clamp of the new layout has its inputs swapped (513 clamps with the data
input on pin A in the databases of detailed placement, clock tree, routing
and the final stage). The domain check passes: the 512 read-data clamps are
enabled through 30 always-on buffers and the scan clamp directly.

5 Figures
=========

Both 8-bank parts share the layout. Figures of the sign-off, with release
5.0's (runs r27 and r28) in brackets:

==================================  ===================================  ==============================
Figure                              0.9 GHz (oec_top_g900)               0.8 GHz (oec_top)
==================================  ===================================  ==============================
Setup WNS at SS, func / func_off    +69.0 / +68.7 ps (+115.2 / +115.2)   +208.0 / +207.7 ps (+254.2)
Setup WNS at SS, scan_shift         +834.7 ps (+812.9)                   +973.7 ps (+951.9)
Hold WNS at FF                      +16.7 ps (+16.6)                     +16.7 ps
clk skew / port skew, sign-off      20.2 / 10.8 ps (17.3 / 9.1)          the same
clk spread / port span, skew check  14.6 / 11.1 ps (16.6 / 6.3), bars    the same
                                    18 / 12 ps
Power, worst drop: func             67.5 mW, 1.44 % VSS (67.5, 1.45)     60.6 mW, 1.32 % (60.6, 1.29)
func_off                            64.6 mW, 1.38 % (64.6, 1.49)         57.4 mW, 1.23 % (57.5, 1.33)
scan_shift                          38.8 mW, 0.69 % (38.9, 0.69)         35.2 mW, 0.62 % (35.3, 0.62)
Cells synthesized / placed          37,030 / 45,757 (37,317 / 46,055)    the same
SLVT share                          3.5 % (PD_AON 3.6 %, PD_BANKHI       the same
                                    0.8 %) (6.3 %)
Coverage, lines / branches          99.5 % / 97.6 %                      99.5 % / 97.8 %
Mutants, with the second bench      29/30, 19/20                         29/30, 19/20
Faults caught                       19 of 19                             19 of 19
PD_BANKHI instances by the UPF      2,651 (2,612 in 3.0)                 the same
==================================  ===================================  ==============================

The mutant survivors are oec_cfg_sync.sv:98 and oec_region_seq.sv:60 (the
line of :59 before), which no port can show (Irsina-OEC Verification,
section 7). The tables of both parts are runs/r29_0_9ghz_tables.rst and
runs/r29_0_8ghz_tables.rst.

The worst setup path at 0.9 GHz is tx_tready to the TX credit counter
u_issue.message_credits[1] (doc/classes/classes_5_1_g900.txt). Against
release 5.0's layout (+136.8 ps on the same endpoint) the path has a hold
buffer hold11782 (BUFx4, 34.3 ps) ahead of the input buffer, which is an RVT
BUFx2 driving five loads (69.6 ps, where 5.0's SLVT one took 40.3 ps). Hold
repair at FF places such buffers on input paths, since the minimum input
delay is 0, and setup repair stops at its 50 ps margin, which the flow's
timing of this path met. The synthesis netlist of the new RTL has 287 fewer
cells, so placement and repair started from another netlist. Every class
stays above +40 ps, the margin that release 5.0 set: the worst after
tx_tready are the action hash (+88.7 ps), the report hash (+89.5 ps) and
the occupancy counter (+91.4 ps).

6 Derivative
============

oec_top_b4 has no region, no sequencer, no clamp and no region clock gate,
and its sources and sign-off configuration did not change. Its layout flow
skips the region assignment. Its rebuilt synthesis netlist, final netlist,
DEF and GDS equal release 5.0's digests (``make GRADE=b4 check-digest-5.0``),
so release 5.0's sign-off of the derivative (runs r27 and r28) stands for
5.1, and run r30 signs it off again.
