.. ============================================================================
.. r25_release_4_1.rst  Release run 4.1 of the derivative oec_top_b4
.. ============================================================================

=========================================
R25 Release Run 4.1
=========================================

1 Changes
=========

Release 4.1 is release 4.0's layout and views with a changed sign-off
configuration and bench, on commit 2dcc4d4. Three changes reach the
derivative's checks:

* signoff/oec_top_b4.toml has no [frozen] table, and signoff/pending no
  row. The command's frozen check compares a fix or an ECO with its own
  start database or netlist. The derivative is a new design with another top
  and no start, and release 3.0's final DEF is not its start, so the table
  asked the command to compare two different designs. Pin order against
  release 3.0 is a target of the plan that the command does not measure,
  and ``make GRADE=b4 check-pin-order`` holds it. The check now also fails
  on a missing reference DEF and on one cut short with no UNITS or DIEAREA,
  beside the two swapped pins, and runs in ``make GRADE=b4 signoff``, in
  CI and in this run. No copy of release 3.0's DEF under another design
  name is used anywhere. Records r22 to r24 stay as they were written.
* the derivative's fitted run holds bit 63 of word 255 of the symbol
  table's low half at 0 and expects MBIST to report macro 8 (section 3).
  Two planted faults are added to the configuration.
* ``make ci`` runs the checks of the 8-bank part and of the derivative side
  by side (section 5).

No limit, uncertainty, budget, exception or fault was eased, and nothing
that the layout reads changed. No file that the 8-bank configurations read
changed but signoff/pending, which lost the derivative's row, and both were
signed off again in this run.

2 Run
=====

A clean clone of 2dcc4d4 sat beside the project, so that the sign-off found
the lock, with an empty build folder of its own. The layout ran at 8
threads and each sign-off run at 4 jobs. The derivative's sign-off ran
beside the rebuild of release 1.1 (the frozen start of both 8-bank
configurations) and the two 8-bank sign-offs. ``make GRADE=b4 signoff`` was
given ``RECORD=--release``, so its sign-off run is the release bars.

=====================================================  =========  ================================
Step                                                   Minutes    Result
=====================================================  =========  ================================
make GRADE=b4 layout-final synth                       2          GDS, rule check 0
make GRADE=b4 release-4.0                              0          equal to release 4.0's digests
make release-3.0                                       3          equal to release 3.0's digests
make GRADE=b4 signoff RECORD=--release                 42         release bars SIGNOFF PASS
                                                                  (30 passed, lock applied,
                                                                  record passed); every own
                                                                  check with its bad input
                                                                  passes; scan_shift power and
                                                                  IR pass
make release-1.1                                       4          equal to its digests
signoff run signoff/oec_top.toml                       51         SIGNOFF PASS (31 passed)
signoff run signoff/oec_top_g900.toml                  48         SIGNOFF PASS (31 passed)
make GRADE=b4 views check-views                        3          every view built and checked
make GRADE=b4 tables RUN=r25                           0          runs/r25_tables.rst, equal to
                                                                  run r23's
make ci                                                17         ci: every check passed (both
                                                                  parts side by side, then the
                                                                  pin order and its bad inputs)
=====================================================  =========  ================================

The sign-off command's own lines:

::

  N/A   frozen       the configuration freezes nothing
  PASS  faults       21 of 21 items passed, 560 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS oec_top_b4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS oec_top: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS oec_top_g900: 31 passed; not applicable: antenna, rebuilt, levels

The pin order check and its three bad inputs:

::

  pin_order: PASS every signal pin on its edge and in its order (north 262, south 296, west 39)
  pin_order: FAIL north: order differs from place 40 (act_tdata[0] where act_tdata[1] stands)
  pin_order: FAIL [Errno 2] No such file or directory: 'build/parts/oec_top_b4/pin_order_bad/missing.def'
  pin_order: FAIL build/parts/oec_top_b4/pin_order_bad/unreadable.def: no UNITS or DIEAREA

The figures equal run r22's: setup +74.9 ps at SS, hold +13.0 ps at FF,
41.6 mW in func and 20.9 mW in scan_shift, worst drop 1.20 % (VDD), clock
skew 33.0 ps and port skew 19.4 ps, 33,425 synthesized and 40,353 placed
cells. The bench now covers 99.8 % of the lines and 98.0 % of the branches
(99.6 and 97.8 % in run r23), and the main bench catches 29 of 30 mutants
and 20 of 20 in control logic, with oec_cfg_sync.sv:98 the survivor as
before. The 8-bank parts give release 3.0's figures: setup +154.6 ps at
0.8 GHz and +15.6 ps at 0.9 GHz, hold +17.9 ps, 60.1 and 67.0 mW.

