.. ============================================================================
.. integration.rst  Chip integration notes for oec_top
.. ============================================================================

=============================
Irsina-OEC Integration
=============================

1 Design
========

oec_top is the order-entry codec of the NIC, which carries two copies, one for
each pair of exchange ports. Each copy is a flat hard block in ASAP7 with ten
SRAM macros. Banks 4 to 7 of the state table form the power domain PD_BANKHI, a
fence along the east edge on the switched rail VDD_SW, which the card's
regulator turns off in products that run fewer sessions. Ports and registers
are defined in Irsina-OEC Interface, and the layout in Irsina-OEC Floorplan.

Release 3.0 is revision 3 of the design (Irsina-OEC Specification, section
15), built in full. Revision 3 rejects a NEW or REPLACE of quantity 0 and a
FILL report of quantity 0 with BAD_QTY, and reads 32'h4F454303 in its ID
register. One layout, closed at the 0.9 GHz core period of 1.111 ns, is
signed off as two parts: the 0.8 GHz part at 1.25 ns and the 0.9 GHz part at
1.111 ns. Both keep the outline, pins and pin order of release 1.1, which
the sign-off command holds against release 1.1's rebuilt final DEF, so
either part takes the place of the earlier releases on the chip. The
figures of release 3.0 are those of the run record of its release run.

Releases 1.1 (0.8 GHz, revision 2), 2.0 (0.9 GHz, revision 2) and 2.1
(0.9 GHz, revision 3) remain products, and section 18 gives how they are
rebuilt. Release 1.1 is an ECO on the routed database of release 1.0: 25
cells added in free sites, no cell of 1.0 moved, removed or resized, the
clock tree, pins and outline kept. Its release run r12 on commit e6d73d9
gave SIGNOFF PASS, passed the release bars of the sign-off command and every
own check. The views and the timing, power and drop figures marked run r12
in sections 2 to 5 come from that run, and those of release 2.0 are given in
section 16. Outline, pins, bump map, grid and scan chains marked run r08 are
those of release 1.0, which the ECO keeps. The macros have typical views
only, so a figure that rests on them (a path through a macro, macro power,
IR drop) is an estimate and is marked as one.

Release 1.1 differs from release 1.0 on the chip as follows. The LEF is the
same file. The Liberty models differ by the clk minimum period, 22.7 ps longer
at SS and 3.3 ps at TT, and by less than 2 ps on every arc and check. The
ID register reads 32'h4F454302, and a zero-quantity NEW or REPLACE completes
with BAD_QTY (Irsina-OEC Interface, section 7.3).

2 Views
=======

2.1 Hand-off Set
----------------

Chip integration takes the block as the views and results below. Both parts
take their views from the one final layout in build/g900/final. ``make
views`` writes those of the 0.8 GHz part to build/g900/views_0_8ghz/, and
``make GRADE=g900 views`` those of the 0.9 GHz part to build/g900/views/
(views/ in the table). A single view can be made by its path. The checks of
each part run in a folder of its own, build/parts/oec_top/ for the 0.8 GHz
part and build/parts/oec_top_g900/ for the 0.9 GHz part (part/ in the
table).

====================  ==============================================  ===============================
Item                  Location                                        Target
====================  ==============================================  ===============================
GDS                   views/oec_top.gds, copy of the final GDS        views
LEF abstract          views/oec_top.lef                               views
Liberty               views/oec_top_<corner>.lib, SS, TT and FF       views
Netlist               views/oec_top.v, final, without fill and taps   views
SPEF                  views/oec_top.spef                              views
SDC                   views/oec_top_<mode>.sdc, each mode             views
UPF                   views/oec_top.upf, of the final netlist         views
Timing and IR tables  runs/<run>_tables.rst, each mode                tables RUN=<run>, after signoff
Isolation simulation  part/checks/isolation/, part/checks_netlist/    checks, check-isolation-netlist
MBIST simulation      part/checks/mbist/                              checks
====================  ==============================================  ===============================

The fakeram macros ship no layout, so their cells in the GDS hold only the
pins of their LEF.

2.2 LEF Abstract
----------------

The macro covers the whole die. Signal pins are the placed port shapes on M4
(west edge) and M5 (north and south edges). VDD, VDD_SW and VSS are pins made
of the M8 and M9 straps of the block grid and the vias between them, and the
chip joins them from the bumps above (section 4). M1 to M7 are obstructed over
the die except the monitor keep-out (section 3). M8 and M9 carry no obstruction
besides the strap pins, but the chip must route no signals over the block.

2.3 Parasitics and Timing Models
--------------------------------

The SPEF view is extracted from the final DEF by the open extractor with the
kit's cut resistances, as sign-off extracts (flow/views_spef.tcl), and serves
all three corners. The router's extraction reads 7.7 % more wire capacitance
at run r08 (95.9 pF against 89.1 pF) and is not handed off.

The Liberty models are built on that SPEF, each corner in a separate session
with only the libraries of that corner, because with several corners loaded
each model takes the slow clock-to-output. They read
constraints/oec_top_views.sdc, the common constraints with test_mode at 0 and
scan_en free, so the scan ports have arcs too. The input drivers stand in
constraints/oec_top_drivers.sdc, which the models do not read, and the chip
sets the drivers. Path exceptions given with -to, the crossing bounds and hold
false paths between clk and ring_clk, are left out of the models. They bound
paths inside the block only.

2.4 Constraints
---------------

