.. ============================================================================
.. verification.rst  Test plan of the top-level testbench
.. ============================================================================

=============================
Irsina-OEC Verification
=============================

1 Testbench
===========

The testbench oec_tb drives one instance of oec_top, named dut, through its
ports only and checks every output against a transaction-level reference
model. It is built as the sign-off command builds it (Verilator, binary with
timing) and also runs four-state in the team's simulator. Twelve runs are
selected by plusargs and take about 4 s together in Verilator. The run
mbist_fault is made by a second bench of the same top (section 4.1), and two
power workloads, func_off and scan_shift, are run by the power checks of
those modes (section 4.3).

The units of the bench are listed below.

=======================  ==================  ===================================================
File                     Unit                Function
=======================  ==================  ===================================================
tb/oec_tb.sv             oec_tb              clocks, resets, ring accesses, runs, figures
tb/oec_act_driver.sv     oec_act_driver      action stream and descriptor builders
tb/oec_cpl_monitor.sv    oec_cpl_monitor     completion monitor and cpl_tready patterns
tb/oec_exchange.sv       oec_exchange        TX monitor and tx_tready patterns, exchange
                                             answers, report packer, RX driver
tb/oec_ring_master.sv    oec_ring_master     ring frames and ring monitor
tb/oec_model.sv          oec_model_pkg       hash, record table, actions, reports, messages,
                                             completions, changes, RX aligner
tb/oec_scoreboard.sv     oec_scoreboard_pkg  search for the serial order of the operations
=======================  ==================  ===================================================

clk takes its period from the plusarg period_ns, 1.25 ns for the 0.8 GHz part
and 1.111 ns for the 0.9 GHz part, and ring_clk runs at 10 ns with an offset
phase. Inputs change on the falling edge and are sampled on the rising edge.
Every run starts with the same bring-up. Both resets are applied, ID and the
reset values are read, SESSION, FIRM, ACCOUNT_LO, ACCOUNT_HI and the symbol
entries 0 to 3 are written, and BANKS is set to 8 except in pair4, rxpack and
half of the random seeds. Only the symbol entries 0 to 3 are used by NEW
orders.

2 Reference Model
=================

2.1 Operations
--------------

The model holds the record table, the symbol table, the applied
configuration and the message sequence number. It decides each action and
report from interface sections 4 to 7 and gives the TX message or the
completion that the operation must produce. The exchange side feeds every
RX beat handshake through its own copy of the aligner rules of section 5,
so the model receives reports in the order of their last bytes and counts
the dropped ones.

2.2 Serial order
----------------

The order between an action and a report in flight together is free, so the
scoreboard keeps a set of candidate serial orders. A candidate holds a model
state, the next action, report and configuration change it will take, and
the outputs it has predicted but not yet seen. When an output arrives, a
candidate either matches it with its oldest prediction or is extended by
actions, reports and changes until it produces an output of that stream,
which must equal the one seen. Candidates that cannot explain the output are
dropped and equal ones are merged. An output that no candidate explains is an
error, printed with the operations the oldest candidate would take next.

Completions leave in decision order and messages in action order, so the
search is bounded by the operations in flight. At most 42 candidates were
open at once in the runs of section 4.

2.3 Configuration changes
-------------------------

A ring write that starts a change is a step of the serial order. Operations
handshaken after its readback go after it. Operations handshaken before the
write go before it, except the last two of each stream, which may have been
taken but not yet hashed when intake stopped (interface section 8.3). The
refusal reason read from CFG_STATUS must equal the one that the model gives
at the point where the change is applied.

3 Checks
========

The checks below are made in every run. Any failure prints its cause and
ends the run without BENCH PASS.

=========================  ==========================================================================
Output                     Rule
=========================  ==========================================================================
TX messages                Every byte up to the length, the length itself (32, 40 or 48), tkeep of
                           each beat, tlast on the last beat and tuser on the first beat only
Completions                All 128 bits
tx, cpl hold rule          tvalid stays high and the beat stays unchanged until its handshake,
                           except across a core reset
act_tready, rx_tready      Low in every cycle with rst_n low, and 0.05 clk periods after rst_n is
                           asserted mid-cycle
tx_tvalid, cpl_tvalid      Low from the fourth clk edge of a core reset
ring_out_valid             Low whenever ring_rst_n is low, also 0.1 ns after it is asserted
                           mid-symbol. No symbol leaves without one entering a ring_clk cycle before
Ring responses             Seven symbols one ring_clk behind the request, hop, command with bit 7
                           (and bit 6 for an unmapped address or a write of a read-only register),
                           address, echoed data or register value
Configuration registers    Every RW register of the image reads its applied value after each change
CFG_STATUS                 [31:16] rises by one for each applied change, [10:8] is 0 after an
                           applied change and the model's reason after a refused one, [3:0] and
                           [6:4] give the bank count and OFF or ON once the change has settled
OCC0 to OCC7, RX_DROPS     Equal to the model's records per bank and the aligner's drop count at
                           every quiet point, read with the filler reports stopped
MBIST                      0 after bring-up, after each core reset and after the power-up of
                           bring-up. After a test, done with a pass, or with a fail in the macro
                           that the run expects
