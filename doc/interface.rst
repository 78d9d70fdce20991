.. ============================================================================
.. interface.rst  Ports, formats, registers and ordering of oec_top
.. ============================================================================

=============================
Irsina-OEC Interface
=============================

1 Overview
==========

oec_top takes host actions (new, cancel, replace) on a 128-bit AXI4-Stream
port, keeps one record per live order in its state table, and sends the
exchange's binary messages on a 128-bit TX stream. Execution reports arrive on
a 128-bit RX stream, update the records and are returned to the host as
completions. A daisy-chained register ring on its own clock carries the
configuration and status. Every multi-byte field is little-endian, and byte
``k`` of a beat is ``tdata[8k+7:8k]``.

2 Ports
=======

The ports are listed below. Every stream follows the AXI4-Stream valid and
ready rules. A transfer is a cycle of ``clk`` in which valid and ready are both
high.

======================  ======  =====  =========  ============================================
Port                    Dir     Width  Clock      Function
======================  ======  =====  =========  ============================================
clk                     in      1                 core clock, 1.25 ns
rst_n                   in      1                 core reset, asynchronous assert, active low
act_tvalid              in      1      clk        action valid
act_tready              out     1      clk        action ready
act_tdata               in      128    clk        action descriptor (section 3)
cpl_tvalid              out     1      clk        completion valid
cpl_tready              in      1      clk        completion ready
cpl_tdata               out     128    clk        completion (section 6)
tx_tvalid               out     1      clk        message beat valid
tx_tready               in      1      clk        message beat ready
tx_tdata                out     128    clk        message bytes (section 4)
tx_tkeep                out     16     clk        valid byte lanes of the beat
tx_tlast                out     1      clk        last beat of a message
tx_tuser                out     1      clk        first beat of a message
rx_tvalid               in      1      clk        report beat valid
rx_tready               out     1      clk        report beat ready
rx_tdata                in      128    clk        packed report bytes (section 5)
rx_tkeep                in      16     clk        valid byte lanes, contiguous from lane 0
rx_tlast                in      1      clk        last beat of a packet
rx_tuser                in      1      clk        first beat of a packet
ring_clk                in      1                 ring clock, 10 ns, asynchronous to clk
ring_rst_n              in      1                 ring reset, asynchronous assert, active low
ring_in_valid           in      1      ring_clk   ring symbol valid
ring_in_data            in      8      ring_clk   ring symbol
ring_out_valid          out     1      ring_clk   ring symbol valid
ring_out_data           out     8      ring_clk   ring symbol
test_mode               in      1                 scan test mode, 0 in operation
test_iso_en             in      1                 clamp enable in test mode
scan_en                 in      1                 scan shift enable
scan_in                 in      8                 scan chain inputs
scan_out                out     8                 scan chain outputs
======================  ======  =====  =========  ============================================

act_tready and rx_tready are low while the core is in reset, while the state
table is cleared, and while a configuration change drains the pipeline. They
fall in the same cycle in which rst_n is asserted, because rst_n gates them
directly. ring_out_valid is gated by ring_rst_n in the same way. rst_n must
stay asserted for at least 3 clk cycles with clk running, and ring_rst_n for
at least 3 ring_clk cycles, so that the reset synchronizer always samples it.

A core reset clears the TX and completion buffers, so tx_tvalid and cpl_tvalid
can fall without a handshake when rst_n is asserted, as the AXI4-Stream reset
rule allows. A completion in flight is then lost, and a message cut after its
first beat is never finished. The TX receiver must drop a message that no beat
with tx_tlast ended when a beat with tx_tuser arrives.

3 Action Descriptor
===================

An action is one beat on the act port. Its fields are listed below.

==========  =====  ============================================================
Bits        Field  Meaning
==========  =====  ============================================================
[3:0]       op     1 NEW, 2 CANCEL, 3 REPLACE, other values are rejected
[4]         side   0 buy, 1 sell (NEW only)
[7:5]              reserved, ignored
[15:8]      sym    symbol index (NEW only)
[31:16]            reserved, ignored
[63:32]     id     order ID
[95:64]     price  price (NEW), new price (REPLACE)
[119:96]    qty    quantity (NEW), new quantity (REPLACE)
[127:120]          reserved, ignored
==========  =====  ============================================================