The SDC view of each mode is written from the final database
(flow/handoff_sdc.tcl). It holds the case-analysis file of the mode,
constraints/oec_top_drivers.sdc and the common file constraints/oec_top.sdc,
as sign-off reads them. The common file takes the reference of the port
budgets from a procedure of the sign-off command. The view has this reference
written out from the final clock tree as a fixed reference register for each
clock, and states the mean clock arrival at SS, TT and FF as numbers. Clocks
are propagated, and the view needs no file besides the netlist, the SPEF and
the libraries of the kit.

``make check-views`` reads each SDC view alone in a fresh timer session with
the netlist and SPEF views at each corner, and fails if the setup or hold
slack differs from that of sign-off on the same layout by more than 3 ps, or
if a constraint matches no object. The tolerance allows for the one reference
register that the view names for all corners. The target also checks the LEF
and each Liberty against the ports of rtl/oec_top.sv and the final die (name,
direction, width, clock pins, supply pins on M8 or M9). Eight altered LEF and
Liberty views and an SDC view with a renamed port must each be rejected.

2.5 Figures at Run r12
----------------------

The views of run r12 give the figures below, from the output of ``make
check-views`` and from the SPEF view. Arc values are late values at zero clock
and input transition, with 5 fF on the output. The slack is that of the model
session, and the arrival is the mean arrival written into the SDC views. The
LEF equals the die with 597 signal pins, and is the file of release 1.0.

=======================================  ===========  ===========  ===========
Figure at run r12                        SS           TT           FF
=======================================  ===========  ===========  ===========
clk minimum period                       1220.3 ps    834.0 ps     644.5 ps
ring_clk minimum period                  1113.3 ps    765.0 ps     572.6 ps
cpl_tvalid clock-to-output               426.1 ps     298.7 ps     227.9 ps
act_tdata setup, worst bit               82.2 ps      32.6 ps      10.9 ps
Setup slack of the model session         29.7 ps      280.5 ps     367.6 ps
Hold slack of the model session          37.3 ps      26.8 ps      15.9 ps
clk arrival, func and scan_shift         220.2 ps     164.8 ps     133.7 ps
clk arrival, func_off                    219.9 ps     164.9 ps     133.9 ps
ring_clk arrival, all modes              154.9 ps     118.2 ps     97.7 ps
SDC views, largest difference to         0.0 ps       0.0 ps       0.1 ps
sign-off
=======================================  ===========  ===========  ===========

3 Outline, Pins and Keep-out
============================

The outline is that of release 1.0, which the ECO keeps and later full builds
keep too (Irsina-OEC Floorplan, section 2). Coordinates are those of the die and the LEF macro, from
the south-west corner. The outline of run r08 is given below.

=================  ==============================================================
Item               Value at run r08
=================  ==============================================================
Die                172.422 x 213.570 um, 36,824 um2
Core               168.102 x 209.250 um, 2.16 um from the die edge on each side
Fence PD_BANKHI    x 110.214 to 170.262 um, y 2.160 to 186.300 um (60.048 um wide)
Keep-out           x 145.260 to 172.422 um, y 186.300 to 213.570 um
Bumps              8 VDD, 10 VSS, VDD_SW at (140 um, 60 um) and (140 um, 140 um)
=================  ==============================================================

Each port group takes one segment of one edge, as listed below. A north or
south segment starts 57.44 um east of the west core edge, past the west bank
group, and ends at the keep-out or the fence. The west segment starts 184.00
um above the south core edge, over the stacked banks, and ends at the core
top. Pins keep 0.5 um from the segment ends, and the east edge has none. The
order within a segment follows placement and is taken from the LEF view.

=====  ========================  ======  =====  ====  ========================
Group  Ports                     Edge    Layer  Pins  Segment at run r08 (um)
=====  ========================  ======  =====  ====  ========================
host   clk, rst_n, act_*, cpl_*  north   M5     262   x 59.60 to 145.26
line   tx_*, rx_*                south   M5     296   x 59.60 to 110.21
ring   ring_*, test_*, scan_*    west    M4     39    y 186.16 to 211.41
=====  ========================  ======  =====  ====  ========================

The keep-out is reserved for the chip's process and temperature monitor. It
holds no rows, a placement blockage and routing obstructions on M1 to M7, and
it runs to the north and east die edges. Chip wiring on M1 to M7 therefore
reaches the monitor without crossing the block. M8 and M9 above it carry the
power straps of the block.

4 Supplies and IR Drop
======================

VDD feeds PD_AON and is always on. VDD_SW feeds PD_BANKHI and is switched by
the card regulator. VSS is common, one mesh over the whole core. VDD and VDD_SW
run at 0.63, 0.70 and 0.77 V at the SS, TT and FF corners.

Bumps lie on a 40 um grid from the block point (20 um, 20 um), which carries
VDD, with VDD and VSS alternating as a checkerboard. A bump is placed where its
16 um pad lies wholly on the die, and a VDD bump whose pad lies wholly over the
fence carries VDD_SW. Each pad feeds the M9 straps of its net below it. No VDD
pad may straddle the fence edge, and scripts/bump_map.py fails on such a pad.

The block's limit is 2.4 % static drop on each rail (16.8 mV) at the power of
the peak workload, full-rate actions and reports over all eight banks. Static
drop is linear in current, so this is 3 % at 1.25 times that power. The
analysis feeds the grid from ideal sources at the bumps of the block
(signoff/oec_top.bumps.toml). The chip's package and bump drop adds to the
block's, and the chip must fit the sum in its own budget.

Power and static drop of each mode at run r12 are listed below, at TT with
the workload of each mode. All are estimates, because the macro power is the
specification's fixed 3.0 mW for each 256x128 macro and 1.5 mW for each 256x64
macro added to the typical macro views.