Port closure               On a quiet core, act_tready and rx_tready low for exactly the cycles of
                           interface section 9.3 during each change, and not at all for a refused
                           one. Checked when the bench was quiet at the write and no input valid
                           rose until the change ended
Unknown values             None on the readies and valids after reset, none on data when valid
Completeness               Every handshaken operation has produced its output by the end of the run
Watchdog                   The run ends within 400 us of simulated time
=========================  ==========================================================================

4 Runs
======

The runs are listed below with the findings of the design review (R1 to
R9), the second review (S1 to S4), the review of revision 2 (Q1, Q2) and the
testbench cases of the protocol and pipeline models (M1 to M15, Irsina-OEC
Models, section 4) that each one covers.

================  ===============================================================  ===================
Run               Content                                                          Covers
================  ===============================================================  ===================
workload          Actions as fast as they are taken and 48-byte reports back to    R2, R5
                  back at full RX rate over all eight banks, 12 % of actions on
                  the ID of the one before, every message answered by the
                  exchange. Activity run for power
latency           One operation at a time, every action and report type            R2
pair8, pair4      Both streams at full rate on 96 IDs of pair 1 (banks 2 and 3),   R5
                  8 and 4 banks
core_reset        rst_n asserted mid-cycle with act_tvalid high and a message      R7, R9
                  cut after its first beat, action taken in the first cycle the
                  ports open, next message from sequence 1 with tx_tuser, then a
                  core reset of 4 clk cycles with the ring idle
ring_reset        ring_rst_n alone with 8 banks and traffic, asserted during a     R6, R7, R9
                  read, released in the middle of a write that must not act, read
                  after the first idle cycle, register and counter readback, a
                  read in the first cycle after a second release
power             Power-down refused with records in banks 4 to 7 (reason 2),      R8, S2
                  BANKS = 6 refused (reason 1), power-down with reports
                  streaming, power-up refused with records (reason 3) and
                  accepted on an empty table, NEW of pair 3 held at issue behind
                  tx_tready while BANKS is written to 4, power-down and power-up
                  on a quiet core, power-down held in its drain across a ring
                  reset with a second BANKS write after the release (both
                  applied)
review            New orders sharing a free word, fill to zero then REPLACE next   R1, R3, R4, R7, R9,
                  cycle (NOT_FOUND), freeing report then NEW on that word with     S4, M1 to M15,
                  its other candidate taken, action and report alternating on one  Q1, Q2
                  ID at full rate, seed and bank count changes with traffic
                  pending, core reset after an even number of updates and ring
                  reset after an odd number, malformed lengths, core reset in the
                  middle of a report, every model case, the zero-quantity cases
                  (section 4.4) and the cases of revision 3 (section 9.2)
backpressure      Long and random low periods of tx_tready and cpl_tready,         R2
                  actions on consecutive cycles, random report lengths and RX
                  gaps
config            Read-only and unmapped addresses, hop and response forwarding,   S1, R4
                  frames of 6 and 8 symbols, SESSION, FIRM, ACCOUNT, symbol
                  writes and a refused BANKS = 3 against traffic, report held
                  after its first beat across a session change and a seed
                  change, MBIST failing in macro 8 (section 4.1), RX drop count
rxpack            Reports at every start lane and of every length 32 to 48, every  R9, S3
                  last-beat tkeep, packets with gaps, length out of range, tlast
                  before a report's end, tuser in a report, core reset in a
                  packet and a whole packet first after a reset
random            Random mix of actions with zero quantities (section 4.4),        all
                  FILL reports of quantity 0 (section 9.3), report lengths,
                  packet sizes, gaps, ready patterns,
                  configuration changes and a core reset (plusarg seed)
================  ===============================================================  ===================

4.1 Faulty macros
-----------------

The project's macro models (sim/) hold one stuck cell in the instance whose
path ends in the plusarg stuck_macro, at the bit, word and value of the
plusargs stuck_bit, stuck_word and stuck_value, both when written and when
read. The path is compared without the backslash and trailing space of the
netlists' escaped names, so the fault is armed on the RTL and on both
netlists. Every other instance is fault-free.

The config run of both design files puts bit 21 of word 200 of the low
symbol-table macro at 0 and expects its MBIST to fail in macro 8. The run
writes no symbol entry 200, and MBIST leaves the macro at zero, so the rest of
the run is not affected. The run mbist_fault starts MBIST alone and expects a
fail in the macro that expect_fail names. It is made by a second bench, which
the sign-off command does not count at a release, with the plusargs below (bit
37 of word 200 of bank 6 at 1).

::

    +test=mbist_fault +stuck_macro=u_bank_region.u_lane6.u_ram.u_macro +expect_fail=6

Without a stuck cell either run fails, because MBIST then reports a pass.

4.2 Model cases
---------------

In the model cases the two streams are offset so that both operations issue
in the cycles the case names. Actions and reports are placed one cycle apart,
and the sweeps of cases M2 and M8 put the second action 1 to 8 cycles after
the first. Case M5 is the fill-to-zero case and M6 the freeing report of R1.

4.3 Power workloads
-------------------

The power and IR checks of func_off and scan_shift run the bench on the final
netlist with a workload of their mode. They are not runs of the design files,
and ``make bench-power-modes`` runs both on the RTL in CI.