4 Exchange Messages
===================

Every message starts with the header below and is sent as consecutive beats of
16 bytes. tx_tuser is high on the first beat and tx_tlast on the last.
tx_tkeep is all ones except on the last beat of a REPLACE, where it is
16'h00FF. The sequence number starts at 1 after a core reset and rises by one
for each message.

=======  ========  ===============================================
Bytes    Field     Value
=======  ========  ===============================================
0        length    48 NEW, 32 CANCEL, 40 REPLACE
1        type      8'h01 NEW, 8'h02 CANCEL, 8'h03 REPLACE
2..3     session   session ID register
4..7     sequence  message sequence number
8..11    id        order ID
12..15   firm      firm ID register
=======  ========  ===============================================

The body of each message follows.

=========  ==========================  ==========================  ==========================
Bytes      NEW                         CANCEL                      REPLACE
=========  ==========================  ==========================  ==========================
16..19     price                       account[31:0]               new price
20..22     quantity                    account[55:32]              new quantity
23         side                        account[63:56]              side
24..26     symbol entry bytes 0..2     leaves of the record        account bytes 0..2
27         symbol entry byte 3         side                        account byte 3
28         symbol entry byte 4         symbol index                account byte 4
29..31     symbol entry bytes 5..7     zero                        account bytes 5..7
32..35     symbol entry bytes 8..11                                price of the record
36..38     symbol entry bytes 12..14                               leaves of the record
39         symbol entry byte 15                                    symbol index
40..47     account                                                 
=========  ==========================  ==========================  ==========================

The symbol entry is the 128-bit word of the symbol table at the descriptor's
symbol index, byte 0 being bits [7:0].

5 Execution Reports
===================

Reports are packed back to back within an RX packet and may start at any byte
lane. rx_tuser marks the first beat of a packet, and rx_tlast its last beat. A
packet always starts with a report at lane 0 of its first beat, and no report
crosses rx_tlast. Only the last beat of a packet may have rx_tkeep below all
ones. The decoded fields of a report are listed below, and all of them lie in
its first 16 bytes.

=======  ========  ==============================================================
Bytes    Field     Value
=======  ========  ==============================================================
0        length    32 to 48
1        type      8'h11 ACK_NEW, 8'h12 ACK_CANCEL, 8'h13 ACK_REPLACE,
                   8'h14 FILL, 8'h15 REJECT
2..3     session   not checked
4..7     id        order ID
8..11    price     new price (ACK_REPLACE)
12..14   qty       executed quantity (FILL), new leaves (ACK_REPLACE)
15       reason    reject reason (REJECT), copied to the completion
16..L-1            exchange fields, not decoded
=======  ========  ==============================================================

A report is dropped, and the RX drop counter rises by one, in each of these
cases: its length is outside 32 to 48 (the rest of the packet is then dropped
up to rx_tlast or rx_tuser and not counted again), rx_tlast arrives before its
last byte, or a beat with rx_tuser arrives while a report of the previous
packet is partly received (the new packet is then processed). After a core
reset the aligner drops beats, without counting them, until one with rx_tuser
arrives, and processes that packet. A report of a type not listed above is processed and
completed with result UNKNOWN_OP, and changes no record.

6 Completions
=============

Every report gives exactly one completion, and every rejected action gives one.
An accepted action gives a TX message and no completion. The completion fields
are listed below.

==========  =========  ===========================================================
Bits        Field      Meaning
==========  =========  ===========================================================
[3:0]       kind       1 rejected action, 2 report
[7:4]       code       action op, or report type bits [3:0]
[11:8]      result     0 OK, 1 UNKNOWN_OP, 2 DUPLICATE_ID, 3 TABLE_FULL,
                       4 NOT_FOUND, 5 BAD_STATE, 6 BAD_QTY
[14:12]     status     status of the record after the operation (0 when none)
[15]        side       side of the record
[23:16]     sym        symbol index of the record
[31:24]     reason     reject reason of a REJECT report, else 0
[63:32]     id         order ID of the action or report
[87:64]     leaves     leaves quantity after the operation
[111:88]    cum        cumulative quantity after the operation
[114:112]   bank       bank of the record
[122:115]   word       word of the record in its bank
[127:123]              zero
==========  =========  ===========================================================

