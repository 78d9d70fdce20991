.. ============================================================================
.. spec.rst  Specification of the oec_top order-entry codec
.. ============================================================================

=============================
Irsina-OEC Specification
=============================

1 Design
========

Irsina-OEC is the stateful order-entry codec of a trading NIC. The NIC carries
two of them, one for each pair of exchange ports. The host sends action
descriptors (new, cancel, replace), and the codec keeps one record for each
live order, builds the exchange's binary messages from the descriptor and the
stored record, and streams them toward the MAC scheduler. Execution reports
from the exchange update the records and return to the host as completions.
Configuration and status travel on a daisy-chained register ring with its own
clock.

The block is one flat level, oec_top, in ASAP7 at 0.8 GHz, with ten SRAM
macros and 36,885 standard cells after synthesis, 44,162 once placed with
scan, taps, clock trees and repair (release 1.0, run r08). Release 3.0 builds
revision 3 in full at the 0.9 GHz period of 1.111 ns, and that one layout is
signed off as a 0.8 GHz and a 0.9 GHz part (section 15). Banks 4 to 7 of the
state table and their lanes form the switched power domain PD_BANKHI, a fenced
region along the east edge on the rail VDD_SW, which the card's regulator
turns off in products that run fewer sessions. The ports, formats, registers
and the outcome of every operation are given in Irsina-OEC Interface. This
document gives the structure, the timing of the pipeline, the clocking, the
power and test plan, and the derivation of the main sizes.

2 Targets
=========

The targets of the block are listed below.

==================================  ==============================================
Item                                Target
==================================  ==============================================
Core clock clk                      1.25 ns at SS, 0.63 V, 100 C
Ring clock ring_clk                 10 ns, asynchronous to clk
Uncertainty                         30 ps setup, 10 ps hold
On-chip variation                   5 % on cells and nets, 10 % on macros
Hold                                closed at SS and FF
Port budgets                        host 450 ps, TX and RX 550 ps, ring 4.0 ns
Modes                               func, func_off, scan_shift
Throughput                          one action and one report every 3 cycles,
                                    concurrently
Latency                             at most 8 cycles, action to first TX beat and
                                    last RX beat to completion, no contention
                                    (each stream at most one operation every 3
                                    cycles, both outputs ready, no bank
                                    contention)
Utilization                         53 % at the floorplan
Routing layers                      signals M1 to M7, power M8 and M9
SLVT share                          at most 32 % of instances
Static IR drop                      3 % of each rail at 1.25 times the peak
                                    workload's power (2.4 % at the workload)
Isolation                           with the region off, no unknown on any
                                    always-on net or port
Cells                               36,885 synthesized and 44,162 placed
                                    at W = 12 (run r08), ceiling 100,000
==================================  ==============================================

3 Structure
===========

The units of the block are listed below with their power domain.

=====================  ==============================================================  ===========
Unit                   Function                                                        Domain
=====================  ==============================================================  ===========
oec_act_in             action skid buffer, descriptor decode, hash                     PD_AON
oec_rx_align           byte realignment of packed reports                              PD_AON
oec_rpt_decode         report field decode, hash                                       PD_AON
oec_hash (2)           seeded pair and index hashes                                    PD_AON
oec_issue              arbitration, credits, window entry, bank and symbol requests,   PD_AON
                       write scheduling, clear and BIST access
oec_bank_lane (8)      lane registers beside a macro, and its wrapper                  0 to 3 AON,
                                                                                       4 to 7 BANKHI
oec_read_mux           clamps of banks 4 to 7, candidate multiplexers                  PD_AON
oec_window             in-flight entries and write-back                                PD_AON
oec_merge              location and tag compare, newest-record select                  PD_AON
oec_modify             decision, record update, completion format                      PD_AON
oec_occupancy          records per bank                                                PD_AON
oec_tx_build           message build, TX buffer of 3 messages                          PD_AON
oec_cpl_build          completion buffer of 4                                          PD_AON
oec_symtab             symbol table, two 256x64 macros                                 PD_AON
oec_control            ring node, crossing, configuration control, sequencer, MBIST    PD_AON
=====================  ==============================================================  ===========

oec_control contains oec_ring_node and the ring half of oec_cfg_sync on
ring_clk, and oec_config_ctrl, oec_region_seq and oec_mbist on clk. Every SRAM,
clock gate, synchronizer and clamp stands behind a wrapper (oec_sram_256x128,
oec_sram_256x64, oec_clock_gate, oec_sync, oec_reset_sync, oec_iso_clamp).

