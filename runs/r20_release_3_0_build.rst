.. ============================================================================
.. r20_release_3_0_build.rst  Development build and sign-off of release 3.0
.. ============================================================================

=========================================
R20 Release 3.0, Development Sign-off
=========================================

1 Run
=====

Run r20 is the first full build of revision 3 and its sign-off as both parts,
on commits 60bdc5f to 644918b of the working tree, with 8 layout threads and
4 jobs for each sign-off run. The layout was built by ``make GRADE=g900
layout-final synth``, and ``make GRADE=g900 signoff RECORD=--record`` and
``make signoff RECORD=--record`` ran side by side on it. Both recorded their
figures in runs/signoff.csv, committed in 494e359, which the release run r21
compares with.

=====================================================  ================================
Step                                                   Result
=====================================================  ================================
function run of the 0.9 GHz part (lock, design,        pass; 14 of 14 faults applied and
bench, coverage, mutants, faults) on 60bdc5f           caught
make release-1.1 release-2.0 release-2.1               each equal to its digests
first build of revision 3 with the flow of 2.1         setup +27.0 ps SS, hold +17.6 ps
                                                       FF (flow); 3 keep-out shapes; 82
                                                       clamp enable cells on VDD_SW
build with the fixes of 3.0                            setup +21.5 ps SS, hold +18.1 ps
                                                       FF (flow); router rule check 0
make GRADE=g900 signoff RECORD=--record                SIGNOFF PASS (30 checks, lock
                                                       applied); every own check passes
make signoff RECORD=--record                           SIGNOFF PASS (30 checks, lock
                                                       applied); every own check passes
make tables, leakage-domains(-bad), path-classes,      pass, both parts
view-differences, check-views
=====================================================  ================================

2 Fixes at Their Cause
======================

The first build of revision 3 used the flow of release 2.1 unchanged, and
its final layout showed the defects that 1.1, 2.0 and 2.1 share.

* Keep-out. One tap and two fillers of fence row 681 reached 9 nm into the M1
  obstruction. The row cut of the floorplan ended only rows that rose above
  the keep-out's lower edge, and row 681 ends exactly on it, while its cells'
  VSS pins reach half a rail width above the row. A row whose top edge meets
  the keep-out now ends at it too, and the floorplan check runs with no known
  miss. It rejects a cell in the keep-out and a cell whose pin reaches 9 nm
  under it.
* Macro rings. The pdn stage reads the macro power of the 0.9 GHz limits,
  3.4 and 1.7 mW, as the sign-off does. With the old widths it stops:

  ::

    ring of fakeram_256x128: 1 x 0.600 um on M5 carries 1.200 mA, less than 1.214 mA at 3.4 mW

  A bank ring now has two conductors of each net a side (M5 2 x 0.312 um,
  1.248 mA; M6 2 x 0.416 um, 1.664 mA), and a symbol table ring one (M5
  0.312 um, M6 0.416 um). The outer edges stay where 1.1 put them, since
  the M8 straps of the abstract end on them.
* Spares. Each group adds an OR2 and an AO21, which stands for an AND2 with
  its B input on the tie. The UPF takes every AND2 of the library for a
  clamp, so no spare AND2 is placed.
* Clamp enable. With the UPF written for the flat netlist, the domain check
  found 82 buffers and inverters between the sequencer's clamp output and
  the 512 read-data clamps in the fence on VDD_SW. The flow counted a clamp's
  enable pin as a region load. It now counts only the data pin, and the 29
  enable buffers of 3.0 are always-on. The final layouts of 1.1 and 2.0 hold
  72 and 28 cells on VDD_SW that drive clamp enable pins directly, so the
  isolation of 1.1, 2.0 and 2.1 with the region off is not assured. This is
  open for those releases.

3 Timing by Class
=================

The endpoints within 150 ps of setup slack at SS in mode func are listed
below by class, each layout with its own final extraction
(``make GRADE=g900 path-classes``). Release 2.1 is timed at 1.111 ns.

==========================================  ================  ================
Class                                       Release 2.1       Release 3.0
                                            near, worst ps    near, worst ps
==========================================  ================  ================
Ports                                       491, +80.6        1,480, +25.2
Occupancy counter after the decision        71, +96.5         17, +42.3
Action hash                                 13, +33.8         16, +21.5
Same-ID compare and newest-record select    1,486, +43.9      394, +92.9
Bank crossbar and clamps across the fence   438, +99.8        768, +82.6
Record decision and update                  39, +97.4         2, +123.3
Completion register                         160, +55.1        47, +90.6
Other (report hash)                         13, +55.4         15, +22.2
==========================================  ================  ================

The zero-quantity term of a FILL now joins the overfill in synthesis, so the
same-ID class, the completion register and the decision gained up to 49 ps
over the spares of 2.1. The worst path at sign-off is a port path:

::

  Start     tx_tready (input port clocked by clk)
  End       u_tx_build.slot_beat[168]$_DFFE_PP_
  Data      12 stages, 1006.6 ps, to 1275.3 ps
  Largest   _59146_/Y 88.9 ps, input8289/Y 57.2 ps, rebuffer5931/Y 55.3 ps
  Slack     +15.6 ps