Where no record was found (NOT_FOUND, TABLE_FULL, UNKNOWN_OP) the fields
status, side, sym, leaves, cum, bank and word are zero. Where a record was found
but left unchanged (DUPLICATE_ID, BAD_STATE, BAD_QTY) they describe the record
as it stands. A report rejected with BAD_QTY (a FILL above leaves, or from
revision 3 a FILL of quantity 0) always has a record, since a report without
one completes NOT_FOUND; its kind is 2, code the report type, reason 0 and id
the report's order ID. An action rejected with BAD_QTY (section 7.3) follows the same
rule: the fields describe the order's record if its ID has one, and are zero if
it has none. The fields of each completion of a rejected action are listed
below.

=============  ==========================  ========================================
Result         Record of the ID            status, side, sym, leaves, cum, bank, word
=============  ==========================  ========================================
UNKNOWN_OP     any                         zero
BAD_QTY        none                        zero
BAD_QTY        found, any status           the record as it stands
DUPLICATE_ID   found                       the record as it stands
TABLE_FULL     none                        zero
NOT_FOUND      none                        zero
BAD_STATE      found                       the record as it stands
=============  ==========================  ========================================

In every completion of a rejected action, kind is 1, code is the action's op,
reason is 0 and id is the action's order ID.

7 Records and Operations
========================

7.1 Record
----------

The state table holds one 128-bit record per live order. A status of FREE marks
a free word, so a cleared table reads as zeros.

==========  ======  ========================================================
Bits        Field   Meaning
==========  ======  ========================================================
[31:0]      tag     order ID
[63:32]     price   price
[87:64]     leaves  leaves quantity
[111:88]    cum     cumulative quantity, counted modulo 2^24
[112]       side    side
[120:113]   sym     symbol index
[123:121]   status  0 FREE, 1 NEW_SENT, 2 LIVE, 3 CANCEL_SENT, 4 REPLACE_SENT
[127:124]           zero
==========  ======  ========================================================

7.2 Location
------------

Each order ID has two candidate words, computed with the two hash seeds. With
``rotl`` a 32-bit left rotation, ``^`` exclusive or and ``+`` addition:

* ``mix(key, seed) = y ^ rotl(y, 7) ^ rotl(y, 19)``, where
  ``y = x + rotl(x, 11)`` modulo 2^32 and ``x = key ^ seed``
* ``fold8(v) = (v[7:0] + v[15:8]) ^ (v[23:16] + v[31:24])``, each sum
  modulo 256
* ``m0 = mix(id, SEED0)`` and ``m1 = mix(rotl(id, 16), SEED1)``
* ``idx0 = fold8(m0)`` and ``idx1 = fold8(m1)``
* ``p = rotl(m0, 3) ^ m1``, and ``pair_hash`` is the exclusive or of the
  sixteen 2-bit groups ``p[2k+1:2k]``
