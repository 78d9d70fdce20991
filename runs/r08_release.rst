.. ============================================================================
.. r08_release.rst  Release run 1.0 of oec_top
.. ============================================================================

=========================================
R08 Release Run 1.0
=========================================

1 Run
=====

Release 1.0 is the design of commit bdd0306. A clean clone with an empty
build folder ran the steps below at 4 threads for layout and 4 jobs for each
sign-off run. The release run went beside ``make signoff``, with its own
output folder.

=====================================================  =========  ================================
Step                                                   Minutes    Result
=====================================================  =========  ================================
make layout-final                                      2.3        GDS; the router's own report
                                                                  is empty, and its separate
                                                                  rule check lists one M2
                                                                  end-of-line keep-out marker
                                                                  at the fence top, which the
                                                                  route stage did not stop on
make signoff RECORD=--record                           41.9       SIGNOFF PASS, every own check
                                                                  passes, power and IR of
                                                                  func_off and scan_shift pass
signoff run signoff/oec_top.toml --release             29.1       SIGNOFF PASS
make views check-views                                 3.3        every view built and checked
make tables RUN=r08                                    0.1        runs/r08_tables.rst
make ci                                                8.1        every check passed
=====================================================  =========  ================================

The sign-off command's own lines of the two runs are below.

::

  make signoff:  PASS  slack        54 of 54 items passed, 688 s
                 PASS  ir           3 of 3 items passed, 1081 s
                 PASS  drc          3 of 3 items passed, 1571 s
                 PASS  goals        5 of 5 items passed, 0 s
                 SIGNOFF PASS oec_top: 27 passed; not applicable: lock, frozen, antenna,
                 rebuilt, levels, faults, record
  --release:     SIGNOFF PASS oec_top: 28 passed; not applicable: lock, frozen, antenna,
                 rebuilt, levels, faults

The lock comparison needs the locked originals beside the checkout, so it was
not applicable in the clean clone; ``signoff lock`` passes in the project
checkout.

The layout is byte for byte that of run r07, whose record gives the figures
that the synthesis margin moved from run r06. The die is 172.422 x 213.570 um,
36,824 um2, against the goal of 37,000 um2.

2 Timing and IR by Mode
=======================

The tables were written by ``make tables RUN=r08`` from this run's output.

.. include:: r08_tables.rst

What limits each mode is given below.

* func and func_off, setup: the adder chain of the action hash, from the seed
  register config_applied[135] to u_act_in.hashed[6], with 7 full adders
  among its 28 stages, at +53.6 ps. The report hash follows at +58.4 ps and
  the occupancy counters at +61.6 ps. Useful skew on the hashed registers
  would be the next step.
* func and func_off, hold: a scan path from one flop's QN to the next flop's
  scan input at FF, which hold repair holds above the 10 ps uncertainty.
* scan_shift, setup: the crossing from the ring side's held configuration
  image to the core, bounded by its 1.25 ns maximum delay rather than by the
  10 ns shift period.
* scan_shift, hold: the same scan path as in func.
* IR drop: VSS at the west end of a row segment beside the west bank column,
  under a level-4 clock buffer (run r07, section 3). Every rail of every mode
  stays below 2.4 %. The figures are estimates, since the macro power is the
  specification's fixed power over typical views.

In func_off the sign-off command still charges the four region macros' fixed
power and the region's leakage to VDD_SW and VSS, so the func_off figures of
those two rails are upper bounds.

3 Domains
=========

Utilization and clock latency by power domain, from scripts/domain_utilization.py
and scripts/clock_skew.tcl on the final layout, are listed below.

===========  =========  =========  =========  ========  =========  =========
Domain       Area um2   Cells um2  Macros     Total %   clk mean   clk spread
===========  =========  =========  =========  ========  =========  =========
always-on    23,493.1   6,436.8    7,022.4    57.3      218.3 ps   20.3 ps
PD_BANKHI    11,057.2     427.9    5,617.9    54.7      224.0 ps   9.8 ps
===========  =========  =========  =========  ========  =========  =========

The clk figures count 7,326 registers in the always-on core and 552 in the
fence. The skew script of the release commit printed only 8 fence registers,
because it matched the database's escaped bus indices against the timer's
names. The figures above come from the fixed script (commit e1acc8a) on the
final database of this run, and the verdict of the check does not depend on
them. ring_clk reaches its 1,047 registers at 153.3 ps on average with a
spread of 7.9 ps. The sign-off command gives a clock skew of 22 ps and a port skew of
13.0 ps on clk (at most 62.5 ps) and 4.4 ps on ring_clk (at most 500
ps). The sign-off utilization, cells and macros over the bounding box of the
rows, is 65.0 %.

4 Hand-off Views
================

``make check-views`` read each SDC view in a fresh timer session with the
netlist and SPEF views and compared the slack with this run's sign-off.

::

  mode        corner    setup sign-off     hold sign-off  (ps)
  func        SS         53.6     53.6     46.5     46.5
  func        TT        274.2    274.1     29.0     29.0
  func        FF        368.4    368.3     15.9     15.9
  func_off    SS         53.6     53.6     46.5     46.5
  func_off    TT        274.1    274.1     29.0     29.0
  func_off    FF        368.2    368.3     15.9     15.9
  scan_shift  SS        944.4    944.4     46.5     46.5
  scan_shift  TT       1053.6   1053.6     29.0     29.0
  scan_shift  FF       1110.1   1110.1     15.9     15.9
  check_handoff_sdc: 9 sessions within 3.0 ps of sign-off
  FAIL func SS: unmatched object: Warning 366: oec_top_func.sdc line 79, port 'rx_last' not found.

The last line is the run on the copy with a renamed port, which must fail. The
LEF, the three Liberty files and their eight altered copies passed and were
rejected as they must, and the models' own sessions gave 52.4, 280.5 and 367.7
ps of setup and 37.1, 26.8 and 15.9 ps of hold at SS, TT and FF.

5 Release Bars
==============

A release counts only the benches of design.json and allows no open item.
With the config run's MBIST fault in the main bench, the release run gave
the same function figures as the plain run: 99.54 % of lines and 97.73 % of
branches covered, 28 of 30 and 19 of 20 mutants caught. The three survivors
are those that no port can show (Irsina-OEC Verification, section 7).

6 Not Checked
=============

The DRC deck ran on 80 of the die's 396 windows in each of the two sign-off
runs. Paths through the macros, the macro power and the IR drop rest on the
typical-only macro views and are estimates.