4 Clocks, Resets and Modes
==========================

clk is the core clock of every unit but the ring node. ring_clk clocks the ring
node and the ring half of the crossing. The two clocks are asynchronous, and
only the handshakes of section 8 cross between them. The region's clock is clk
behind the always-on clock gate u_region_clock_gate, which the sequencer
controls, and which scan_en opens in test.

rst_n and ring_rst_n may be asserted at any time. Each passes oec_reset_sync,
two flops in its own domain, in both directions, and every register resets
synchronously, because the kit's scan flops have no asynchronous reset. A
reset whose assertion bypassed the synchronizer would reach the data inputs of
thousands of flops at an arbitrary time. The ports that must close at once
(act_tready, rx_tready and ring_out_valid) are gated by the raw reset at the
port, and their buffers discard what they take in the two cycles before the
synchronized reset arrives. That needs the synchronizer to sample the reset,
so each reset must be asserted for at least 3 cycles of its clock with the
clock running. The clamps close with the synchronized reset, so at power-up
clk must run for 3 cycles with rst_n asserted before the always-on logic can
rely on them. Until then the always-on logic is itself in an unknown state and
waiting for the same reset. The two reset synchronizers are outside the scan
chains and pass the raw reset when test_mode is 1. The behaviour of each reset alone is given in Irsina-OEC
Interface, section 10.

The three sign-off modes are set by case analysis, as the table shows.

===========  =======  =========  ==============================================
Mode         clk      ring_clk   Case analysis
===========  =======  =========  ==============================================
func         1.25 ns  10 ns      test_mode 0, scan_en 0
func_off     1.25 ns  10 ns      as func, clamps on, region clock gate closed
scan_shift   10 ns    10 ns      test_mode 1, scan_en 1
===========  =======  =========  ==============================================

5 Pipeline
==========

5.1 Cycle table
---------------

Actions and reports share one read-modify-write pipeline. At most one operation
issues per cycle, and merge and modify take one operation per cycle in issue
order. The action path is listed below, with cycle 0 holding the accepting
handshake.

=====  ==========================================  ==========================================
Cycle  Stage                                       Register at the end of the cycle
=====  ==========================================  ==========================================
0      act handshake                               action input register
1      decode, hash                                operation register (pair, idx0, idx1)
2      issue                                       lane registers beside both macros of the
                                                   pair, symbol table address
3      SRAM read                                   macros sample address and enable
4      read return, clamps, candidate select       read data register
5      merge                                       merge register
6      modify, message beat 0, completion          TX and completion output registers
7      first TX beat or completion on the port
=====  ==========================================  ==========================================

A report's cycle 0 is the handshake of its last beat. Its order ID lies in its
first 16 bytes, which end at least one beat earlier, so its hash is ready and
it issues in cycle 2 like an action. Both latencies are 7 cycles. When both
streams present an operation in the same cycle one of them waits one cycle at
issue, which gives 8.

5.2 Location
------------

Hashing is d-left over the bank pairs (0,1), (2,3), (4,5) and (6,7), as given
in Irsina-OEC Interface, section 7.2. One read of both banks of the pair
fetches both candidates. The pair in 4-bank operation equals the pair in 8-bank
operation for every record in banks 0 to 3, so lowering the bank count needs
only banks 4 to 7 empty. Raising it, and any change of seed, needs the whole
table empty.

5.3 Window
----------

The window holds W in-flight entries. W is 12, within the allowed range of 6
to 12, and section 11 records how it was set. The window obeys these rules.

1. An operation takes a window entry at issue, and does not issue without a
   free entry.
2. Merge takes exactly one cycle. For each candidate location the newest
   content is that of the youngest entry holding the location, else the SRAM
   word. Merge compares locations and tags only.
3. The operation one cycle ahead is in modify while the next one merges. Modify
   therefore decides accept or reject, hit and free candidate on the word that a
   2:1 bypass from the modify output gives when the operation ahead holds the
   same location. An insert's tag is forwarded from the merge register.
   Back-to-back operations on one ID never stall.
4. An older entry for word P retires unwritten only once a younger operation
   has left modify and its entry holds valid content for P, that is, it wrote
   P. A rejected operation, an operation that found nothing at P, and an insert
   into the other candidate do not supersede the entry for P. Every other entry
   is written back, and retires when its write has landed and the read-to-merge
   distance of 2 cycles has passed, so an operation that read the word before
   the write landed still finds the entry.