============  ==================================  ===========================================
Test          Plusargs                            Stimulus
============  ==================================  ===========================================
func_off      +test=func_off                      BANKS written to 4, sequencer OFF checked,
                                                  then the workload traffic over banks 0 to
                                                  3, scoreboard and counters checked. The
                                                  figure func_off_start_ns marks the start
                                                  of the power window.
scan_shift    +test=scan_shift +shift_period_ns   test_mode and scan_en at 1, both resets
              =10                                 high, random scan_in for 5,000 cycles on
                                                  clk and ring_clk at 10 ns, stream inputs
                                                  held at 0
============  ==================================  ===========================================

4.4 Zero quantities
-------------------

Revision 2 rejects a NEW or REPLACE of quantity 0 with BAD_QTY ahead of every
other outcome (interface sections 6 and 7.3). The review run ends with the
cases below, each on fresh order IDs with every bank freed. Every completion
of a case is compared in all 128 bits with one built from the record that the
case itself set up, as well as by the scoreboard. A rejected action must send
no TX message, and the operations that follow on the ID must see the record
as it was. The last column gives the outcome of revision 1, which the case
must tell apart.

====  ==========================================================  ======================
Case  Stimulus                                                    Revision 1
====  ==========================================================  ======================
1     NEW of quantity 0 with no record and candidate 0 free,      message, insert
      then CANCEL (NOT_FOUND) and NEW of quantity 3 at
      candidate 0
2     NEW of quantity 0 on a LIVE record after a fill, then a     DUPLICATE_ID
      second fill
3     NEW of quantity 0 with both candidates held by other        TABLE_FULL
      orders, then NEW of quantity 5 (TABLE_FULL) and REPLACE
      of quantity 0
4     REPLACE of quantity 0 with no record, then REPLACE of       NOT_FOUND
      quantity 5 (NOT_FOUND)
5     REPLACE and NEW of quantity 0 on NEW_SENT, then ACK_NEW     BAD_STATE, DUPLICATE_ID
6     The same on CANCEL_SENT, then REJECT                        BAD_STATE, DUPLICATE_ID
7     The same on REPLACE_SENT, with the record's own price and   BAD_STATE, DUPLICATE_ID
      leaves until the ACK_REPLACE that follows
8     REPLACE of quantity 0 on LIVE, then REPLACE of quantity 9   message
      and its ACK_REPLACE
9     CANCEL of quantity 0 with no record (NOT_FOUND), on LIVE    message, insert for
      (message) and on CANCEL_SENT (BAD_STATE), then ACK_CANCEL   the NEW
      and NEW and REPLACE of quantity 0 on the freed ID
10    Ops 0, 4, 9, 11 and 15 with quantity 0, on a LIVE record    the same
      and on an absent ID (UNKNOWN_OP with zero fields), then a
      fill
11    Actions alone on one ID at full rate (Q2): NEW, REPLACE 0,  BAD_STATE, DUPLICATE_ID
      CANCEL, NEW 0, NEW 7 and REPLACE 0, then REPLACE 0 and
      NEW 0 around an accepted REPLACE and behind a CANCEL
12    Both streams at full rate on one ID (Q2), 240 actions of    BAD_STATE, DUPLICATE_ID,
      which 120 have quantity 0, against FILL and ACK_REPLACE     message
      reports. BAD_QTY completions must number 120
13    ACK_CANCEL and NEW of quantity 0 (Q1)                       DUPLICATE_ID or message
14    ACK_NEW and REPLACE of quantity 0                           BAD_STATE or message
15    FILL to zero and REPLACE of quantity 0                      message or NOT_FOUND
16    ACK_REPLACE and NEW of quantity 0                           DUPLICATE_ID
17    Partial FILL and NEW or REPLACE of quantity 0               DUPLICATE_ID or message
====  ==========================================================  ======================

In cases 13 to 17 the report's last beat and the zero-quantity action are
taken 1 to 3 cycles apart in either order and in the same cycle, so the
report is hashed and in the window when the action issues or the reverse.
Because the order of the two is free, the completion must be BAD_QTY with
the record as it stood before the report or as the report left it. The run
prints at how many of the seven distances the action went first. The
streams of cases 11 and 12 must run at full rate: in case 11 no two actions
are taken more than 3 cycles apart, and in case 12 the mean distance of
each stream must be at most 3.05 cycles.

In the random run 1 in 16 of the NEW and REPLACE actions have quantity 0.
The run prints the number of actions rejected BAD_QTY as the figure
zero_quantity_rejects and fails when it is 0.

5 Figures
=========

The runs print the figures below. An interval is the mean distance between
accepted operations of one stream over the saturated part of the run (from
the 300th action to the 100th before the end in workload, from the 200th in
the pair runs). A latency is the largest number of clk edges from the
action's handshake to the first cycle its message is valid, or from the
report's last-beat handshake to the first cycle its completion is valid. The
column Revision 2 gives the bench and RTL of revision 2, and the column Run
r20 the function run of run r20, revision 3 at 1.111 ns (Verilator in both).