* ``pair = pair_hash`` with 8 banks, ``pair = {1'b0, pair_hash[0]}`` with 4

Candidate 0 is word ``idx0`` of bank ``2*pair`` and candidate 1 is word
``idx1`` of bank ``2*pair+1``. A record found at either candidate whose tag
equals the ID and whose status is not FREE is the order's record. At most one
such record exists.

7.3 Actions
-----------

Each action is decided on the newest content of its two candidates. The
outcomes are listed below.

=========  ======================================  ==========================================
Action     Record state                            Outcome
=========  ======================================  ==========================================
NEW        any, quantity 0                         reject BAD_QTY, table unchanged
REPLACE    any, quantity 0                         reject BAD_QTY, table unchanged
NEW        record found                            reject DUPLICATE_ID
NEW        none, candidate 0 FREE                  insert at candidate 0, NEW_SENT, message
NEW        none, candidate 0 used, 1 FREE          insert at candidate 1, NEW_SENT, message
NEW        none, neither FREE                      reject TABLE_FULL
CANCEL     LIVE                                    CANCEL_SENT, message
CANCEL     NEW_SENT, CANCEL_SENT, REPLACE_SENT     reject BAD_STATE
REPLACE    LIVE                                    REPLACE_SENT, message
REPLACE    NEW_SENT, CANCEL_SENT, REPLACE_SENT     reject BAD_STATE
CANCEL,    none                                    reject NOT_FOUND
REPLACE
other op   any                                     reject UNKNOWN_OP, table unchanged
=========  ======================================  ==========================================

The quantity is checked first. A NEW or REPLACE whose qty field is 0 is
rejected with BAD_QTY whatever the state of its candidates, and sends no
message. The rows below the first two therefore apply only to a nonzero
quantity, and DUPLICATE_ID, TABLE_FULL, NOT_FOUND and BAD_STATE are never given
to a zero-quantity action. Because the check does not depend on the table, a
zero-quantity action completes BAD_QTY in any order against reports in flight
(section 8.2). A CANCEL ignores its qty field, and an unknown op is rejected
with UNKNOWN_OP whatever its quantity. The exchange penalises a session that
sends an order or a replace of quantity 0, which is why the block stops them.

An insert writes tag, price, leaves (the quantity), cum 0, side and symbol. A
REPLACE leaves price and leaves of the record unchanged until the exchange
acknowledges it.

At most one request of an order is unanswered at the exchange, so every
report finds the status that its request left. A CANCEL behind an unanswered
NEW or REPLACE is rejected, because the exchange's REJECT of the first request
would otherwise land on CANCEL_SENT and make a rejected order LIVE. The host
must not reuse an order ID while a request for it is unanswered, because a late
report for the old order would then act on the new one.

7.4 Reports
-----------

Each report is decided on the newest content of the order's record, as listed
below. A report whose order has no record completes with NOT_FOUND.

============  ==============================  ======================================================
Report        Record status                   Outcome (result OK unless stated)
============  ==============================  ======================================================
ACK_NEW       NEW_SENT                        LIVE
ACK_CANCEL    any                             record freed (status FREE, fields kept as last seen
                                              in the completion, word written as zeros)
ACK_REPLACE   REPLACE_SENT                    LIVE, price and leaves from the report
FILL q        any, q from 1 to leaves         leaves minus q, cum plus q, freed when leaves reach 0
FILL q        any, q above leaves             BAD_QTY, unchanged
FILL 0        any, leaves 0 included          BAD_QTY, unchanged (revision 3; revision 2 answers OK,
                                              and frees a record whose leaves are 0)
REJECT        NEW_SENT                        freed
REJECT        CANCEL_SENT or REPLACE_SENT     LIVE
ACK_NEW,      other                           BAD_STATE, unchanged
ACK_REPLACE,
REJECT
============  ==============================  ======================================================

A freed record is written as zeros. Its completion reports status FREE with the
leaves and cum that the record had after the operation, and the bank and word
that it occupied.

A FILL of quantity 0 is malformed. From revision 3 it completes BAD_QTY with
the record unchanged, as a FILL above leaves does, and its completion
describes the record as it stands (section 6). That holds for a LIVE record
whose leaves are 0, which an ACK_REPLACE may write: the record stays, and its
bank's occupancy count does not fall. A FILL of quantity 0 whose order has no
record completes NOT_FOUND, as every report without a record does. As a
rejected operation it writes nothing into the window, so it supersedes no
older entry for its word, and an operation behind it on the same ID, in the
next cycle, sees the record as it was. Revision 2 answers a FILL of 0 with OK,
leaves and cum unchanged, and frees a record whose leaves are 0 with an
occupancy release.

8 Ordering
==========

8.1 Within one stream
---------------------

Actions are processed in the order of their handshakes, and reports in the
order of their last bytes on RX. Messages leave on TX in the order of their
actions, and completions in the order in which their operations were decided.
Back-to-back operations on one ID, and on one word, never stall, and each sees
the result of the one before it.

8.2 Between the streams
-----------------------

An action and a report are serialized at issue. When both wait, the stream that
did not issue last goes first. The order between an action and a report that
are in flight together is therefore free. Every output is that of one serial
order of all operations in which each stream keeps its own order, and the table
ends as that order gives.

8.3 Cases where requests meet
-----------------------------

The outcome wherever two requests can meet on one ID, word or resource is
listed below.

==============================================  ==============================================================
Case                                            Outcome
==============================================  ==============================================================
Same ID in adjacent cycles, either stream       The second sees the first's result through the window
FILL of quantity 0 next to a partial FILL or    Revision 3: the FILL of 0 completes BAD_QTY with the record
an ACK_CANCEL of its ID, issued in adjacent     as the operation ahead left it, or NOT_FOUND if that
cycles                                          operation freed it, and the operation behind sees the
                                                record unchanged by the FILL of 0
Two NEW orders one cycle apart sharing a free   The first takes it; the second sees it used and takes its
word                                            other candidate or is rejected TABLE_FULL
FILL to zero then REPLACE of that ID next       REPLACE is rejected NOT_FOUND
cycle
Zero-quantity NEW or REPLACE next to traffic    Rejected BAD_QTY in every order. Every other operation has
on its ID                                       the outcome that it would have without it
Freeing report then NEW on the freed word       The NEW may take the word
Action and report on one ID in flight together  Order free (8.2); each stream's own order kept
Configuration change against traffic            Intake stops, hashed operations issue, the window empties,
                                                the change is applied and read back, and intake resumes. A
                                                report whose last beat has not arrived, and an action or
                                                report accepted but not yet hashed, is kept and hashed
                                                with the new settings after the change
Bank count or seed change with records present  Refused, with the reason in CFG_STATUS. The counters are
                                                checked before and again after the drain
Table clear against traffic                     Ports are closed for the whole clear
tx_tready or cpl_tready low                     Operations stop at issue when the TX buffer (3 messages) or
                                                the completion buffer (4 completions) has no credit; no
                                                beat is lost or reordered. A report needs only a
                                                completion credit, so reports go on while TX is stalled
Read and write on one bank in one cycle         The read goes first; the write waits in the window
==============================================  ==============================================================

9 Configuration Ring
====================

9.1 Frames
----------

The ring carries 8-bit symbols qualified by ring_in_valid. A frame is a burst
of exactly seven valid symbols, and frames are separated by at least one idle
cycle.

=======  =========  ============================================================
Symbol   Field      Meaning
=======  =========  ============================================================
0        hop        number of nodes to pass before the addressed one
1        command    8'h01 write, 8'h02 read; bit 7 set in a response, bit 6 set
                    in a response to an unmapped address or to a write of a
                    read-only register
2        address    register address
3..6     data       32-bit data, least significant byte first
=======  =========  ============================================================

Each node forwards every symbol one ring_clk cycle later. A frame whose hop is
not zero, request or response, is forwarded with hop minus one. A request
frame with hop zero is executed and forwarded as its response with hop zero.
A read response carries the register value in place of the data, and a write
response echoes the written data. Nodes make responses with hop zero, which
pass unchanged. The length of a frame is
known only at its end, so a frame of another length is changed as it passes,
as a request of seven symbols would be, and is never executed. The ring master
must discard a returned frame that is not seven symbols long. After its reset is released a node forwards
nothing until the first idle cycle, and parses only frames that start after it.
While ring_rst_n is asserted ring_out_valid is low.

9.2 Registers
-------------

The registers are listed below. Writes to BANKS, SEED0, SEED1, SESSION, FIRM,
ACCOUNT_LO, ACCOUNT_HI, MBIST and SYM_WRITE start a configuration change, in
which the core receives the whole register image, applies it at a drained point
(section 8.3), and returns its applied values and status. From the write until
CFG_STATUS[7] clears, a written register reads the written value. The
configuration registers then read back the applied values, so a refused change
reads back the old value.

=======  ===========  ====  ============  ===================================================
Addr     Name         Acc   Reset         Content
=======  ===========  ====  ============  ===================================================
8'h00    ID           RO    32'h4F454303  block identifier, revision 3 (32'h4F454302 in revision 2)
8'h04    BANKS        RW    4             [3:0] bank count, 4 or 8
8'h08    SEED0        RW    32'h9E3779B9  hash seed 0
8'h0C    SEED1        RW    32'h7F4A7C15  hash seed 1
8'h10    SESSION      RW    0             [15:0] session ID
8'h14    FIRM         RW    0             firm ID
8'h18    ACCOUNT_LO   RW    0             account [31:0]
8'h1C    ACCOUNT_HI   RW    0             account [63:32]
8'h20    CFG_STATUS   RO    0             [3:0] applied bank count, [6:4] sequencer state,
                                          [7] change in progress, [10:8] refusal reason,
                                          [31:16] number of applied changes, modulo 2^16
8'h24    MBIST        RW    0             [0] start (write 1), [8] busy, [9] done, [10] fail,
                                          [19:16] first failing macro
8'h28    SYM_INDEX    RW    0             [7:0] symbol index
8'h2C    SYM_DATA0    RW    0             symbol entry [31:0]
8'h30    SYM_DATA1    RW    0             symbol entry [63:32]
8'h34    SYM_DATA2    RW    0             symbol entry [95:64]
8'h38    SYM_DATA3    RW    0             symbol entry [127:96]
8'h3C    SYM_WRITE    WO    0             any write stores SYM_DATA at SYM_INDEX
8'h40    RX_DROPS     RO    0             [15:0] dropped reports, saturating
8'h44    OCC0         RO    0             [8:0] records in bank 0
...      ...          RO    0             OCC1 to OCC6 at 8'h48 to 8'h5C
8'h60    OCC7         RO    0             [8:0] records in bank 7
=======  ===========  ====  ============  ===================================================

The sequencer states are 0 OFF, 1 POWER_UP, 2 ON, 3 POWER_DOWN. The refusal
reasons are 0 none, 1 bank count other than 4 or 8, 2 banks 4 to 7 not empty,
3 table not empty. A write of a bank count other than 4 or 8 to BANKS is
refused with reason 1. Bits outside a register's fields are ignored on a write
and read 0.
Raising the bank count and changing a seed need the whole table empty, and
lowering the bank count needs banks 4 to 7 empty. MBIST destroys the table and
leaves every tested macro, the symbol table included, at zero. The macros are
numbered 0 to 7 for the banks, 8 and 9 for the symbol table low and high
halves. Banks 4 to 7 are tested only with 8 banks applied.

A core reset clears the MBIST result. The clears of the table after a core
reset and at power-up use the same engine but are not tests, and they leave
the MBIST register unchanged, so MBIST reads 0 after a core reset until a test
is started.

9.3 Intake During a Change
--------------------------

A change that is applied stops intake from the cycle after the core takes its
image until the change is complete. On a quiet core, with no action or report
pending, the window empty and the TX and completion buffers empty,
act_tready and rx_tready are low together for a fixed number of clk cycles.
With traffic the drain adds the time that the window needs to empty. A change
refused at its first check leaves the ports open, and on a quiet core every
refusal is made at that check because the counters cannot move during the
drain.

The closure of each kind of change on a quiet core is listed below.

==============================  ==========
Change                          clk cycles
==============================  ==========
Register or symbol write        6
Power-down, 8 to 4 banks        13
Power-up, 4 to 8 banks          277
MBIST                           2,573
Refused at its first check      0
==============================  ==========

A register write takes 3 cycles of drain settle and 3 cycles to apply the
change. MBIST adds 2,560 cycles of March C- (10 accesses to each of 256
words) and 7 cycles to start the engine and flush its last reads through the
two-cycle compare. A power-up adds the 4 cycles of region reset, the
256-cycle clear of banks 4 to 7 and 11 cycles of handshake between the
sequencer and the engine. A power-down
adds 7 cycles, in which the clamps close, the region reset is held for 4
cycles and the region clock stops.

10 Resets
=========

The two resets are independent. The behaviour of each alone is listed below.

===========  ==========================================================================
Reset        Behaviour
===========  ==========================================================================
rst_n        Clears the pipeline, window, buffers and counters. The sequencer goes to
             OFF with the clamps on from the first cycle of its reset, and the region
             clock has no edge after that cycle until a power-up. After release the
             core requests the ring's register image, clears the enabled banks (256
             cycles), powers the region up if the image asks for 8 banks, and only
             then raises act_tready and rx_tready. The message sequence restarts at 1.
             A TX message cut by the reset is not completed. The next message starts
             with tx_tuser, so the receiver drops the unfinished one. A change not yet
             answered at the reset, an MBIST start or symbol write included, is carried
             out through the image and not counted.
ring_rst_n   Returns the ring registers to their reset values, drops frames in flight
             and holds ring_out_valid low. The core keeps its applied values and goes
             on. After release the ring side reads the core's applied values and status
             back, so a ring reset alone never changes the core's configuration.
===========  ==========================================================================

A core reset that overlaps a ring reset, or starts before the registers read
the core's values again after one, brings the core up with the ring's reset
values. A ring reset that starts after a core reset's release, before the ports
open, may do the same.

A change that the core is applying when ring_rst_n is asserted is completed,
and until it ends the registers read the values applied before it. A write
made after the release while that change is still in progress starts a change
of its own, which the core takes once the first one has ended, so
CFG_STATUS[31:16] rises once for each. The image carries every register, so
such a write must wait until the registers read the core's values again.
Those are the values applied before the first change, so the second change
sets back every register that the first one wrote and the second write
leaves alone. Software that writes again after a ring reset therefore
writes every register it needs.

Each side sees the other's reset through a synchronizer. The core sets a reset
flag while it is in reset and holds it until the ring side has acknowledged
it, so a core reset shorter than a ring_clk cycle is never missed. Both
handshakes restart only after that acknowledge.

11 The 4-Bank Derivative oec_top_b4
===================================

oec_top_b4 is the codec with banks 0 to 3 fitted and no switched region. Its
ports, formats, operations, ordering and resets are those of oec_top
(sections 2 to 10), with the differences given here. Section 7.2 applies
with 4 banks, so every order lives in bank pair 0 or 1. Throughput and both
latencies are those of oec_top at 4 banks.

11.1 Ports
----------

The port list equals that of oec_top, so the chip's wiring is unchanged.
test_iso_en is an input that nothing reads, because the derivative has no
clamps. scan_in and scan_out carry eight chains, all on VDD.

11.2 Registers
--------------

The register map of section 9.2 holds, with the fields below changed. Every
other register and field reads and behaves as in oec_top.

===========  ===========  ====================================================================
Register     Field        Derivative
===========  ===========  ====================================================================
ID           [31:0]       32'h4F454313 ([31:8] 'OEC', [7:4] part 1, [3:0] revision 3);
                          oec_top reads part 0
BANKS        [3:0]        reset value 4, and the only value that is applied
CFG_STATUS   [3:0]        4, constant
CFG_STATUS   [6:4]        0 (OFF), constant
CFG_STATUS   [10:8]       refusal reason, with reason 4 added
MBIST        [19:16]      first failing macro: 0 to 3 for banks 0 to 3, 8 and 9 for the
                          symbol table halves
OCC4 to      [8:0]        0, constant
OCC7
===========  ===========  ====================================================================

The refusal reasons are 0 none, 1 bank count other than 4 or 8, 3 table not
empty, and 4 bank count not fitted. Reason 2 is never given, because the
bank count is never lowered.

A write of 8 to BANKS is refused with reason 4 at the first check. Nothing
changes: intake stays open, the applied values and the table are kept,
CFG_STATUS[31:16] does not rise, and BANKS reads 4 again once the status
returns. A write of any other value but 4 is refused with reason 1, as in
oec_top. The closure times of section 9.3 hold for register writes, symbol
writes, MBIST and refusals. No power sequence exists.

MBIST runs March C- over the six fitted macros in parallel, in the 2,573
cycles of section 9.3, and leaves them at zero. The macros keep the numbers
of oec_top (0 to 3 for the banks, 8 for the symbol table low half and 9 for
the high half), so a failing macro reads the same number on both parts.
Numbers 4 to 7 are never reported.

11.3 Core Reset
---------------

After rst_n is released the core requests the ring's register image, clears
banks 0 to 3 (256 cycles), carries out the image, and then raises act_tready
and rx_tready. No region power-up is requested or awaited. An image can
hold a bank count of 8 when a write of 8 has not yet been answered at the
reset. The fields of such an image are taken as listed below.

===============================  ===================================================
Field of the image               Taken
===============================  ===================================================
BANKS = 8                        refused, reason 4 in CFG_STATUS, 4 banks applied
SEED0, SEED1                     applied
SESSION, FIRM, ACCOUNT_LO, _HI   applied
MBIST start                      carried out, as after an image of 4 banks
SYM_WRITE                        carried out, as after an image of 4 banks
===============================  ===================================================

An image whose bank count is neither 4 nor 8 is refused whole with reason 1,
as in oec_top, so the core keeps the reset values of every register. A core
reset is not a change, so CFG_STATUS[31:16] stays 0.
