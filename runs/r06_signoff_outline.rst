.. ============================================================================
.. r06_signoff_outline.rst  Sign-off against the locked outline goal
.. ============================================================================

=========================================
R06 Sign-off Against the Outline Goal
=========================================

1 Run
=====

The locked limits gained the outline goal of at most 37,000 um2 of die area.
``make signoff RECORD=--record`` ran on a clean clone of commit ee556f1 with an
empty build folder, at 4 threads for layout and 4 jobs for the sign-off
command. The block was rebuilt from synthesis to GDS in 3 minutes, the
sign-off command took 29 minutes, and every own check passed after it on the
same layout. The lock comparison needs the locked originals beside the
checkout, so it was not applicable in the clean clone; `signoff lock` passed in
the project checkout.

::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  slack        54 of 54 items passed, 644 s
  PASS  ir           3 of 3 items passed, 928 s
  PASS  drc          3 of 3 items passed, 1562 s
  SIGNOFF PASS oec_top: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The die measures 172.314 x 213.570 um, 36,801 um2 against the goal of 37,000.
No figure moved from run r05. The layout was built from the same RTL, scripts
and thread count, and runs/signoff.csv came out unchanged.

2 Results by Mode
=================

The tables below were written by ``make tables`` from this run's output and
from the power and IR runs of func_off and scan_shift on the same layout.

.. include:: r06_tables.rst

The limit of each rail is 2.4 % of 0.7 V, 16.8 mV. The sign-off command does
not know that VDD_SW is off in func_off. It still adds the fixed power of the
four region macros (12 mW) and the region's leakage to VDD_SW and to VSS, so
the func_off figures of those two rails are upper bounds. Power in func_off
counts from the moment the sequencer reads OFF.

3 Domains
=========

Utilization of each power domain on the final layout, from
scripts/domain_utilization.py, is given below. The always-on area is the core
less the fence and the monitor keep-out. Fill and decap cells count as free
area, well taps as cells.

===========  =========  =========  =========  =========  ========
Domain       Area um2   Cells um2  Macros     Cells %    Total %
===========  =========  =========  =========  =========  ========
always-on    23,470.5   6,495.4    7,022.4    27.7       57.6
PD_BANKHI    11,057.2     488.5    5,617.9     4.4       55.2
===========  =========  =========  =========  =========  ========

Clock latency at SS from scripts/clock_skew.tcl is listed below, from the
script as fixed after run r08 (it had matched escaped bus indices against the
timer's names and counted only 8 fence registers), run on this run's final
database.

===========  =========  =========  =========  ========
Clock        Domain     Registers  Mean ps    Spread ps
===========  =========  =========  =========  ========
clk          always-on  7,326      239.7      30.5
clk          PD_BANKHI  552        246.0      18.6
ring_clk     always-on  1,047      159.8      3.2
===========  =========  =========  =========  ========

The sign-off command gives a clock skew of 32 ps and a port skew of 19.5 ps on
clk (at most 62.5) and 1.5 ps on ring_clk (at most 500).

4 Worst Setup Path of func
==========================

The worst func path at SS runs from u_tx_build.sequence_number[1] to
sequence_number[31], the 32-bit increment of the message sequence number, at
+23.7 ps. Its 29 stages are a carry chain of 12 AND2 and 9 OR cells, and its
capture register is clocked 43 ps before the launch register, of which 29 ps
come back as reconvergence credit. The next paths end at sequence_number[30]
(+26.5 ps) and at the hashed registers of the two hash units (+26.8, +29.4 and
+36.1 ps). Synthesis had reported the
clock met with 4 ps to spare by its own layout estimate, because it builds
every adder just fast enough for the clock and trades the rest for area.

The cause is cheap to address without loosening anything: synthesis alone
gets a margin. Trial t1 timed cells 5 % later than layout in synthesis
(constraints/oec_top_synth.sdc) on the same floorplan. At placement, with
ideal clocks, the flow's own report does not show the gain, because the
margin goes into the clock tree and the routing; it read -19.9 ps after the
legalizer moved new repair buffers up to 42 um. The trial was therefore taken
through routing, which takes 3 minutes, and judged with the sign-off slack
check alone.

==============================  ===========  ===========
Figure                          r06          t1
==============================  ===========  ===========
Cells, synthesis's count        36,732       36,895
Synthesis slack by estimate     +4 ps        +6 ps
Setup, func SS                  +23.7 ps     +53.6 ps
Hold, func FF                   +16.8 ps     +15.9 ps
Worst func path                 increment    hash seed to
                                             act_in.hashed[6]
==============================  ===========  ===========

The margin was kept (commit eca4d2a). The next step for more margin would be
useful skew on the capture registers of the hash and the increment, which
the tree now clocks early.

5 Hand-off Parasitics
=====================

The first timing of the hand-off SDCs against this run read 16.0 ps of setup
at SS where sign-off gives 23.7. The hand-off SPEF was a copy of the router's
own extraction, which carries 94.2 pF of wire capacitance on this layout
against 87.4 pF from the open extractor with the kit's cut resistances, which
sign-off uses. The views now extract their SPEF with the open extractor, and
every mode and corner then agrees with sign-off within 0.4 ps.

6 Release Bars
==============

``signoff run signoff/oec_top.toml --release`` on the same layout, with its
own output folder, also gave SIGNOFF PASS. A release counts only the benches
of design.json and leaves the second bench out, so the figures of the
function checks moved as listed below.

==============================  ===========  ===========
Figure                          plain run    release
==============================  ===========  ===========
Lines covered                   99.54 %      99.07 %
Branches covered                97.73 %      97.35 %
Mutants caught, all             28 of 30     27 of 30
Mutants caught, control         19 of 20     19 of 20
==============================  ===========  ===========

The new survivor inverts a bit of the first failing macro number of MBIST
(oec_mbist.sv:215), which only a failing macro shows, and only the second
bench had one. The project's macro models now take the stuck cell of the
test models, and the config run arms one in the low symbol-table macro and
expects MBIST to name macro 8 (commit 1ff7980). A full release run on the
same layout with that bench gave SIGNOFF PASS, with 28 of 30 and 19 of 20
mutants caught and 99.54 % of lines and 97.73 % of branches covered.