==================================  ============  ========  ==========  ========
Figure                              Run           Goal      Revision 2  Run r20
==================================  ============  ========  ==========  ========
action_interval_cycles              workload      3.0       3.000       3.000
report_interval_cycles              workload      3.0       3.000       3.000
action_latency_cycles               latency       8         7           7
report_latency_cycles               latency       8         7           7
pair8_action_interval_cycles        pair8                   3.000       3.013
pair8_report_interval_cycles        pair8                   3.000       3.013
pair4_action_interval_cycles        pair4                   3.000       3.002
pair4_report_interval_cycles        pair4                   3.000       3.001
zero_quantity_rejects               random        above 0   51          55
fill_zero_reports                   random        above 0   -           61
==================================  ============  ========  ==========  ========

6 Interpretations
=================

The interface leaves the points below open. The bench takes them as
follows.

1. A change has ended when CFG_STATUS[7] is 0 and [31:16] has risen by one.
   A change whose count has not risen after six reads with [7] low is taken
   as refused, and its reason must then be non-zero.
2. A node parses only frames that start after the first idle cycle after
   its reset is released (Irsina-OEC Interface, section 9.1), and the
   interface does not say in which ring_clk cycle after ring_rst_n rises
   that release takes effect. A frame that starts in the first ring_clk
   cycle after ring_rst_n is released may be dropped while the reset
   synchronizer releases. Its reply must then be missing entirely or
   correct. A frame that starts after an idle cycle must be answered.
3. After a ring reset the registers must hold the core's values within 20
   reads.
4. The symbol table keeps its entries through a core reset, which clears
   only the banks.
5. MBIST is started on a quiet core and polled until done before traffic
   resumes.

The lag of the status registers behind the core is set in Irsina-OEC
Specification, section 7, and the bench reads them again until they settle
(up to 100 reads of CFG_STATUS, four rounds of the counters). The reports
that are dropped, and the drops that are not counted, are set in Irsina-OEC
Interface, section 5, and the clear of the counters by a core reset in its
section 10; the bench never cuts a packet at a report boundary with
rx_tuser. The copy of a REJECT report's reason into its completion is
set in Irsina-OEC Interface, section 6.

7 Mutants Left
==============

The mutants below survive every run, and no port can show them. Each is
named by its place in the RTL and its change.

============================================  ===============================================
Mutant                                        Reason
============================================  ===============================================
oec_cfg_sync.sv:98, settle_q cleared to 2     The branch runs only while the ring side, not
                                              yet ready after its reset, sees the core's
                                              request or acknowledge high. The core drops both
                                              within 4 clk edges of the ring side's reset,
                                              which lasts at least 30 ns, so with clk running
                                              the branch is never taken
oec_region_seq.sv:59, power_up inverted for   count_q is then cleared in every OFF cycle
count_q                                       without power_up and held on power_up. Every
                                              OFF period starts with at least one cycle without
                                              power_up, so POWER_UP starts from 0 as before
============================================  ===============================================

The test enable of u_region_clock_gate stuck at 1 survived release 1.0. It is
a real fault: the gate then drives a running clock into the region while the
sequencer is OFF, which spends always-on power and drives the inputs of an
unpowered domain, though no port shows it. The RTL asserts that the region
clock has no edge unless the gate's enable or scan_en was high
(region_clock_stopped), and none while the sequencer is OFF unless scan_en is
high (region_clock_off), both in core reset too, and the planted faults
region_clock_test_enable and region_clock_in_reset (the gate's enable reset
to 1, so the clock runs through every core reset) of both 8-bank sign-off
configurations fail the main bench on them. region_clock_off fails every run
of the main bench on the RTL of release 5.0, whose enable reset to 1, at the
power-on reset; the core_reset run gives an edge in every cycle of both its
core resets, the second with the region off. The sign-off's mutant runs read the RTL
without assertions and with its nets renamed, so a second bench (top oec_tb,
run power) binds tests/region_clock/oec_region_clock_probe.sv onto the clock
gate cell, the one element that keeps its name there. The probe requires every
edge of the gated clock to follow an enable that was high in the low phase of
clk, or scan_en high, and it catches the mutant. In the function run of run
r20, 29 of 30 mutants were caught with the second benches and 19 of 20 in
control logic, the survivors being the two of the table above. The release
bars count the main bench alone, which still misses the clock gate mutant:
93.3 % (28 of 30) of all mutants and 95.0 % (19 of 20) in control logic.

The first failing macro number of MBIST (oec_mbist.sv:215) can only be wrong
when a macro fails. The config run catches such a mutant with its stuck cell
(section 4.1), which also counts at a release, where the second benches do
not.

The draw of the function run of run r20 has no mutant in the lines that
revisions 2 and 3 added. The first fourteen planted faults of both 8-bank
sign-off configurations, listed below, stand for them, each applied to rtl/,
and the main bench caught all fourteen in that run. The fifteenth,
region_clock_in_reset, joined in release 5.1.

=========================  ==================================================
Fault                      Change
=========================  ==================================================
fill0_completes_ok         a FILL of quantity 0 on a record completes OK
fill0_changes_record       a FILL of quantity 0 completes BAD_QTY but sets the
                           record LIVE
fill0_kept_in_window       a FILL of quantity 0 writes an empty word through
                           the window