==========  =====================================  =======  =======  ======  ======  ======
Mode        Workload                               Power    Macros   VDD     VDD_SW  VSS
==========  =====================================  =======  =======  ======  ======  ======
func        peak, 8 banks at full rate             60.2 mW  46.0 mW  0.84 %  0.79 %  1.59 %
func_off    banks 0 to 3 at full rate, 4 to 7 off  57.1 mW  41.9 mW  0.89 %  0.56 %  1.60 %
scan_shift  random data on 8 chains at 10 ns       35.2 mW  31.2 mW  0.41 %  0.62 %  0.43 %
==========  =====================================  =======  =======  ======  ======  ======

In func_off the sign-off command still charges the four region macros' fixed
power and the region leakage to VDD_SW and VSS, so the func_off figures of
those two rails are upper bounds. Power in func_off counts from the moment the
sequencer reads OFF.

5 Clocks and Port Timing
========================

clk runs at 1.25 ns (0.8 GHz at SS, 0.63 V, 100 C) and clocks all units but
the ring node. ring_clk runs at 10 ns, asynchronous to clk, and clocks the ring
node and the ring half of the configuration crossing. Both run at 10 ns in
scan_shift. Uncertainty is 30 ps for setup and 10 ps for hold, and derates are
5 % on cells and nets and 10 % on the typical-only macros. Only synchronized
handshakes cross between the clocks, and the chip needs no relation between
them. Either clock may stop and restart at any time, and the crossing waits for
it.

The port budgets are listed below. Each is the time outside the block for
inputs and outputs alike, counted from the clock arrival at the registers of
the block (section 2.5), and the minimum delay is 0.

==========  ==================================  ========  =======  ======
Group       Ports                               Clock     Outside  Inside
==========  ==================================  ========  =======  ======
host        act_*, cpl_*                        clk       450 ps   800 ps
line        tx_*, rx_*                          clk       550 ps   700 ps
ring        ring_in_*, ring_out_*               ring_clk  4.0 ns   6.0 ns
test, core  scan_en, test_iso_en, scan_in and   clk       250 ps   1.0 ns
            scan_out except bit 6
test, ring  scan_in[6], scan_out[6], test_mode  ring_clk  250 ps   9.75 ns
==========  ==================================  ========  =======  ======

Sign-off and the SDC views take inputs as driven by BUFx4_ASAP7_75t_R and
outputs as loaded with 5 fF. Inputs reach a register through at most one level
of logic, and outputs leave a register, except for the following.

* act_tready and rx_tready pass an AND gate with the raw rst_n.
* ring_out_valid passes an AND gate with the raw ring_rst_n.
* ring_out_data[6] carries a decode of ring_in_data (section 7).
* scan_out[7] passes an isolation clamp.

The sign-off timing of each mode at run r12 is listed below in ps, with the
number of timed endpoints. No worst path of this table passes a macro. The
worst setup path of func and func_off ran through a cell of the ECO, from
the merge register to the occupancy counter of bank 3, and was +53.6 ps at
release 1.0 in the action hash. The hand-off tables of the run add the worst
paths.

==========  ========  ========  ========  =======  =======  =======  =====  =========
Mode        Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF  TNS    Endpoints
==========  ========  ========  ========  =======  =======  =======  =====  =========
func        +30.4     +274.1    +368.4    +46.5    +29.0    +15.9    0      19,388
func_off    +30.4     +274.0    +368.2    +46.5    +29.0    +15.9    0      17,728
scan_shift  +944.4    +1053.6   +1110.1   +46.5    +29.0    +15.9    0      19,386
==========  ========  ========  ========  =======  =======  =======  =====  =========

6 Resets
========

rst_n and ring_rst_n are active low, may be asserted at any time, and are
released through a two-flop synchronizer in their clock domain. Their effects
are described in Irsina-OEC Interface, section 10, and their minimum widths
are rules of section 14. After a core reset the core opens its ports only once
the ring side has sent it the register image. ring_clk must therefore run, and
ring_rst_n must be released, before act_tready and rx_tready can rise.

7 Configuration Ring
====================

The ring master and the two copies form one loop on ring_clk. The master drives
ring_in of the first copy, whose ring_out drives the second, which returns to
the master. Copies are addressed by hop count (Irsina-OEC Interface, section
9.1), with no straps. The first copy after the master answers hop 0 and the
second hop 1. Both return the same ID, and only their position tells them
apart. Each node forwards a symbol one ring_clk later, which gives two cycles
around the loop. A request that returns with bit 7 of its command clear has
addressed no node.

The address arrives while the node sends the command symbol of its response,
so bit 6 is decoded from ring_in_data in that cycle, which keeps the
forwarding latency at one ring_clk. This combinational path from ring_in_data
to ring_out_data[6] has 10 - 4.0 - 4.0 = 2.0 ns inside the block. Two copies in
series form a structural path through both decodes. It is not sensitized,
because a copy raises the flag only in the cycle in which it sends a command
symbol, and the second copy sends it one cycle after the first. The ring
budgets allow 6.0 ns inside each block, so two copies joined directly could
exceed the period if that path were timed.

The chip therefore declares the path through both decodes false, with the
lines of constraints/oec_chip_ring.sdc given below. The exception runs from
the master's launch registers through ring_out_data[6] of the first copy and
then of the second copy to the master's capture registers, so every path
through a single decode stays timed. The names of the copies and of the
master's registers are set at the top of the file to the chip's own.