3 The Symbol Table's Low Half in the Bench
==========================================

Before this release no derivative run put a stuck cell in the low symbol
macro. Two faults were written for it: MBIST numbering that macro 4 in
place of 8, and MBIST leaving it out (the mask bit of macro 8 cleared in the
configuration unit). On the bench of release 4.0 both passed, since the
fitted run's clean MBIST read 32'h00000200 (done, no fail) either way:

::

  fail b4_mbist_symbol_low_number: no item of bench went from pass to fail
  fail b4_mbist_symbol_low_skipped: no item of bench went from pass to fail

The fitted run now holds bit 63 of word 255 of u_symtab.u_ram_lo at 0, a
cell that no symbol write of the run reaches, and checks that MBIST reads
done, not busy, fail and macro 8. The MBIST register has no failing address
field on either part (Irsina-OEC Interface, sections 9.2 and 11.2), so the
address of the stuck cell is the run's plusarg, printed by the macro model,
and the bench checks the flags and the macro number:

::

  fakeram_256x64: oec_tb.dut.u_symtab.u_ram_lo.u_macro bit 63 of word 255 stuck at 0
  cycle 31074: MBIST reads 00080600

With the faults on, the run fails:

::

  BENCH ERROR at cycle 31074: MBIST reads 00040600 after the run, expected a fail in macro 8
  BENCH ERROR at cycle 31074: MBIST reads 00000200 after the run, expected a fail in macro 8

The 8-bank runs are unchanged, since only the derivative's design file and
configuration changed.

4 Clock Skew of the Derivative
==============================

The sign-off gives the derivative a clk skew of 33.0 ps and a port skew of
19.4 ps, both at SS in mode func, where release 3.0 gives 23.8 and 13.6 ps.
``make GRADE=b4 clock-sink-paths`` (scripts/clock_sink_paths.tcl) traces the
7,155 register clock pins on the sign-off's SS parasitics, each at the
midpoint of its early and late arrival as the sign-off takes it, and gives
the same spread:

::

  Sinks          7155
  Earliest      239.0
  Latest        272.0
  Mean          251.7
  Spread         33.0

The earliest sinks are u_act_in and the configuration registers in the
south-west corner of the symbol band (u_act_in.action[59] at 11.07, 36.72
um). The latest are the window and read-mux registers at the north mouth of
the west lane channel, just above banks 0 and 1 (u_window.entry_word[73] at
30.56, 149.85 um). Both paths have five buffers and no clock gate or
inverter, and they part at the third level. The table gives each buffer
output and sink with its place in um and its midpoint arrival in ps.

=====  =========================  =============  =====  ==========================  =============  =====
Level  Earliest path              Place          ps     Latest path                 Place          ps
=====  =========================  =============  =====  ==========================  =============  =====
1      clkbuf_0_clk BUFx12f       52.87, 169.56  34.0   clkbuf_0_clk BUFx12f        52.87, 169.56  34.0
2      clkbuf_1_0_0_clk BUFx16f   59.72, 76.95   88.3   clkbuf_1_0_0_clk BUFx16f    59.72, 76.95   88.3
3      clkbuf_2_0_0_clk BUFx16f   33.53, 73.71   131.5  clkbuf_2_1_0_clk BUFx16f    62.69, 116.91  130.8
4      clkbuf_4_0__f_clk BUFx16f  17.12, 34.56   188.8  clkbuf_4_7__f_clk BUFx12    33.26, 135.27  216.6
5      clkbuf_leaf_4_clk BUFx10   7.02, 36.18    238.1  clkbuf_leaf_120_clk BUFx10  32.29, 150.39  269.5
Sink   u_act_in.action[59]        11.07, 36.72   239.0  u_window.entry_word[73]     30.56, 149.85  272.0
=====  =========================  =============  =====  ==========================  =============  =====

Of the 33.0 ps, 28.5 ps arise between the third and fourth levels. The wire
from clkbuf_2_1_0_clk to clkbuf_4_7__f_clk takes 22.0 ps against 8.9 ps on
the earliest path, and the BUFx12 at the fourth level takes 63.8 ps against
48.4 ps for the BUFx16f beside it, because its input slew is 84 ps against
48 ps.