fill0_no_record_bad_qty    a FILL of quantity 0 without a record completes
                           BAD_QTY
fill0_frees_empty_record   a FILL of quantity 0 frees a record of leaves 0
block_id_revision2         ID reads 32'h4F454302
read_bit0_set              bit 0 of every ring read set
zero_qty_new_only          a REPLACE of quantity 0 not rejected
zero_qty_code_kept         a rejection keeps the decision's result code
zero_qty_status_updated    a rejection describes the updated status
zero_qty_taken             a rejected action sends its message
zero_qty_keep              a rejected action kept in the window
zero_qty_occupancy         a rejected NEW counted in the occupancy
region_clock_test_enable   test enable of the region clock gate at 1
region_clock_in_reset      region clock gate enable reset to 1
=========================  ==================================================

The first seven stand for revision 3 and the next six for revision 2, and the
last two are the region clock faults above. The fault block_id_revision1 of the
earlier configurations no longer applies, because rtl/ holds 32'h4F454303.

8 Running
=========

``make bench`` builds the bench in Verilator into the folder of the 0.8 GHz
part, build/parts/oec_top/tb/verilator, and makes every run of the bench
entry of design.json, with +period_ns=1.25 added last as the sign-off command
adds it. ``make GRADE=g900 bench`` makes the runs of design_g900.json at
1.111 ns in build/parts/oec_top_g900/tb/verilator. The model is compiled at
-O0: its evaluation is one C++ file of about 13 MB, which the compiler takes
about 17 minutes over at Verilator's default -Os and about 1.5 at -O0, while
the twelve runs take about 30 s in place of 5. The sign-off command builds its
own model, and the own checks of each part require every bench run of its
sign-off run at the part's period and at no other (check-bench-period).
``make ci`` makes the runs of the 0.9 GHz part through the function checks
of the sign-off command and those of the 0.8 GHz part with ``make bench``. A
run passes when the last line it prints is BENCH PASS and it printed no
error. The target prints the figures and fails if any run failed. The same
runs in the team's simulator are a target of the make include in tools/. A
run that fails on the design is kept as an open item of the sign-off, with
the cycle, the output seen, the output expected and the clause of the
interface.

9 Revision 3
============

Revision 3 completes a FILL report of quantity 0 with BAD_QTY and the record
unchanged, a LIVE record of leaves 0 included, and reads 32'h4F454303 in ID
(interface sections 6, 7.4, 8.3 and 9.2). A FILL of quantity 0 without a
record completes NOT_FOUND, as in revision 2. Release 2.1 made the bench of
revision 3 as a patch of the revision 2 bench, applied to a copy. At the RTL
freeze of revision 3 (commit 60bdc5f) the patch was applied to tb/ itself,
which now equals the locked testbench, and the bench of revision 2 is kept
in the commits of releases 1.1 and 2.0. The runs of revision 3 are the twelve
runs of section 4, listed in both design files, and the review run makes the
cases of section 9.2 after its own.

9.1 Changes
-----------

The changes that revision 3 made to the bench of revision 2 are listed below.

=======================  ===========================================================
Unit                     Change
=======================  ===========================================================
oec_model_pkg            A FILL of quantity 0 completes BAD_QTY and describes the
                         record as it stands, whatever its status and leaves. The
                         table, the counters and later operations are unchanged.
                         BLOCK_ID is 32'h4F454303
oec_exchange             Shares of FILL reports of quantity 0 and of ACK_REPLACE
                         answers of leaves 0, drawn only when set (random run).
                         Count of FILL reports of quantity 0 taken on RX
oec_tb, bring-up         ID[31:8] compared, the block identifier. ID[7:0] holds the
                         revision and is compared in config, ring_reset and
                         review, so the other runs fail only on what they cover
oec_tb, config           Starts with a read of every readable register
oec_tb, random           Quantity 0 shares on, figure fill_zero_reports
oec_tb, revision3        Cases of section 9.2, made at the end of review (and alone
                         by +test=revision3)
=======================  ===========================================================

The register map check reads the 24 readable registers (all but SYM_WRITE,
which is write-only) at a quiet point after an applied change. Each must
equal the value that the bench holds: ID, the applied image, CFG_STATUS with
the change count, the bank count, the sequencer state and bits [15:7] at 0,
MBIST at 0, SYM_INDEX and SYM_DATA0 to SYM_DATA3 as last written or 0 after a
ring reset, RX_DROPS from the aligner and OCC0 to OCC7 from the model. Config
makes it after bring-up, and review at the end of each bank count of the
revision 3 cases.

9.2 Revision 3 cases
--------------------

The review run makes the cases below after its revision 2 cases, in the same
simulation, and first writes BANKS back to 8 because review ends with 4 banks.
Every case starts on an empty table with fresh order IDs. Each completion is
compared in all 128 bits with one built from the record that the case set up,
as well as by the scoreboard, and the operations that follow on the ID must
see the record as it was. The cases run first with 8 banks, the IDs taken from
the four pairs in turn so that records fall into banks 4 to 7 as well. BANKS
is then written to 4, which powers the region down, and the cases run again
on pairs 0 and 1. The last column gives the outcome of revision 2.