.. code-block:: tcl

   set ring_copy0   u_oec0
   set ring_copy1   u_oec1
   set ring_launch  {u_ring_master/send_*_q*}
   set ring_capture {u_ring_master/return_*_q*}

   set_false_path -from [get_cells $ring_launch] \
       -through [get_pins "$ring_copy0/ring_out_data\[6\]"] \
       -through [get_pins "$ring_copy1/ring_out_data\[6\]"] \
       -to [get_cells $ring_capture]

A false path needs a proof that it is never sensitized, which a bench gives
here. ``make check-ring-pair`` runs two copies of the RTL in series with a
master that reads and writes hop 0, hop 1 and an unused hop, back to back and
spaced, and asserts in every ring_clk cycle that the two copies never decode
ring_in_data in the same cycle. In 5,498 ring cycles the copies decoded in 130
and 139 cycles, never together. ``make check-ring-pair-bad`` joins both copies
to the master's output, so that they decode in the same cycles, and the
assertion fails there in 130 cycles. ``make check-ring-sdc`` times the two
Liberty models of the block with a master of ASAP7 flops at 10 ns and shows
that the lines remove the series path (1.017 ns of delay, slack 8.955 ns
without them) and leave the five single-copy path groups at their slack. Three
bad copies of the lines, with a renamed copy, without one -through and without
-from, each fail that check.

8 Software Sequences
====================

8.1 Changes
-----------

A write to BANKS, SEED0, SEED1, SESSION, FIRM, ACCOUNT_LO, ACCOUNT_HI, MBIST or
SYM_WRITE starts a change. The core closes act_tready and rx_tready, drains,
applies the whole register image and returns its applied values. Software
must wait for bit 7 of CFG_STATUS (change in progress) to clear before any
further write, because a refused change also drops an MBIST start or symbol
write in the same image. The sequencer states and refusal reasons in
CFG_STATUS are listed in Irsina-OEC Interface, section 9.2.

8.2 Bring-up
------------

1. Power VDD, start clk and ring_clk, and assert both resets. VDD_SW may stay
   off.
2. Release both resets. BANKS holds 4 after a ring reset, so the core clears
   banks 0 to 3 and opens its ports with 4 banks.
3. Read ID at hop 0 and hop 1, and poll CFG_STATUS until bit 7 is clear.
4. For 8 banks, raise the bank count (8.3) while the table is empty.
5. Run MBIST if required (8.4).
6. Write SEED0 and SEED1 if their reset values are not used, then SESSION,
   FIRM, ACCOUNT_LO and ACCOUNT_HI.
7. Load the symbol table (8.5) and start traffic.

If rst_n alone is asserted while BANKS holds 8, the core powers the region up
on release without a write (section 14).

8.3 Bank Count
--------------

The bank count is lowered from 8 to 4 as follows.

1. Stop NEW actions and let the orders in banks 4 to 7 end, until OCC4 to OCC7
   read zero. Completions give the bank of each record.
2. Write BANKS = 4 and poll CFG_STATUS until bit 7 is clear. On reason 2
   return to step 1.
3. Check 4 banks and state OFF. NEW actions may resume.
4. Have the regulator switch VDD_SW off. The clamps, region reset and clock
   stop are complete only once OFF is read.

It is raised from 4 to 8 as follows.

1. Stop NEW actions and let all orders end, until OCC0 to OCC7 read zero.
2. Have the regulator switch VDD_SW on and wait until the rail is in range.
   The block has no input for the rail's state, and software times this wait.
3. Write BANKS = 8 and poll CFG_STATUS until bit 7 is clear.
4. Check 8 banks, state ON and reason 0. Banks 4 to 7 are cleared before the
   clamps open.

8.4 MBIST
---------

1. Let all orders end. MBIST erases the table and is not refused when records
   are present.
2. Write 1 to bit 0 of MBIST, and poll MBIST until bit 9 (done) is set and
   bit 8 (busy) is clear.
3. Read bit 10 (fail) and bits [19:16], the first failing macro.

8.5 Symbol Writes
-----------------

1. Write the index to SYM_INDEX and the entry to SYM_DATA0 to SYM_DATA3, bits
   [31:0] first. Entry bits [7:0] are the first symbol byte of a NEW message.
2. Write any value to SYM_WRITE and poll CFG_STATUS until bit 7 is clear.

Each entry drains the pipeline once, and the table is therefore loaded before
traffic.

9 Host and Line Rules
=====================

The host driver and the line side keep the rules of Irsina-OEC Interface,
sections 5 to 7. Those that integration most often meets are listed below.

* An order ID must not be reused while a request for it is unanswered at the
  exchange, because a late report for the old order would act on the new one.
* CANCEL and REPLACE are accepted only on a LIVE record. Behind an unanswered
  NEW or REPLACE they are rejected with BAD_STATE.
* An accepted action gives a TX message and no completion. A rejected action
  and each report give one completion.
* An RX packet must start with rx_tuser and a report at lane 0. After a core
  reset the aligner drops beats until one carries rx_tuser.
* tx_tready and cpl_tready may be held low at any time. Operations then wait at
  issue and no beat is lost.

10 Test
=======

test_mode at 1 bypasses both reset synchronizers and takes the clamp enable
from test_iso_en. scan_en at 1 makes the flops shift and holds the clock gates
open, the region clock gate included. Shift runs at 100 MHz on both clocks, and
only shift is constrained (mode scan_shift). Scan uses mux-D SDFH flops, whose
only output is QN, so the chains invert. Chains 0 to 5 hold the PD_AON flops
on clk, chain 6 the ring_clk flops and chain 7 the PD_BANKHI flops, whose
scan_out[7] passes a clamp. No chain mixes clocks or domains, and no lockup
latch is needed. The reset synchronizers are outside the chains. The always-on
logic is tested with VDD_SW off and test_iso_en at 1, and chain 7 then reads 0.
The chain lengths are given in section 14, and the build writes the order of
each chain to build/g900/final/scan_order.txt.