5. At a bank, reads have priority over writes. Two write buses of 128 bits
   leave the window, one to the even banks and one to the odd banks, each taking
   one write per cycle.
6. An operation issues only with a credit for its output. An action takes one TX
   credit and one completion credit and returns the unused one in modify. A
   report takes one completion credit. The TX buffer holds 3 messages (9 beats)
   and the completion buffer 4 completions. Each buffer drives its port from
   an output register that a push into an empty buffer loads directly, so an
   empty buffer adds no latency (section 5.6).

Rule 4 differs from a first form of the plan, in which an entry retired as soon
as a younger entry for its word had passed merge. A partial fill of order X in
word P followed one cycle later by a new order Y with candidates P and Q lost
the fill, because Y's entry counted as younger for P although Y took Q. The
pipeline model of section 12 shows the loss under the first form and none under
rule 4.

5.4 Window occupancy
--------------------

An entry lives about 9 cycles from issue to retirement. At two operations every
three cycles that is 6 entries in use with spread traffic. Both streams on one
bank pair leave one free cycle in three at each bank, which the two write buses
use for one write into each bank. Both streams keep the rate, and the latency
of section 2, while the action and the report of each 3 cycles write different
banks. Traffic whose records fall into one bank more often is bank contention
and may run below the rate.

5.5 Drain
---------

A configuration change, a symbol table write and MBIST are applied at a
drained point. The core stops taking actions and reports, lets every hashed
operation issue, waits for the window to empty, applies the change, returns
the applied values over the ring, and resumes. A report whose last beat has not
arrived is not part of the drain. Its order ID is kept, and its hash is
recomputed every cycle from the held ID, so it issues with the new settings.
The occupancy counters are checked before the drain and again after it, with
intake still stopped, and the change is refused if they no longer allow it.

5.6 TX buffer
-------------

The TX buffer stores three messages in three entries of three beats, with a
last and a half-word flag per beat. A push writes the whole message into the
entry at the write pointer, and the message stays there until its last beat
is accepted. Entries are never shifted. The port is driven by a beat register
(tdata, tvalid, tlast, tkeep, tuser), and tx_tready enables only that register
and the read pointer, so its load stays near 140 flops however full the store
is.

The beat register is loaded whenever tvalid is low or tready is high. Its next
value is chosen by registered state alone, as the following table shows.

=====================================================  ==========================================
Beat on the port                                       Next beat
=====================================================  ==========================================
not the last of its message                            the message's next beat, from the store
last, a message stored behind it                       that message's first beat, from the store
last or none, nothing stored behind, push this cycle   the pushed message's first beat, directly
last or none, nothing stored behind, no push           none: tvalid falls, the data are held
=====================================================  ==========================================

The third row covers both cases in which the shifting FIFO of release 3.0
loaded its head slot in the cycle of the push: an empty buffer, and a head
whose last beat leaves while nothing is stored behind it. A message loaded
this way is written to the store as well, which supplies its later beats. The
store address of the beat after the port's is kept in registers, updated with
each load, so the select into the beat register depends on no input of the
cycle but the push. The port therefore behaves exactly as in release 3.0 for
any pattern of tx_tready.

The registers are listed below.