====  ============================================================  ======================
Case  Stimulus                                                      Revision 2
====  ============================================================  ======================
1     FILL of 0 twice on NEW_SENT, with random price and reason     OK
      bytes, then ACK_NEW and a FILL of 0 on LIVE
2     The same on LIVE after a partial fill, then a FILL of 1       OK
3     The same on CANCEL_SENT, then ACK_CANCEL and a FILL of 0 on   OK
      the freed ID (NOT_FOUND)
4     The same on REPLACE_SENT, the record keeping its price and    OK
      leaves, then ACK_REPLACE
5     In each pair, a LIVE record of leaves 0 written by an         OK, record freed,
      ACK_REPLACE of leaves 0: OCC0 to OCC7 read before and after   counter falls, CANCEL
      a FILL of 0, which must count the record in its bank and      NOT_FOUND
      nothing elsewhere, a FILL of 1 (BAD_QTY), a CANCEL sending
      leaves 0, a FILL of 0 on CANCEL_SENT, then ACK_CANCEL and
      the counter back at 0
6     FILL of 0 on a fresh ID, and on an ID whose two candidate     NOT_FOUND
      words hold other orders (NOT_FOUND)
7     A record in candidate 0, and a second order sharing that      OK
      word placed in its candidate 1, a FILL of 0 and a partial
      fill on each, then candidate 0 freed and a FILL of 0 on the
      order in candidate 1
8     Reports of one ID back to back on RX: partial FILL then       OK; in 8e the record
      FILL of 0 (8a), the reverse (8b), FILL of 0 then ACK_CANCEL   freed and ACK_CANCEL
      on CANCEL_SENT (8c), the reverse (8d, NOT_FOUND), FILL of 0   NOT_FOUND; 8d the same
      then ACK_CANCEL on LIVE of leaves 0 (8e), partial FILL,
      FILL of 0 and partial FILL (8f), each followed by a FILL
      once the window is empty
9     FILL of 0 and a CANCEL or a NEW of its ID, the action taken   OK; on leaves 0 the
      2 cycles before to 2 cycles after the report's last beat,     record freed, and a
      on LIVE with leaves 20 and with leaves 0                      CANCEL behind it
                                                                    NOT_FOUND, a NEW sent
====  ============================================================  ======================

Two reports are at least 32 bytes long, so their last beats are at least 2
cycles apart on RX. Case 8 takes them 2, 3 and 4 cycles apart (32-byte reports
in one packet, a 48-byte report behind a 32-byte one, separate packets), and
checks each distance. In a fourth form, four reports on unknown IDs fill the
completion buffer with cpl_tready low, and the case's reports are taken while
it stays low, so they wait inside the core and issue as credits return. The
third report of 8f is taken only after cpl_tready rises.

The order of a report and an action in flight together is free (interface section
8.2). In case 9 a CANCEL must therefore send its message whichever goes
first, and the FILL of 0 complete BAD_QTY with status LIVE or CANCEL_SENT. A
NEW must be rejected DUPLICATE_ID with the record as it stands, in either
order.

9.3 Random run
--------------

In the random run 1 in 16 of the FILL reports that the exchange draws have
quantity 0, on orders of its book, after an ACK_NEW and on unknown IDs. 1 in 16
of its ACK_REPLACE answers carry leaves 0, and a FILL of such an order has
quantity 0 as well, so some FILL reports of 0 meet a LIVE record of leaves 0.
The shares are drawn only in the random run, and every other run keeps the
stimulus of revision 2. The run prints the number of FILL reports of
quantity 0 taken on RX as the figure below and fails when it is 0. With both
shares at 0 the random run draws the stimulus of revision 2 again (figure
zero_quantity_rejects 57) and fails on that check.

====================  ======  ========  ========================================
Figure                Run     Goal      Result (Verilator)
====================  ======  ========  ========================================
fill_zero_reports     random  above 0   61 with the model of revision 2 (9.4)
====================  ======  ========  ========================================

9.4 Runs on revision 2
----------------------

While release 2.1 was made, the bench of revision 3 was run on the RTL of
revision 2 at 1.111 ns. Eight runs pass and four fail, with the first errors
below. A run stops at its first error, because the simulator ends on the first
``$error``.