tx_tready selects the next beat of every bit of the slot register,
and 550 ps of the period lie outside the block. The input reaches the
register through a tree of 48-load buffers from the pin at the south edge
(x 91.1 um). In this placement the 1,152 slot registers spread 30 um further
west than in 2.0 (x from 29.4 um, against 59.7 um), so one OA331 of the
select drives 11 fF of wire. The margin is met, at a third of 2.0's
(+48.3 ps on the action hash). Placing the slot register nearer its pins is
the next step for the 0.9 GHz part; nothing was loosened.

At 1.25 ns no endpoint of 3.0 lies within 150 ps (sign-off +154.6 ps),
against 2,336 of release 1.1, whose worst was the occupancy counter at
+23.0 ps.

4 Against Releases 2.1 and 1.1
==============================

The figures of both parts on the one layout are listed below with those of
the release each part replaces. Release 2.1 is from run r18, 1.1 from run
r12.

=============================  ===============  ===============  ===============  ===============
Figure                         2.1 (0.9 GHz)    3.0 at 0.9 GHz   1.1 (0.8 GHz)    3.0 at 0.8 GHz
=============================  ===============  ===============  ===============  ===============
Setup WNS, SS (func)           +48.3 ps         +15.6 ps         +30.4 ps         +154.6 ps
Hold WNS, FF                   +16.4 ps         +17.9 ps         +15.9 ps         +17.9 ps
Worst setup path               action hash      tx_tready port   occupancy gate   tx_tready port
Cells, synthesized / placed    37,064 / 45,514  37,064 / 45,886  36,913 / 44,187  37,064 / 45,886
SLVT share, all / PD_BANKHI    4.1 % / 0 % (1)  3.9 % / 1.0 %    0 %              3.9 % / 1.0 %
Utilization after routing      65.2 %           65.5 %           65.0 %           65.5 %
Always-on / fence with macros  57.5 / 54.8 %    57.8 / 54.8 %    57.3 / 54.7 (2)  57.8 / 54.8 %
Clock skew / port skew, clk    33.0 / 21.4 ps   23.8 / 13.6 ps   22 / 13.0 ps     23.8 / 13.6 ps
Power / worst IR drop, func    66.8 mW, 1.30 %  66.9 mW, 1.26 %  60.2 mW, 1.59 %  60.1 mW, 1.14 %
func_off                       63.9 mW, 1.33 %  64.1 mW, 1.39 %  57.1 mW, 1.60 %  57.0 mW, 1.24 %
scan_shift                     38.8 mW, 0.69 %  38.9 mW, 0.69 %  35.2 mW, 0.62 %  35.3 mW, 0.62 %
Leakage TT, PD_BANKHI off      0.81 mW          0.81 mW          -                0.81 mW
LEF                            equal to 2.0's   equal to 2.1's   -                equal to 1.1's
=============================  ===============  ===============  ===============  ===============

(1) by the name prefix u_bank_region; the fence held 72 SLVT repair buffers.
The share of 3.0 takes its domains from the UPF. (2) the placement of release
1.0 (run r08), which the ECO of 1.1 kept.

The abstract of 3.0 equals the LEF of 2.0 (``check-lef-2.0``), of 2.1 and
of 1.1 (``view-differences``) byte for byte. The Liberty views differ in
every table that a full build retimes. Against 2.1 at SS, 3,422 of 3,516
paired tables moved by 0.5 ps or more, the area reads 19,200.9 um2 for
19,117.0, and the zero-valued setup and hold arcs of test_iso_en to clk that
2.1's views carried are gone. Against 1.1, the views of 1.1 carried a
combinational arc from ring_in_data[0] to ring_out_data[6] that 3.0's do not.

5 Power Intent and Leakage
==========================

The UPF written for the final netlist lists 2,612 instances in PD_BANKHI
(1,116 of the hierarchy with its four macros, 1,391 added by layout, 98
spares, 7 ties) and 43,284 in PD_AON, with 246,975 fill and tap cells in
neither. The domain check passes and fails on both bad inputs:

::

  check_domains: supply PASS every instance on the power net of its domain
  check_domains: isolation ISO_BANKHI _20955_: 512 clamps through 29 buffers
  check_domains: isolation PASS every enable cell and clamp on the isolation supply
  upf.mk: PASS bad input, u_read_mux.g_bank[0].g_bit[0].u_clamp.u_and found off its domain
  upf.mk: PASS bad input, hold9418 found off its domain

By the UPF, PD_BANKHI leaks 0.516 mW of 1.326 mW at TT in func, so func_off
with VDD_SW off leaks 0.81 mW, as in 2.0 and 2.1. The netlist isolation
check, with the region from the UPF and no forced clamp inputs, passes its
three cases and finds the clamp tied high in its bad netlist.

6 Not Checked
=============

The macros have typical views only, so paths through them, the macro power
and the IR drop are estimates. The sign-off DRC ran on 80 of the 396
windows. The sign-off power runs take every supply as on. The mutant draw
keeps its two survivors that no port can show, and the region clock gate
mutant is caught only by the probe bench.