=============  =====  =================================================
Register       Bits   Content
=============  =====  =================================================
store_beat     1152   three entries of three 128-bit beats
store_last     9      last beat flag of each stored beat
store_half     9      upper half-word empty (tkeep 16'h00FF) per beat
write_entry    2      entry of the next push, 0 to 2
read_entry     2      entry of the message on the port, 0 to 2
follow_entry   2      entry of the beat after the port's
follow_beat    2      beat of the beat after the port's
port_data      128    tdata
port_valid     1      tvalid, reset to 0
port_first     1      tuser, reset to 0
port_last      1      tlast, reset to 0
port_half      1      tkeep 16'h00FF when set, reset to 0
=============  =====  =================================================

6 Memories
==========

The ten macros are the kit's fakeram views, each behind a wrapper. Simulation
uses the project's own models, because the kit's model ORs written data into
the old word.

=============  ===============  ==========  ==========================================
Instances      Macro            Domain      Contents
=============  ===============  ==========  ==========================================
bank 0 to 3    fakeram_256x128  PD_AON      order records
bank 4 to 7    fakeram_256x128  PD_BANKHI   order records
symbol lo, hi  fakeram_256x64   PD_AON      symbol entry, 128 bits over both macros
=============  ===============  ==========  ==========================================

The macros give read data 218 ps after the clock at the typical corner, and
their only view is typical, so timing derates them by 10 %. The read data is
registered in cycle 4 before merge uses it.

7 Configuration Ring
====================

The ring node holds the register map of Irsina-OEC Interface, section 9. A
write to a configuration register marks the image changed, and the ring side
sends the whole image to the core. The core applies it at a drained point and
returns its applied values and status, which the ring registers then show.
Status crosses back continually: the status registers show the core's state at
most 16 ring_clk cycles later, at the rated clocks. The occupancy counters live
in the core.

8 Clock-Domain Crossings
========================

Configuration crosses to clk, and status to ring_clk, as held data qualified
by a request and acknowledge handshake in each direction. Each request and
acknowledge passes a two-flop synchronizer, and the data registers are loaded
only on the synchronized request. Each side sees the other's reset through a
synchronizer and restarts the handshake when it ends. The core sets a reset
flag while it is in reset and holds it until the ring side acknowledges it, and both handshakes start only after that acknowledge has been
returned and cleared. A core reset shorter than one ring_clk period is
therefore never missed.

9 Power Domains and Isolation
=============================

PD_BANKHI holds u_bank_region, which contains lanes 4 to 7 and the wrappers of
banks 4 to 7, on VDD_SW and VSS. Everything else is PD_AON on VDD and VSS. The
intent is written in UPF. The regulator that switches VDD_SW is outside the
block, so the UPF has no switch cell.

Every signal that leaves u_bank_region passes a clamp in PD_AON. A clamp is a
kit AND2 cell in the oec_iso_clamp wrapper, kept through synthesis, and its
output is 0 while clamped. The clamp enable, the region clock gate enable and
the region reset come only from oec_region_seq, never straight from ring
registers. In test_mode the clamp enable is test_iso_en. The driver of the
enable and every buffer that layout adds on it stay in PD_AON, so the clamps
hold while VDD_SW is off. Synthesis keeps the boundary of u_bank_region, so no
logic moves across it.

The power sequence is started by a write of BANKS. Power-down (8 to 4) is
refused unless the counters of banks 4 to 7 are zero. It stops intake, drains
the window, applies 4 banks, sets the clamps, holds the region reset for 4
cycles with the region clock running, stops the region clock, and reports OFF.
Software then has the regulator switch the rail off. Power-up (4 to 8) is
refused unless every counter is zero. With the rail on, it starts the region
clock with the reset held, releases the reset, clears banks 4 to 7, releases
the clamps, applies 8 banks and reports ON. A core reset returns the sequencer
to OFF with the clamps on from the first cycle in which the synchronized core
reset is asserted. While the sequencer is OFF, core reset included, the region
clock has no edge, and only scan_en opens its gate; the region takes its reset
in POWER_UP, with the clock running.

10 Test
=======

Scan uses mux-D flops (SDFH, whose only output is QN, so chains invert). There
are eight chains. Chains 0 to 5 hold the PD_AON flops on clk, chain 6 the
ring_clk flops, and chain 7 the PD_BANKHI flops. Chains never mix domains or
clocks, so no lockup latch is needed, and scan_out[7] leaves the region through
a clamp. Clock gates take scan_en on their test enable. Shift runs at 100 MHz on
both clocks. MBIST runs March C- over all ten macros, is started and read over
the ring, and tests banks 4 to 7 only with the region on. The same engine
clears the table after a core reset.

11 Sizes and Margins
====================

11.1 Window depth
-----------------

W is set from the first synthesis, to come nearest the plan's estimate of
50,000 instances within the range 6 to 12, and is never below the depth that
the bench run with both streams on one bank pair needs. Every depth
synthesized below the estimate in the depth trial (run r01), so W is 12. At
that depth the block has 36,885 cells after synthesis and 44,162 placed
(run r08), which is the planned size from here on. Nothing was added to reach
the estimate, and no function was cut. The outline is derived from the scan
netlist, so a smaller W would narrow the core until the width bound of the
floorplan holds it, at 51.3 % utilization with W = 8.

With one word per candidate and two candidates, random order IDs meet the
first TABLE_FULL at about 13.5 % occupancy (about 277 of 2,048 words with 8
banks, 176 of 1,024 with 4).

11.2 Cycle budget
-----------------

The period is 1250 ps. The budget of a register-to-register path at SS is the
period less 30 ps of uncertainty, about 40 ps of setup and about 60 ps of
clock-to-output, which leaves about 1100 ps of logic and wire. The merge stage
is the longest. For each of the two candidates it compares a location of 11
bits against W entries, selects the one live match, and muxes 128 bits. The
first review put it at about 1.1 ns at W = 8 with RVT cells. At W = 12 it
meets the period after routing with RVT and LVT cells (run r08). It
is fixed at one cycle because pipelining it would stall same-ID traffic.

A macro read arrives 240 ps after the clock with its 10 % derate, and the read
data register follows the clamps and the candidate select, which leaves about
800 ps of wire across the bank crossbar.

11.3 Port budgets
-----------------

The host ports have 450 ps outside the block and the TX and RX ports 550 ps, so
800 ps and 700 ps remain inside. Every input goes to a register with at most
one level of logic, and every output comes from a register, with three
exceptions. act_tready and rx_tready pass one AND gate with the raw reset.
ring_out_valid does the same with ring_rst_n, and bit 6 of ring_out_data is
decoded from the address on ring_in_data in the same ring_clk cycle, which
leaves 10 - 4.0 - 4.0 - 0.03 = 1.97 ns for one 8-bit decode and an OR.

12 Formal Models
================

The message protocol against a record's status, and the read-modify-write
pipeline cycle by cycle, are model-checked in Murphi before and beside the RTL.
The models, their sizes, what they leave out and what they found are given in
Irsina-OEC Models. Each counterexample became a bench case, listed in
Irsina-OEC Verification.

13 Floorplan
============

The block is a rectangle of 168.10 by 209.25 um of core, 1.24 to 1, at 52.9 %
utilization on the scan netlist (run r08). The eight banks stand in four
columns, two on each side, each pair of columns facing across a 16 um lane
channel, and the pipeline runs north to south in the centre strip. The symbol
pair faces across 8 um at the south of the centre. PD_BANKHI is a fence of
60 um along the east edge from the south edge to the 25 by 25 um keep-out of
the monitor in the north-east corner. Host pins are on the north edge between
the west group and the keep-out, TX and RX pins on the south edge between the
groups, and ring and test pins on the west edge above the west macros. The
derivation of the outline, the columns, the fence, the power grid and the bump
map is given in Irsina-OEC Floorplan.

14 Clock Plan
=============

clk is distributed by one tree to every flop and to the clock pins of the ten
macros, which are taken off before the tree is built and hung on it through
tap buffers, ahead of the flops, because the macro inputs need about 50 ps of
hold. The tree's own skew is bounded at 8 ps. The two macros that face each
other across a channel share one tap, and a tap hangs on its branch through a
feed buffer of its own where that keeps the long wire to the macros off the
branch. A branch is chosen for a tap only where the tap slows no leaf below it
by more than 10 ps. The region's branch runs behind the always-on clock gate
u_region_clock_gate, with its buffers inside the fence, and the region's taps
stay below that gate. ring_clk has its own tree over the ring node and the
ring half of the crossing. Port registers stay within 5 % of the period or
30 ps of the mean arrival of their clock. Run r07 measured 22 ps of skew on
clk and 13 ps at the port registers, run r27 of release 5.0 17.3 ps and
9.1 ps at sign-off, and run r29 of release 5.1 20.2 ps and 10.8 ps.

15 Revisions
============

The revisions of the block are listed below. Software tells them apart by the
ID register (Irsina-OEC Interface, section 9.2).

========  ============  ====================================================  =================
Revision  ID            Change                                                Layout
========  ============  ====================================================  =================
1         32'h4F454301  first release                                         release 1.0, full
                                                                              flow (run r08)
2         32'h4F454302  a NEW or REPLACE of quantity 0 is rejected with       ECO on the routed
                        BAD_QTY ahead of every other outcome                  database of 1.0
                                                                              (release 1.1);
                                                                              full build at
                                                                              1.111 ns with
                                                                              spare cells
                                                                              (release 2.0)
3         32'h4F454303  a FILL report of quantity 0 is rejected with          metal-only ECO
                        BAD_QTY and the record unchanged, a LIVE record of    on the routed
                        leaves 0 included; without a record it completes      database of 2.0
                        NOT_FOUND                                             with its spare
                                                                              cells (release
                                                                              2.1, 0.9 GHz
                                                                              part only); full
                                                                              build at
                                                                              1.111 ns for
                                                                              both parts
                                                                              (release 3.0)
========  ============  ====================================================  =================

The 0.9 GHz speed grade (release 2.0) is revision 2 at a core period of
1.111 ns with every other target of this specification. It changes no line of
the RTL, so it keeps the ID of revision 2; software tells the grades apart by
the part, not by the ID register.

Revision 2 is made as a block owner makes a change after release. The RTL of
modify keeps the decision of revision 1 and masks only its effects with the
zero-quantity condition: the window keep, the credits, the occupancy insert,
the result code and the described status. A new gate on each such net is then
the whole logic change, 24 cells on the released netlist, with no new
register. The ECO places them in free sites, moves no cell of 1.0, keeps the
clock tree, and routes the touched nets again on M1 to M7, so it changes base
and metal layers alike. Release 1.0 has no spare cells, which a change in the
metal layers alone would need. The ECO's stages, figures and checks are given
in Irsina-OEC Simulation and Layout Checks and in the run record of the ECO.

Release 2.1 made revision 3 on the 0.9 GHz part only, as a block owner makes
a late change on a part whose masks are cut: on the routed database of
release 2.0, in the wiring layers alone, with the spare cells that 2.0
placed. No cell was added, removed, resized or moved, fill and taps included;
only M1 to M7 wires and vias changed. In the RTL the overfill condition of a
FILL takes the zero-quantity term, so that the decision, the window keep, the
occupancy release and the completion follow it, and the ID constant becomes
32'h4F454303; actions, the other reports, credits, intervals (3.0 cycles) and
latencies (7 cycles) are those of revision 2. In release 2.1 the RTL and bench
changes were patches applied to copies of the revision 2 sources.

From release 3.0, revision 3 is the source itself, frozen at commit 60bdc5f.
Its layout is built in full by the flow of the 0.9 GHz part at 1.111 ns, with
the outline, pins and pin order of release 1.1, and is signed off twice: as
the 0.8 GHz part at 1.25 ns and as the 0.9 GHz part at 1.111 ns. Both parts
read 32'h4F454303, and software tells them apart by the part. Releases 1.1,
2.0 and 2.1 are rebuilt by make from their release commits, which also hold
their ECO stages and checks.

16 The 4-Bank Derivative
========================

16.1 Part
---------

oec_top_b4 is revision 3 with banks 0 to 3 fitted and no switched region, for
products that run fewer sessions and today carry oec_top with VDD_SW off. It
is a 0.8 GHz part with every target of section 2 but the mode func_off and
the isolation check, which have no object in it, and with an outline of its
own at 53 % utilization. Its ports equal those of oec_top, and its registers
differ only as Irsina-OEC Interface, section 11, gives. Release 3.0 is not
changed by it: both tops build from one tree, and the files that oec_top
reads elaborate as in 3.0.

16.2 Structure
--------------

The derivative has its own top, package and four units of its own. Every
other unit is shared with oec_top and elaborated with the derivative's
package, in which the state table has 4 banks and 6 macros. The window depth
stays 12, because the window serves the pipeline, not the banks.

===================  ===============================================================
Unit                 Difference from oec_top
===================  ===============================================================
oec_top_b4           lanes 0 to 3 only; no region, region clock gate or scan clamp
oec_b4_read_mux      candidate multiplexers of banks 0 to 3, without clamps
oec_b4_control       no region sequencer; sequencer state reads OFF
oec_b4_config_ctrl   refuses 8 banks with reason 4, on a write and in the reset
                     image; never requests or waits for a power-up
oec_b4_mbist         March C- over six macros, numbered 0 to 3, 8 and 9
===================  ===============================================================

The pipeline, its cycle table (section 5.1), the window and the same-ID
compare are those of oec_top. The read path loses the clamp stage in front
of the candidate multiplexers, so bank read data reaches the registers of
cycle 4 through less logic, and the crossbar serves four macros in place of
eight.

16.3 Power and Test
-------------------

Every cell is in PD_AON on VDD and VSS. The UPF of the derivative holds that
one domain. There is no clamp, no region clock gate, no sequencer and no
fence.

Scan uses eight chains of mux-D flops, all in PD_AON. Chain 6 holds the
ring_clk flops, as in oec_top, and chains 0 to 5 and 7 hold the clk flops,
balanced. Clock gates take scan_en on their test enable, and shift runs at
100 MHz on both clocks. MBIST runs March C- over the six macros, and the same
engine clears banks 0 to 3 after a core reset.