===========  ==============================================================================
Run          First error
===========  ==============================================================================
ring_reset   first read after ring reset: 7 symbols, command 82 (ID reads 32'h4F454302)
config       register map after bring-up: register 00 reads 4f454302, expected 4f454303
random       completion at cycle 11942 matches no serial order: kind 2 code 4 result 0
             status 2 ... leaves 2253 cum 0 bank 4 word 129, a FILL of 0 answered OK
review       completion at cycle 47336 matches no serial order: kind 2 code 4 result 0
             status 1 ... leaves 30 cum 0 bank 0 word 93, case 1, expected result 6
===========  ==============================================================================

In a second trial the model's FILL rule was set back to revision 2's, with the
revision 3 ID, so that the scoreboard follows revision 2 and only the cases'
own expectations and the ID can fail. The random run then passes with 61 FILL
reports of quantity 0, and ring_reset and config fail on the ID alone, also
with the simulator set to go on after errors. The revision 3 cases alone
(+test=revision3) run to their end in about 131,000 cycles and fail in cases
1 to 5, 7, 8a, 8b, 8c, 8e, 8f and 9 and in both register map checks. Cases
6 and 8d pass because revision 2 also answers NOT_FOUND there. No distance,
placement or counter check fails on a case that revision 2 answers as
revision 3 does.

9.5 Runs on revision 3
----------------------

Every run of the bench passes on the RTL of revision 3 at 1.111 ns in the
function run of run r20, which made the lock, design, bench, coverage, mutant
and fault checks of the 0.9 GHz configuration on the tree of release 3.0. The
intervals were 3.013 (pair8) and 3.002 (pair4) cycles and the latencies 7
cycles, and the random run printed zero_quantity_rejects 55 and
fill_zero_reports 61, as in release 2.1. The main bench covered 99.5 % of the
lines and 97.5 % of the branches. Each of the fourteen planted faults applied
to rtl/ and was caught, and the mutants left are those of section 7. Review
makes the revision 3 cases after its own, and in release 2.1 it ended at
138 us, well inside its 400 us watchdog.

10 The 4-Bank Derivative
========================

10.1 Configuration
------------------

One bench serves both parts. The define OEC_FITTED_BANKS selects the part:
absent or 8 gives oec_top, and 4 gives oec_top_b4, which then stands once as
dut. The same define sets the model's fitted bank count, the ID it expects
(32'h4F454303 or 32'h4F454313), refusal reason 4 for a request of 8 banks on
a write and in a reset image (Irsina-OEC Interface, section 11), and the
macros that MBIST tests (0 to 3, 8 and 9 with 4 banks). design_b4.json gives
the define and the derivative's runs, and tb/bench.mk builds the bench of a
design file other than oec_top's from a list made from that file, defines
included. On the derivative every run comes up with 4 banks, and the runs
that need banks 4 to 7 (pair8, power, func_off) stop at once with the
message that they need 8 fitted banks. Every read of CFG_STATUS on the
derivative requires [3:0] = 4 and [6:4] = 0.

On oec_top every run of revision 3 keeps its checks. The difference of tb/
against release 3.0 adds the configuration and the derivative's cases only,
and the twelve runs of oec_top give logs equal to those of release 3.0's
bench, the simulator's timing lines apart, with the same figures (intervals
3.000, latencies 7 cycles, 65 zero-quantity rejections and 65 FILL reports of
quantity 0 in the random run).

10.2 Runs
---------

The derivative's twelve runs are workload, latency, pair4, core_reset,
ring_reset, review, backpressure, config with a stuck cell in bank 3 (macro 3
expected), rxpack, random, and the derivative's own fitted and reset_image.
fitted holds bit 63 of word 255 of the symbol table's low half at 0 (macro 8
expected), and reset_image holds bit 21 of word 200 of the high half at 0
(macro 9 expected). Its own cases are listed below.