11 Isolation Simulation
=======================

The isolation simulation shows that no state of the switched-off region
reaches the always-on logic. ``make checks`` runs it on the RTL, and ``make
check-isolation-netlist`` on the final netlist with cell models and no path
delays. Three copies of the block take the same traffic. While a copy's
sequencer reports OFF, its region outputs and state are forced to x, 0 and 1
in the three copies, and at each falling clk edge any difference in an
always-on signal fails (in the netlist, register outputs, output ports and
clamp outputs). The cases are traffic over 4 banks with the region off, a core
reset in that traffic, and a power-up to 8 banks from an unknown region and
back (Irsina-OEC Simulation and Layout Checks, section 3). The region of the
netlist is the PD_BANKHI of the UPF written for the final netlist (section
13.2), so every cell that the layout flow assigned to the region is forced
with it. At run r12 the check took the region from the name prefix
u_bank_region and forced the clamp inputs, so it could not see the enable
buffers that the layout of release 1.1 had put on VDD_SW (section 15.2). The
final netlist of the ECO passed, and a clamp enable tied high (``make
check-isolation-netlist-bad``) failed on that clamp. Some lines of both runs
follow.

::

  isolation: traffic_off: 4129 probe samples (4130 with the region off, 0 on), 0 probe mismatches, 0 errors
  checks.mk: PASS isolation traffic_off
  checks.mk: PASS isolation reset_off
  checks.mk: PASS isolation power_up

  isolation: traffic_off: 4129 probe samples (4130 with the region off, 0 on), 4129 probe mismatches, 8258 errors
  checks.mk: PASS bad netlist, clamp u_read_mux.g_bank[1].g_bit[37].u_clamp.u_and found

12 MBIST Simulation
===================

``make checks`` runs March C- over the ten macros of the RTL. The testbench
fills each macro with a nonzero pattern, starts MBIST by a ring write and polls
until done. Each tested macro must then read zero and have been accessed in
2,560 cycles, a skipped one must keep its pattern, and the fail bit and first
failing macro must match a macro model with a stuck cell. The cases are 8 banks
without a fault, a stuck cell in bank 5 or in the high symbol half, and 4
banks with the bank 5 fault, which is skipped (Irsina-OEC Simulation and
Layout Checks, section 4). As the bad input, the bank 5 fault runs without its
expected failure, and the testbench must fail and name macro 5. Some lines of
run r12 follow, the stuck bank 5 case first.

::

  mbist: MBIST 00050600 (busy 0, done 1, fail 1, macro 5), CFG_STATUS 00020028
  checks.mk: PASS mbist 8 banks, fail found in macro 5

  mbist: macro 5 tested , 2560 accesses, 1 words off
  checks.mk: check-mbist-bad failed as it must

13 Power Intent
===============

13.1 Intent
-----------

The power intent is written in UPF 2.1. PD_AON covers the whole block on the
supply set SS_AON (VDD, VSS), and PD_BANKHI covers u_bank_region on SS_BANKHI
(VDD_SW, VSS).

The clamps already stand in the netlist. Each output of u_bank_region passes
an AND2 cell in PD_AON, which gives 0 while its enable is 0. The strategy
ISO_BANKHI describes these cells, and no tool may add a second clamp.
Synthesis places AND2x2_ASAP7_75t_R, and timing repair may resize a clamp or
change its threshold flavour, so the UPF lists every AND2 of the library as a
clamp cell. The enable is u_control/u_region_seq/clamp_n, active low,
driven only by the region sequencer, or by test_iso_en in test mode, and not
straight from a ring register.

The block holds no switch cell, because the card regulator switches VDD_SW,
and no level shifters, because both rails share one voltage. The power states
are ALL_ON and BANKHI_OFF (VDD on, VDD_SW off). Inputs of the region need no
isolation because PD_AON is on whenever VDD_SW is on.

13.2 Hand-off UPF
-----------------

upf/oec_top.upf states the intent on the RTL. The final netlist is flat, so
neither the instance u_bank_region nor the port clamp_n is an object of it.
From release 3.0 the UPF view is therefore written from the final database by
upf/write_upf.tcl, which keeps the supplies, strategy, clamp cells and power
states of upf/oec_top.upf and replaces the region and the enable as follows.

- PD_BANKHI lists every netlist instance that the layout flow assigned to the
  region: the cells of the region's group and every cell placed inside the
  fence. Fill and tap cells are physical only and are left out, as they are
  left out of the netlist.
- The isolation signal is the net of the flat netlist that reaches the enable
  pins of the clamps through buffers and inverters. Its driver must read the
  sequencer within four cells, and the writer stops otherwise.

Element and net names are those of the netlist without the escape character,
each one a Tcl list element, so a name with brackets is braced, for example
{u_bank_region.u_lane4.address_q[0]$_DFF_P_}. Names change with every build,
so the chip must take the UPF with the netlist of the same build. Written for
the final layout of release 3.0 (run r20), the UPF holds the instances listed
below. The 29 buffers of the clamp enable are always-on.