The cause is the SRAM clock taps of banks 0 and 1. The tree is built for the
registers first (10.8 ps of skew by the tree builder's own estimate), and a
BUFx12f tap for each SRAM clock pin is then hung on the register net whose
arrival gives the pin its lead. The taps of banks 0 and 1 both went on
clknet_2_1_0_clk, as the clock tree log shows:

::

  [INFO CTS-0901]  Latency 262.9 - 273.7 ps, skew 10.8 ps, largest slew at a register 37.6 ps, wire 8784 um
  cts: u_lane0.u_ram.u_macro                  tapped from clknet_2_1_0_clk           clock at 224 ps, registers 289 ps
  cts: u_lane1.u_ram.u_macro                  tapped from clknet_2_1_0_clk           clock at 228 ps, registers 299 ps

That net has seven loads and 127 um of route, which climbs to about y 160
and comes back down the west lane channel, so it runs about 97 um to
clkbuf_4_7__f_clk where the direct distance is 48 um. Both taps sit at its
far end beside that buffer, which was sized before they were added. The
slowdown of a tap is judged on the one leaf nearest the macro only, and
nothing is rebalanced afterwards, so the 340 or so registers under
clkbuf_4_7__f_clk arrive about 20 ps after the mean. Some of them are on
host port paths (u_issue.completion_credits[0] at +19.4 ps), so the same
branch sets the port skew. Banks 2 and 3 are tapped at the fourth level and
their clock arrives 8 ps after the register mean, with no lead.

Release 3.0 shows the same pattern, weaker: its latest sinks hang below
clkbuf_2_0_0_clk, a BUFx5 at the second level that carries the taps of banks
2 and 3 (70.7 ps output slew), and that level adds 10.9 of its 23.8 ps.

Fix for a later layout, with no change to release 4.x: the tap stage of
flow/cts.tcl should judge the slowdown over every leaf under the chosen net,
with the taps already placed attached, drive the two facing bank clock pins
of a channel from one tap, and upsize any branch buffer whose input slew
exceeds the leaf target once the taps are on. As a timing estimate on the
routed SS parasitics, with the wires left as they are, clkbuf_4_7__f_clk as
a BUFx16f gives 24.0 ps, the two tap loads taken off the net 24.8 ps, and
both 24.0 ps. The latest sink then moves under clkbuf_4_10__f_clk, a BUFx12
on the net of the symbol taps, so the rule must hold for every tapped net
and not only for this one buffer. These estimates come from a session that
resized one cell and removed pin loads, not from a layout, and the port skew
after the fix was not computed.

5 Continuous Integration
========================

``.ci/run`` took 33 minutes on a clean clone of fae2f75, where ``make ci``
ran its four steps one after the other. It now runs the 8-bank part's steps
(the 0.9 GHz part's checks, the synthesis digest of release 3.0 and its bad
input, the bench at 0.8 GHz) beside the derivative's checks, each with its
own make, log (build/ci) and build folders, at 8 layout threads and 4
sign-off jobs each. The only folder that both touch is build/stamps, and
scripts/stamp.sh now writes a stamp to a temporary file and renames it, so
the other make never reads one half written. The derivative's pin order
reads the 8-bank final DEF, so it runs once both parts have ended. No
check was dropped.

The step times of ``make ci``, in seconds, were measured on empty build
folders before and after the change (other runs shared the machine, with a
load of 4 to 10 on 15 cores), and in this run:

==========================================  ==============  ============  ========
Step                                        One after the   Side by side  This run
                                            other                         
==========================================  ==============  ============  ========
make GRADE=g900 ci-grade                    1033            999           904
make GRADE=g900 check-synth-3.0 and bad     2               2             2
make bench                                  94              90            92
make GRADE=b4 ci-grade                      510             542           459
make GRADE=b4 check-pin-order and bad       -               -             5
Whole                                       1639            1094          1006
==========================================  ==============  ============  ========

The 8-bank part sets the time. Its function sign-off run (lock, design,
bench, coverage and mutants) takes about 580 s of it, and the early sign-off
about 200 s.

``.ci/run`` passed on a clean clone of 1e9e6d6, the commit that records
this run, with an empty HOME and nothing else running, in 18 minutes
(1087 s, package installation included): the 8-bank part 0.9 GHz checks
938 s, digest 1 s and bench 137 s, the derivative's part 521 s beside
them, and the pin order 5 s. That meets the aim of about 20 minutes.

6 Not Checked
=============

The MBIST register has no failing address, so the run checks the address
of the failing cell only through its plusarg and the model's line. The skew
fix is an estimate from a timing session and is not built. The macro views
stay typical only, and DRC ran on 54 of the die's 270 windows a draw.