=============  ==============================================================================
Run            Cases
=============  ==============================================================================
fitted         ID 32'h4F454313, and a write to it refused; a write of 8 banks refused with
               reason 4 on an empty table, with records in all four banks and after an
               applied write of 4, each time with the change count, the values and the
               table kept, BANKS reading 4 and neither port closed for a cycle; writes of 0
               and 12 refused with reason 1; 8 banks refused twice against full traffic,
               with every later output held to the unchanged table and seeds; OCC4 to OCC7
               reading 0; MBIST with records in every bank reading done, not busy, fail
               and macro 8 (32'h00080600), ports closed exactly 2,573 cycles, every
               counter 0 and the old orders NOT_FOUND afterwards
reset_image    BANKS written to 8 and rst_n asserted before the reply, with seeds, session,
               firm, account and a symbol entry written during the reset: the ports open,
               CFG_STATUS reads refusal 4 with a change count of 0, the registers read the
               new values and a directed order lands on the word that only the new seeds
               give, with the new fields in its messages; a second reset with an MBIST start
               in the image, reporting macro 9; a third reset asking for 3 banks, refused
               whole with reason 1
=============  ==============================================================================

Throughput and latency over four banks are those of oec_top: action and
report intervals 3.000 cycles, both latencies 7 cycles, and pair4 3.000 and
3.000. Same-ID traffic back to back is covered by the review run, whose
cases run unchanged on the derivative.

10.3 Faults, Coverage and Mutants
---------------------------------

The derivative's nine faults (tests/faults/b4_*.patch) each fail the bench
as listed below, and oec_top's twelve faults in the units the derivative
shares are listed in its sign-off configuration too.

===============================  ==================================================
Fault                            Runs that fail
===============================  ==================================================
b4_eight_banks_accepted          fitted, random
b4_block_id_part0                fitted, review, config, ring_reset, reset_image
b4_reset_image_power_up          reset_image (ports still closed after 20,000
                                 cycles)
b4_reset_image_count_applied     reset_image
b4_mbist_bank2_skipped           fitted, config (old orders still found)
b4_mbist_bank3_unchecked         config (no failure in macro 3)
b4_mbist_symbol_numbers          reset_image (macro 5 reported, 9 expected)
b4_mbist_symbol_low_number       fitted (macro 4 reported, 8 expected)
b4_mbist_symbol_low_skipped      fitted (a pass reported, macro 8 expected)
===============================  ==================================================

The derivative's bench covers 99.6 % of the lines and 97.4 % of the branches.
The MBIST register holds the flags and the first failing macro, and no
failing address, on both parts. The stuck cell's address is set by the run's
plusargs and printed by the macro model, and the bench checks the flags and
the macro number. Before the fitted run held a stuck cell, both low-half
faults passed the bench: the clean MBIST of that run read 32'h00000200 with
the low half skipped, and no later order of the run used the symbol entry
written before MBIST.

In the derivative's function runs the main bench catches 29 of 30 mutants
and 20 of 20 in control logic. The survivor is oec_cfg_sync.sv:98 of
section 7, which no port can show. A first draw left a second survivor in
the derivative's own unit, state_q[2] stuck at 0 in the compare with
WAIT_IMAGE (oec_b4_config_ctrl.sv:126). It makes the core take an image in
state COMMANDS, which only an image waiting in the crossing while a change
passes COMMANDS can show. reset_image now holds a change in its drain behind
tx_tready low across a ring reset and writes a second register once the
registers read the core's values again. Both changes must be applied
(CFG_STATUS[31:16] up by 2), the second write must read back and shape the
next NEW message, and the first write's register must return to the value
that the second image carries. On the mutant the run fails:

::

  BENCH ERROR at cycle 28602: writes of FIRM and SESSION across a ring reset: CFG_STATUS 00020004, expected 3 changes applied

11 TX Buffer of Release 5.0
===========================

11.1 Unit testbench
-------------------

The TX buffer of release 5.0 (specification section 5.6) has a testbench of
its own, oec_tx_fifo_tb in tests/tx_fifo. It places oec_tx_build beside
release 3.0's unit, which is taken from the release commit at build time and
renamed, drives both with the same inputs and looks only at their ports.
Messages of random type and fields are pushed every third cycle or after
random gaps, and only while one of the three credits is free. A credit is
returned when its message's last beat is handshaken. tx_tready is held high
(full rate), random per cycle, or low for bursts of 10 to 120 cycles.
Directed rounds cover a push into an empty unit, a push in the cycle the last
beat leaves with nothing or one message behind, a push while the last beat
is stalled, three messages held, and a reset during traffic.

Every handshake is checked against a queue of expected messages (data of the
kept bytes, tkeep, tlast, tuser). Every output, and each message's first-beat
cycle, must equal release 3.0's, and a stalled beat must stay unchanged. At
the end the messages pushed must equal those sent plus those dropped by
reset. Each seed runs about 4,300 messages in about 31,000 cycles and must
reach a minimum count of each corner case. ``make tx-fifo-bench`` runs four
seeds in about a second, and ``make tx-fifo-bench-bad`` passes only when each
of three altered units fails the check named for it: a bypass that is one
cycle late (first-beat cycle), tlast from the wrong beat (reference queue),
and port data loaded while stalled (hold rule). Both run in CI.

11.2 Planted faults
-------------------

Four planted faults in oec_tx_build.sv are listed in all three sign-off
configurations. Each fails the main bench on both parts, in the runs below.

=========================  ==================================  ==============================
Fault                      Change                              Runs that fail (8-bank)
=========================  ==================================  ==============================
tx_fifo_bypass_removed     a push goes straight to the port    workload, random, pair4,
                           only when the port is empty         pair8, review, config and 5
                                                               more
tx_fifo_read_no_wrap       the read pointer counts past the    workload, latency, random and
                           third entry                         9 more
tx_fifo_load_under_stall   the beat register loads while       backpressure, core_reset,
                           tvalid is high and tready low       power, random
tx_fifo_keep_wrong_beat    tkeep of a stored beat taken from   workload, latency, random and
                           the message's first beat            9 more
=========================  ==================================  ==============================

On the derivative the same faults fail the runs of the same kind (fitted and
reset_image included). The first fault leaves the pushed message in the store
with nothing to load it, so later messages leave out of order.

The main bench does not catch a bypass that comes one cycle late and then
recovers from the store (the unit bench's late_bypass). The port keeps one
message every three cycles, because the following messages are taken from the
store as the previous last beat leaves, and the latency run sends one action
at a time into an empty buffer, where the bypass of an empty port still
applies. By this reasoning each message under full-rate traffic would leave
one cycle later than in release 3.0, a latency of 8 cycles, which the main
bench does not measure under load. This weakness of the main bench is listed,
and the unit bench's comparison of first-beat cycles with release 3.0 stands
for it.


11.3 Mutants of release 5.0
---------------------------

The mutant runs of release 5.0 take the new RTL, so the sign-off draws anew.
On the 8-bank part the main bench catches 28 of 30 mutants and 19 of 20 in
control logic, and on the derivative 29 of 30 and 20 of 20 (runs r27 and
r28). The survivors are those of section 7: oec_cfg_sync.sv:98 on both parts,
and on the 8-bank part the region clock gate's test enable stuck at 1, which
the second bench catches (29 of 30 with it), and oec_region_seq.sv:59 in the
control draw. Two mutants
of the 8-bank draw and three of the derivative's fall in oec_tx_build.sv
(port_last held, a store entry never written, port_first inverted), and the
main bench catches each of them.