====================================================  =======
Instances                                             Count
====================================================  =======
PD_BANKHI, under u_bank_region (4 macros included)    1,116
PD_BANKHI, added by placement, repair and clock tree  1,391
PD_BANKHI, spare cells                                98
PD_BANKHI, tie cells of the spares                    7
PD_BANKHI in all                                      2,612
PD_AON                                                43,284
Fill and tap cells, in no domain                      246,975
====================================================  =======

Synthesis builds the clamp output of the sequencer twice. The net _20955_
enables the 512 read-data clamps and _09530_ the scan clamp
u_scan_clamp.u_and. ISO_BANKHI takes the first and excludes the region buffer
in front of the scan clamp (rebuffer8718 in run r20), and a copy of the
strategy, ISO_BANKHI_2, applies to that buffer with the second.
use_interface_cell names both strategies.

``make views`` copies the UPF into the views, and ``make check-domains``
compares it with the supply pins of the final database and requires every
buffer of the clamp enable, and every clamp, to be on the isolation supply
(Irsina-OEC Simulation and Layout Checks, section 13). The hand-off UPF of
releases 1.1, 2.0 and 2.1 was upf/oec_top.upf itself (section 15.2).

14 Integration Rules
====================

The chip must keep the rules below.

==============  =================================================================  ========
Item            Rule                                                               Section
==============  =================================================================  ========
Bump phase      Block point (20 um, 20 um) on a VDD bump of the chip's 40 um grid  4
Over the block  No chip signals. M1 to M7 hold the block's signals and M8 and M9   2.2, 3
                its grid. Chip wiring enters the keep-out on M1 to M7 only, to
                reach the monitor.
Keep-out M1     No chip M1 in x 145.260 to 145.561 um, y 186.300 to 186.327 um     3
                of the block in releases 1.1, 2.0 and 2.1. The M1 VSS pins of a
                tap cell and two fillers reach 9 nm into the keep-out there,
                which the LEF abstract does not show. The box adds the M1
                spacing (18 nm) and end-of-line keep-out (31 nm). From release
                3.0 no cell shape enters the keep-out, and the rule lapses.
                M2 to M7 are free over the whole keep-out.
Drivers         Set by the chip on the Liberty models. A long wire is buffered     2.3, 5
                near the pin.
Resets          rst_n asserted at least 3 clk cycles with clk running, ring_rst_n  6
                at least 3 ring_clk cycles (Irsina-OEC Interface, section 2)
Region power    VDD_SW in range before BANKS = 8 is written, or before rst_n is    8.2, 8.3
                released while BANKS holds 8. Off only after CFG_STATUS reads
                OFF. VDD on whenever VDD_SW is on.
Ring path       The path through the decodes of two copies in series is false,     7
                with the lines of constraints/oec_chip_ring.sdc
test_mode,      0 in operation                                                     10
scan_en
test_iso_en     0 in operation. At 1 in test mode it clamps the outputs of         10, 13
                PD_BANKHI to 0.
Scan chains     Eight chains. Chains 0 to 5 on clk, chain 6 on ring_clk and chain  10
                7 on clk in PD_BANKHI. The lengths and inversions of a layout
                are those of its scan_order.txt and its run record. In
                releases 1.0 and 1.1 (runs r08 and r12) chains 0 to 5 hold
                1,221, 1,220, 1,221, 1,221, 1,220 and 1,221 flops, chain 6
                1,045 and chain 7 552, and chains 1, 4 and 7 have an even
                number of inversions, the others an odd number.
==============  =================================================================  ========

15 Known Limits and Open Items
==============================

15.1 Current Release
--------------------

The items below are open at release 5.1, as they were from release 3.0 on.

* The macro views are typical only. Paths through a macro are estimates at SS
  and FF, and the macro power and the IR drop are estimates at TT.
* The sign-off DRC deck checks a sample of windows in each draw (80 of the
  die's 396 at run r12). Windows that no draw reaches are not checked.
* Some mutants of the RTL survive every run because no port can show them
  (Irsina-OEC Verification, section 7).
* The sign-off command takes every supply as on, so the func_off power and
  the func_off drop of VDD_SW and VSS are upper bounds (section 4).

15.2 Older Releases
-------------------

The items below stay open for the releases named, whose layouts are fixed.
Release 5.1 has none of them.

* In the 8-bank part of releases 1.1 to 5.0 the region clock gate's enable
  resets to 1, so during every core reset the region clock runs while the
  sequencer reads OFF, the reset's first cycles at power-up included. The
  region's clock buffers lie on VDD_SW, so with the rail off that clock
  spends always-on power and drives the inputs of an unpowered domain. No
  port shows it.
  From release 5.1 the enable resets to 0 and the region clock has no edge
  while the sequencer is OFF, core reset included; the region takes its
  reset in POWER_UP (Irsina-OEC Interface, section 10).
* Isolation in func_off is not assured in releases 1.1, 2.0 and 2.1. The
  layout flow put a buffer in the region when its loads were region cells or
  clamp inputs, and it counted the enable pin of a clamp as a clamp input, so
  buffers of the clamp enable tree were placed on VDD_SW. In the final
  layouts such buffers drive clamp enable pins directly, 72 in release 1.1
  and 28 in releases 2.0 and 2.1, which share their base layers. With VDD_SW
  off the enables of those clamps are undriven, and the clamps do not hold
  their outputs at 0. The netlist isolation check of those releases took the
  region from the name prefix u_bank_region and forced the clamp inputs, so
  it did not see the fault. From release 3.0 a clamp counts as a region load
  at its data input only, the enable buffers are always-on, and the domain
  check requires every enable cell and clamp to be on the isolation supply
  (Irsina-OEC Simulation and Layout Checks, section 13). The layout flow
  finds a clamp's data input from the netlist, as the input that a region
  cell drives through buffers and inverters, so a swap of the clamp's inputs
  by timing repair leaves its enable buffers always-on.
* The hand-off UPF of releases 1.1, 2.0 and 2.1 is the RTL's. Its element
  u_bank_region of PD_BANKHI and its isolation signal
  u_control/u_region_seq/clamp_n are no objects of the flat netlist that
  those releases hand off, so a tool that reads the UPF with that netlist
  finds no region and no enable. Release 3.0 hands off the UPF written for
  its flat netlist (section 13.2).
* In releases 1.1, 2.0 and 2.1 the M1 VSS pins of a tap cell and two fillers
  reach 9 nm into the keep-out, and the chip keeps the rule Keep-out M1 of
  section 14.
* In release 1.1 the SRAM clock of lane 3 arrives about 90 ps ahead of lanes
  0 to 2. Every path of that macro meets. Release 2.0 bounds the macro clock
  lead (Irsina-OEC Simulation and Layout Checks, section 11.4).

16 Speed Grade 0.9 GHz
======================

Release 2.0 is the same block closed at a core period of 1.111 ns, for the
exchange ports that need it. It takes the place of release 1.1 on the chip:
its LEF is the file of release 1.1 byte for byte, so outline, signal pins,
supply strap pins, keep-out and bump map are those of sections 3 and 4, and
the chip can take either part. Function, ports, registers, resets and
software sequences are those of revision 2 in both. Release 3.0 builds its
one layout with the flow of this grade, and its 0.9 GHz part takes the
grade's constraints, budgets and limits.

``make GRADE=g900 views`` writes the grade's views to build/g900/views/ from
the final layout, and ``make GRADE=g900 check-views`` checks them as in
section 2.4. The chip must take the grade's Liberty, SDC, SPEF, netlist and GDS
together. The SDC views carry the grade's period file, so clk is 1.111 ns in
func and func_off; ring_clk and the scan shift clocks stay at 10 ns, and the
port budgets keep the absolute values of section 5. The test-port budget is a
fifth of the core period, 222.2 ps. The figures of the grade's views at run
r14 are listed below.

=======================================  ===========  ===========  ===========
Figure at run r14                        SS           TT           FF
=======================================  ===========  ===========  ===========
clk minimum period                       1062.7 ps    744.1 ps     583.7 ps
ring_clk minimum period                  975.9 ps     667.7 ps     500.2 ps
cpl_tvalid clock-to-output               376.8 ps     259.9 ps     194.9 ps
act_tdata setup, worst bit               83.3 ps      38.1 ps      17.1 ps
Setup slack, func, sign-off              48.3 ps      212.8 ps     276.6 ps
Hold slack, func, sign-off               43.9 ps      26.8 ps      16.4 ps
SDC views, largest difference to         0.0 ps       0.6 ps       1.4 ps
sign-off
=======================================  ===========  ===========  ===========

At 0.9 GHz the block takes 66.8 mW in func with the macros at 3.4 and 1.7 mW,
63.9 mW in func_off and 38.8 mW in scan_shift. The worst static drop is
1.30 % (VSS, func), 1.33 % (VSS, func_off) and 0.69 % (VDD_SW, scan_shift),
estimates like those of section 4.

The layout of release 3.0 carries spare cells and tie cells for metal-only
changes, listed with their positions and domains in doc/spare_cells.csv. Each
group of 14 spares (two inverters, two buffers, two NAND2, two NOR2, an OR2,
an AO21, an AOI21, an AOI22, an AO22 that serves as a multiplexer, and a scan
flop) is tied low by its own tie cell, 532 spares and 38 ties in all. The AO21
serves as an AND2 with its B input left tied, because the power intent lists
every AND2 of the library as an isolation clamp (section 13). Releases 2.0 and
2.1 have 12 spares a group, 456 in all, without the OR2 and the AO21. A spare
in the fence takes VDD_SW and serves only logic of PD_BANKHI. The spare flops
are on no scan chain, and one taken into use stays off the chains unless the
chain table is written again.

17 Release 2.1, Revision 3
==========================

Release 2.1 is revision 3 of the 0.9 GHz part, made on release 2.0's routed
database in the wiring layers alone, with four of the spare cells of section
16. It takes the place of release 2.0 on the chip: no cell was added,
removed, resized or moved, fill and taps included, the M8/M9 grid and the
supply wiring are unchanged, and its LEF equals 2.0's. A FILL report of
quantity 0 completes BAD_QTY with the record unchanged, and the ID register
reads 32'h4F454303, by which software tells revision 3 from revision 2.
Everything else, software sequences included, is that of revision 2.

The chip takes the Liberty, SDC, SPEF, netlist and GDS of 2.1 together. Its
views, the comparison of its LEF and Liberty with 2.0's, and its spare list,
which marks the four spares in use with the net each drives, are kept in its
release commit and made by the make of that commit (section 18). The other
452 spares of 2.1 stay tied.

18 Older Releases
=================

Releases 1.1, 2.0 and 2.1 are rebuilt by make from their release commits,
e6d73d9, bf88612 and e1b7fdb, each by its own make at the thread count it
was released with. ``make release-1.1``, ``make release-2.0`` and ``make
release-2.1`` extract a commit into build/release-1.1, build/release-2.0 or
build/release-2.1, build its final layout and synthesis netlist there, and
compare the date-free GDS digest and the SHA-256 of the final DEF, final
netlist and synthesis netlist with the committed digests of the release.
The three were rebuilt equal to their digests on the tree of release 3.0. A
checkout without the release commit in its history stops with a message
that names the commit.

The ECO stages and sign-off configurations of releases 1.1 and 2.1, their
patches, and the checks that compared them with rtl/ of their time (release
1.0's RTL with the ECO patch equal to rtl/, ECO equivalence, ECO screen,
spare screen and spare choice, ECO paths and the record of revision 3) are
kept in those commits and run there. ``make release-1.1-signoff`` and ``make
release-1.1-views`` run the sign-off and the views of release 1.1 in its own
tree. Release 3.0 refers to the older releases as follows.

=========================  ==========================================================
Target                     Use
=========================  ==========================================================
release-1.1                final DEF of release 1.1, against which both parts hold
                           pins, pin order and outline
check-lef-2.0              abstract of 3.0 against release 2.0's, byte for byte
view-differences           views of a part against those of the release it replaces
                           (0.8 GHz part: 1.1, 0.9 GHz part: 2.1), abstract equal and
                           Liberty tables that moved by 0.5 ps or more listed
=========================  ==========================================================

19 The 4-Bank Derivative oec_top_b4
===================================

19.1 Part
---------

oec_top_b4 is release 4.0, the codec with banks 0 to 3 fitted and no
switched region, for products that run fewer sessions and carry oec_top with
VDD_SW off today. It is a 0.8 GHz part with the function of revision 3, an
outline of its own at 53 % utilization, one power domain and one supply pair.
Its LEF macro, GDS top cell, Liberty cell and netlist module are named
oec_top_b4, so both abstracts can stand in one library. The port list equals
oec_top's, pin for pin in the same order on each edge, so the chip's wiring
to it keeps its order.

The derivative differs from oec_top at the ports and registers as follows
(Irsina-OEC Interface, section 11).

=================  ==================================  =========================================
Item               oec_top                             oec_top_b4
=================  ==================================  =========================================
Banks              8, banks 4 to 7 on VDD_SW           4, all on VDD
Supplies           VDD, VDD_SW, VSS                    VDD, VSS
Modes              func, func_off, scan_shift          func, scan_shift
ID                 32'h4F454303                        32'h4F454313
BANKS              4 or 8                              4 only; 8 refused with reason 4
CFG_STATUS [6:4]   sequencer state                     0 (OFF), constant
OCC4 to OCC7       records in banks 4 to 7             0, constant
MBIST              10 macros, numbers 0 to 9           6 macros, numbers 0 to 3, 8 and 9
test_iso_en        clamp enable in test mode           read by nothing
Scan chains        0 to 5 clk, 6 ring_clk, 7 region    0 to 5 and 7 clk, 6 ring_clk
=================  ==================================  =========================================

Software that runs on both parts reads the ID first. A write of 8 to BANKS on
the derivative is refused with reason 4 and changes nothing, and a reset
image that asks for 8 banks is refused for the bank count alone, its other
fields applied. No power sequence exists, so the card's regulator need not
switch a rail for the derivative.

19.2 Outline, Pins and Bumps
----------------------------

Coordinates are those of the die and the LEF macro, from the south-west
corner (Irsina-OEC Floorplan, section 9).

=================  ==============================================================
Item               Value at run r22
=================  ==============================================================
Die                144.504 x 172.800 um, 24,970 um2
Core               140.184 x 168.480 um, 2.16 um from the die edge on each side
Keep-out           x 117.342 to 144.504 um, y 145.260 to 172.800 um
Bumps              6 VDD and 6 VSS on the 40 um checkerboard from (20, 20) um
=================  ==============================================================

Each edge carries oec_top's pins with their shapes, layers and spacing,
moved as one group along the edge.

=====  ========================  ======  =====  ====  ========================
Group  Ports                     Edge    Layer  Pins  Segment at run r22 (um)
=====  ========================  ======  =====  ====  ========================
host   clk, rst_n, act_*, cpl_*  north   M5     262   x 31.73 to 116.33
line   tx_*, rx_*                south   M5     296   x 55.15 to 89.35
ring   ring_*, test_*, scan_*    west    M4     39    y 145.97 to 170.09
=====  ========================  ======  =====  ====  ========================

The keep-out holds the monitor as in oec_top, with no rows, a placement
blockage and obstructions on M1 to M7, and M8 and M9 above it carry the
block's straps.

19.3 Views and Figures
----------------------

``make GRADE=b4 views`` writes the derivative's views to build/b4/views/
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the UPF of its one
domain PD_AON, and an SDC for func and scan_shift), and ``make GRADE=b4
check-views`` checks them as in section 2.4. The SDC views carry the period
file of 1.25 ns and oec_top's budgets, uncertainties and derates. The figures
of run r22 are listed below.

=======================================  ===========  ===========  ===========
Figure at run r22                        SS           TT           FF
=======================================  ===========  ===========  ===========
clk minimum period                       1176.3 ps    824.1 ps     634.0 ps
cpl_tvalid clock-to-output               444.2 ps     312.0 ps     237.3 ps
act_tdata setup, worst bit               179.6 ps     101.0 ps     61.4 ps
Setup slack, func, sign-off              74.9 ps      288.5 ps     378.8 ps
Hold slack, func, sign-off               44.6 ps      25.5 ps      13.0 ps
=======================================  ===========  ===========  ===========

In func the block takes 41.6 mW with the macros at 3.0 and 1.5 mW, of which
28.9 mW is macro power. The worst static drop is 1.20 % on VDD and 0.92 % on
VSS, estimates as in section 4, since the macro power rests on typical-only
views.
