.. ============================================================================
.. checks.rst  Simulation and layout checks of oec_top
.. ============================================================================

==========================================
Irsina-OEC Simulation and Layout Checks
==========================================

1 Design
========

Three four-state simulations of oec_top check what the self-checking
testbench does not look at: unknowns after a reset from an unknown start,
isolation of the switched region PD_BANKHI, and the memory test. Each check is
a testbench of its own under tests/, talks to the design only through its
ports and the configuration ring, and reads internal state only to check it.
The macro models of sim/ start with every word unknown. A run passes only when
the simulator exits with status 0 and the log holds the PASS line of the run.

The checks are listed below.

=============  ============================  =================================  =======================
Check          Bench                         Drives                             Make target
=============  ============================  =================================  =======================
xreset         tests/xreset/oec_xreset_tb    resets, ring write of BANKS = 8    check-xreset
isolation      tests/isolation/              actions, reports, ring, core       check-isolation
               oec_isolation_tb              reset, region supply model
mbist          tests/mbist/oec_mbist_tb      ring writes of BANKS and MBIST     check-mbist
=============  ============================  =================================  =======================

The simulator commands are kept in tools/checks.mk, which also holds the
bad-input runs of section 5. check-sims runs the three checks, and
check-bad-inputs asserts that every bad input fails. Each part has a folder
of its own, build/parts/oec_top/ for the 0.8 GHz part and
build/parts/oec_top_g900/ for the 0.9 GHz part (part/ below), and the logs
are written to part/checks/.

Further checks judge the final layout and its views. The scan shift
simulation of section 7 runs the final netlist, and the clock skew check of
section 8 measures the final database. Their rules are kept in tools/scan.mk
and tools/skew.mk, and their logs are written to part/checks_scan/. The
hand-off constraints of each mode are read against the sign-off slack by
``make check-views``, as section 9 describes. The domain check of section 13
compares the UPF of the final netlist with the supply connections of the final
database. Its rules are kept in upf/upf.mk.

2 Reset From an Unknown Start
=============================

rst_n and ring_rst_n are asserted from time zero while every register and
macro word is unknown. The payload inputs (act_tdata, rx_tdata, rx_tkeep,
rx_tlast, rx_tuser, scan_in, test_iso_en) stay unknown for the whole run, and
the handshake inputs are unknown for the first two ring_clk cycles of reset.
ring_rst_n is released first and rst_n three ring_clk cycles later. A ring
write of BANKS = 8 follows, so the run covers the initial clear, the image
transfer and the power-up of the region.

Every falling edge of clk and of ring_clk is checked, from the second ring_clk
edge of reset until 100 clk cycles after CFG_STATUS reports 8 banks and the
sequencer ON. The checked outputs are listed below.

======================  ===========================================
Output                  Rule
======================  ===========================================
act_tready, rx_tready   known, and 1 at the end of the run
cpl_tvalid              known
tx_tvalid, tx_tlast,    known
tx_tuser
ring_out_valid          known
scan_out[7:0]           known
======================  ===========================================

Resets are asserted at time zero, not after a stretch with rst_n unknown.
The synchronized reset is unknown for the first two cycles, and the
concurrent assertions of the RTL are disabled until it is known.

3 Isolation
===========

3.1 Method
----------

The bench holds three copies of oec_top on the same inputs. While the region
sequencer of a copy reports OFF, or its state is unknown, the outputs of
u_bank_region (read_data, scan_out) and its state (the lane registers, the
macro output registers and every macro word of banks 4 to 7) are forced to x
in copy 0, to 0 in copy 1 and to 1 in copy 2. When the sequencer leaves OFF
the forces are released, and the state keeps the forced values, which is the
unknown region that the power-up starts from.

At every falling edge of clk each always-on signal is compared across the
copies. A bit that is unknown in copy 0 and known in copy 1, or a bit that
differs between copies 1 and 2, is a failure. The second rule also catches
region state that steers always-on logic through an ``if`` or ``case`` on an
unknown value, which four-state simulation resolves without an x. Unknowns
that the three copies share, such as macro read data in a cycle without chip
enable, are not failures.

3.2 Coverage
------------

The list of always-on signals is not written by hand. A short run dumps the
variable list of the elaborated oec_top, and tests/isolation/aon_probe.py
turns every variable outside u_bank_region into one comparison, one for each
set of aliased names. The aliases of the region outputs and the input pin of
every oec_iso_clamp are left out, because they lie on the region side of the
clamps. Memory arrays are not in the dump. An unknown can only enter the
always-on macros through their enable, write, address and data pins, which
are compared. The figures of run r08 are listed below.

==========================================  ===========
Item                                        Count
==========================================  ===========
Always-on signals compared                  1,092
Bits compared                               24,330
Clamp input pins left out                   513
Region outputs left out                     2
==========================================  ===========

Copy 0 is also checked on its ports each cycle: the control outputs of
section 2 must be known, and cpl_tdata, tx_tdata with tx_tkeep and
ring_out_data must be known while their valid is high. The clamp enable
(clamp_n) must be 0 in every sample in which the sequencer is not ON, and
already 0.0625 ns after rst_n falls. The forced region outputs are checked in
every OFF sample, so a force that did not take hold fails the run.

3.3 Cases
---------

Traffic is a stream of order lifecycles: NEW, then ACK_NEW, then one of two
fills, a CANCEL with ACK_CANCEL, or a REPLACE with ACK_REPLACE and a fill.
Every second NEW is given, where a live record allows it, an ID whose
candidate 0 is the word of that record in an even bank, so that the NEW lands
in the odd bank of the pair. tx_tready and
cpl_tready are random. Each phase ends with an empty table, read back from
OCC0 to OCC7. The cases are listed below.

=============  ================================================================
Case           Sequence
=============  ================================================================
traffic_off    4 banks, region off. 80 orders, records in banks 0 to 3.
reset_off      4 banks, region off. rst_n falls 0.5 ns into a cycle 1,500 cycles
               into traffic, for 12 cycles. After the initial clear, 40 orders.
power_up       4 banks, region off, 30 orders. BANKS = 8 powers up the region
               from unknown state, 80 orders with records in the region. BANKS
               = 4 powers it down, 30 orders with the region off again.
=============  ================================================================

In 4-bank phases every bank from 0 to 3 must hold a record at some point, and
in the 8-bank phase every bank from 0 to 7. Every register starts unknown at
power-up, so the comparison of the copies starts once the synchronized core
reset has reached all three.

3.4 Final Netlist
-----------------

check-isolation-netlist runs the same three copies, traffic and cases on the
final netlist build/g900/final/oec_top.v. The cells run from the kit's
models with path delays and timing checks off, the LVT and SLVT models being
renamed copies as in section 7.1, and every register starts unknown. scan_en,
test_mode and test_iso_en are held at 0.

The force list and the probe are written at build time by
tests/isolation/region_forces.py, which reads the netlist and the cell models
and stops on a statement or pin it cannot read. A cell belongs to the region
when the UPF of the final netlist (section 13) lists it in PD_BANKHI, so the
buffers that layout added on the region's nets, and the spare and tie cells of
the fence, are region cells as well. The enable of a clamp is the input that an
isolation signal of that UPF reaches through buffers and inverters, and the
other input is its data pin. While the sequencer reports OFF, or its state is
unknown, the following are forced to x, 0 and 1 in the three copies:

- every net driven by a region cell that has a load outside the region,
- the output of every region flop,
- the read register and every word of the four region macros, as in the RTL
  check.

The data input of a clamp needs no force of its own. Layout buffers between the
region and a clamp are region cells by the UPF, so every clamp input is a net
leaving the region. tests/isolation/region_forces.py reports a clamp fed by an
always-on cell instead, a clamp enable that passes a region cell, and a clamp
that no isolation signal reaches. It still writes the forces, and the run shows
whether the fault reaches an always-on signal.

The sequencer state is read from the flops u_control.u_region_seq.state_q[1:0]
and the synchronized core reset from u_core_reset.stage2. The probe compares
every always-on register output (flops and the six always-on macros), every
output port bit, the output of every clamp and the outputs of any always-on
cell that a region net enters without a clamp, under the two rules of section
3.1. The clamp enables must be 0 in every sample in which the sequencer is not
ON, and every forced net must hold its forced value in every OFF sample.

The netlist flops have a QN output only, so the net is forced instead of the
register. When the force is released the net shows the state held in the cell
model, not the forced value. This matters only until the first region clock
edge of the power-up, at which every region flop is reset or reloaded from
always-on logic. scan_out is left out of the known-value check of copy 0,
because with scan_en at 0 each bit shows the last flop of its chain, which may
hold an unknown that nothing reads. The probe still compares all eight bits.

The netlist figures of run r08 are listed below. A border load on a layout
buffer is the input of a buffer outside the prefix whose paths lead only back
into the region or to a clamp input.

====================================  ======
Item                                  Count
====================================  ======
Netlist cells, macros included        44,172
Region registers                      552
Region macros                         4
Nets leaving the region               1,053
Nets forced                           1,195
Border loads on layout buffers        584
Border loads left unclamped           0
Clamps                                513
Register output bits compared         9,013
Output port bits compared             295
Clamp outputs compared                513
Always-on bits compared in all        9,821
====================================  ======

check-isolation-netlist-bad copies the netlist with
tests/cases/clamp_enable_high.sed, which connects the enable of the clamp
u_read_mux.g_bank[1].g_bit[37].u_clamp.u_and (bit 37 of bank 5) to a TIEHIx1
cell. The force list and probe are written again from the copy. The target
passes only when the traffic_off run fails and the probe names that clamp.

The results below come from ``make -f tools/checks.mk check-isolation-netlist
check-isolation-netlist-bad`` as run by ``make signoff`` at run r08, with seed
1 on the final netlist. Each run took under 35 s, compilation included.

==================  ======  =================================================
Run                 Result  Figures
==================  ======  =================================================
traffic_off         pass    4,130 samples with the region off, 136 messages,
                            207 completions, 0 mismatches
reset_off           pass    5,890 samples with the region off, reset released
                            at 5,443.75 ns, 442 messages, 699 completions,
                            0 mismatches
power_up            pass    4,973 samples off and 1,805 on, 236 messages,
                            369 completions, records in all 8 banks with 8
                            banks, 0 mismatches
bad netlist         fails   clamp output x/0/1 in all 4,129 probe samples
                            from 2.5 ns, the first, and the clamp enable open
                            in each of them
==================  ======  =================================================

The traffic figures of every case equal those of the RTL runs in section 6.

The clamp outputs must stay in the probe. With 4 banks the read multiplexer
never selects bank 5, so the leaked bit reaches no register and no port. The
clamp output was the only probe mismatch in each sample of the bad run, and a
repeat of that run on the netlist of run r08 with the clamp outputs taken out
of the probe gave no probe mismatch and failed on the enable rule alone.

Only seed 1 was run. The uncleared bank of check-isolation-bad-clear has no
netlist counterpart, and the netlist target is not in check-bad-inputs,
because it needs the layout.

The figures above were taken with the region given by the name prefix
``u_bank_region.`` and with the clamp inputs forced. The buffers of the clamp
enable that the layout had placed on VDD_SW lie outside that prefix, so they
went on driving the enables in the simulation, and the check passed the
layouts of releases 1.1, 2.0 and 2.1, whose isolation in func_off is not
assured (Irsina-OEC Integration, section 15.2). With membership from the UPF,
a first build of revision 3 with the flow of release 2.1 (commit 60bdc5f)
fails traffic_off. Its 82 buffers and inverters between the isolation signal
and the 512 read-data clamps are region cells (section 13.3), so their
outputs are forced with the region, and the probe found those 512 clamp
outputs x/0/1 in each of the 4,129 samples. The flow of release 3.0 keeps
those cells always-on, and its final layout (run r20) gives the results below.

========================================  ==================
Item                                      Count
========================================  ==================
Region cells by the UPF                   2,612
Nets leaving the region                   513
Clamp enable buffers, always-on           29
Region registers, 7 spare flops included  559
Nets forced                               1,065
Border loads on layout buffers            0
Border loads left unclamped               0
Always-on bits compared                   9,821
traffic_off, reset_off, power_up          pass
Bad netlist                               fails, clamp named
========================================  ==================

4 MBIST
=======

After reset, and after the power-up when 8 banks are asked for, every word of
the ten macros is loaded through the hierarchy with a nonzero pattern. MBIST
is started by a ring write of 1 to MBIST, and the register is polled until
done is set and busy is clear. Macros are numbered as in Irsina-OEC Interface,
section 9.2 (0 to 7 the banks, 8 and 9 the symbol table halves).

A tested macro must hold zero in every word afterwards, and must have been
enabled in 2,560 clk cycles, the 10 N accesses of March C- over 256
words. A skipped macro must still hold its pattern and must never have been
enabled. The faulty macro models in tests/cases/ hold one cell at a fixed value
on write and on read, in the instance whose path ends in the plusarg
stuck_macro. The cases are listed below.

==================  =====  =========================================  ==================
Case                Banks  Stuck cell                                 Expected result
==================  =====  =========================================  ==================
banks8              8      none                                       pass
stuck_bank5         8      bank 5, word 200, bit 37 at 1              fail, macro 5
stuck_symbol        8      symbol high half, word 17, bit 50 at 0     fail, macro 9
banks4_stuck_bank5  4      bank 5, word 200, bit 37 at 1              pass, 4 to 7 skipped
==================  =====  =========================================  ==================

5 Bad Inputs
============

Each check has been seen to fail on a planted fault. The patched RTL is a
copy made in part/checks/bad/ by a sed script of tests/cases/, and the copy
takes the place of the original in the file list. check-bad-inputs runs each
bad target, requires it to fail, and requires the log to name the fault, so a
bad run that failed for another reason (a missing file, a crash) is itself a
failure. The bad inputs are listed below with the failures seen at run r08.

=========================  ===========================================  ==============================================
Target                     Fault                                        Failure seen at run r08
=========================  ===========================================  ==============================================
check-xreset-bad           slot_first of oec_tx_build left out of       tx_tuser unknown from 18.75 ns
                           reset (tx_tuser_unreset.sed)
check-isolation-bad        bit 37 of bank 5 bypasses its clamp in       bank_read_data[677] x/0/1 from 2.5 ns
                           oec_read_mux (clamp_bypass.sed)
check-isolation-bad-clear  power-up clears banks 4 to 6 only            bank_read_data of bank 7 (bits 896 and up)
                           (high_clear_short.sed)                       x/0/1 from 5,391.25 ns, once the clamps are
                                                                        open
check-mbist-bad            stuck_bank5 run expecting a pass             MBIST fail, macro 5
=========================  ===========================================  ==============================================

6 Results
=========

The results below come from ``make -f tools/checks.mk check-sims
check-bad-inputs`` as run by ``make signoff`` at run r08 (commit bdd0306), with
seed 1. The whole set ran in under 8 s. Seeds 2 to 20 of check-sims were run
afterwards on the RTL and benches of the same commit and passed as well, with
records in all eight banks in every power_up run.

===================  ======  ==========================================================
Run                  Result  Figures
===================  ======  ==========================================================
xreset               pass    927 clk and 116 ring_clk cycles checked, ON at 1,053.1 ns
traffic_off          pass    4,130 samples with the region off, 136 messages,
                             207 completions, 0 mismatches
reset_off            pass    5,890 samples with the region off, reset released at
                             5,443.75 ns, 442 messages, 699 completions, 0 mismatches
power_up             pass    4,973 samples off and 1,805 on, 236 messages,
                             369 completions, records in all 8 banks with 8 banks,
                             0 mismatches
banks8               pass    MBIST 32'h00000200, every macro 2,560 accesses
stuck_bank5          pass    MBIST 32'h00050600 (fail, macro 5)
stuck_symbol         pass    MBIST 32'h00090600 (fail, macro 9)
banks4_stuck_bank5   pass    MBIST 32'h00000200, macros 4 to 7 untouched
bad inputs           pass    all four bad targets failed on their fault
===================  ======  ==========================================================

No isolation fault was found. The traffic of a first version showed a fault
of the location hash, whose every step was linear over XOR, so that only two
of the four bank pairs were reached with 8 banks and candidate 1 followed from
candidate 0. The hash of Irsina-OEC Interface, section 7.2, now has adders,
and the 8-bank phase fills all eight banks.

The checks above are RTL simulations. Isolation of the final netlist is
checked in section 3.4. Samples are taken once a clk cycle, so an unknown
shorter than a cycle between two samples is not seen.

7 Scan Shift
============

7.1 Method
----------

The testbench tests/scan/oec_scan_tb drives the final netlist
build/g900/final/oec_top.v through its ports. test_mode and scan_en are held
at 1, and clk and ring_clk run in phase at 10 ns. Every register starts
unknown and no reset is applied. The functional inputs, rst_n and ring_rst_n
included, stay unknown for the whole run.

The chain table is generated at build time. tests/scan/chain_table.py turns
build/g900/final/scan_chains.txt into an include that gives the length and
inversion parity of each chain, and it stops on a line it cannot read, on a
missing chain and on a chain that is not on its own scan port bit.

All eight chains shift at once. Each chain gets a pattern 128 bits longer than
the longest chain (1,349 bits at run r08), made of 32 ones and 32 zeros at both
ends and a 32-bit LFSR sequence with a seed of its own in between. scan_in
changes at the falling edge of the clock, and scan_out is sampled at the same
edge before the change. Bit n must appear at scan_out at falling edge n + L, L
being the chain length, inverted where the parity is 1. Every bit is compared
in four states, so an unknown bit fails. For a failing chain the bench searches
within 16 cycles of L for the delay and inversion at which the pattern does
arrive.

The bench runs twice, as listed below.

===============  =================================================================
test_iso_en      Rule
===============  =================================================================
0                every chain delivers its pattern after exactly its length
1                chains 0 to 6 as above, scan_out[7] reads 0 in every sample,
                 because the clamp closes chain 7
===============  =================================================================

The cells run from the kit's Verilog models with path delays and timing checks
off, and the macros from the models of sim/. The kit has models of the RVT
cells only. The LVT and SLVT cells perform the same functions, so their
models are copies of the RVT files with the suffix changed, written to
part/checks_scan/scan/cells/ and never committed. No model from the Liberty
files was needed.

The clock tree of the netlist runs with zero delay. A race between neighbouring
flops on different branches of the tree would make a pattern arrive early, and
no chain of run r08 showed one.

7.2 Bad Input
-------------

check-scan-bad copies the final netlist with tests/cases/scan_drop_flop.py,
which cuts the flop at position 600 of chain 3 out of the chain. At run r08
this is u_rpt_decode.u_rx_align.beat_data[62], and its follower
(u_rpt_decode.u_rx_align.previous_data[15]) takes the SI net of the cut flop,
so chain 3 becomes one flop shorter and its parity flips. The target
passes only when the run fails, names chain 3 and no other, and finds the
pattern after L - 1 cycles.

7.3 Results
-----------

The results below come from ``make -f tools/scan.mk check-scan check-scan-bad``
as run by ``make signoff`` at run r08, on the final layout of that run with
44,162 cells besides fill and tap cells. The three runs took under 3 s
together, compilation included.

=====  ========  ======  ======  =============  =======  =============  ======================
Chain  Clock     Domain  Length  Parity         Unknown  iso_en 0       iso_en 1
=====  ========  ======  ======  =============  =======  =============  ======================
0      clk       aon     1,221   inverting      1,220    pass           pass
1      clk       aon     1,220   not inverting  1,219    pass           pass
2      clk       aon     1,221   inverting      1,220    pass           pass
3      clk       aon     1,221   inverting      1,220    pass           pass
4      clk       aon     1,220   not inverting  1,219    pass           pass
5      clk       aon     1,221   inverting      1,220    pass           pass
6      ring_clk  aon     1,045   inverting      1,044    pass           pass
7      clk       region  552     not inverting  551      pass           0 in all 2,569 samples
=====  ========  ======  ======  =============  =======  =============  ======================

Each pass means that every pattern bit arrived with 0 mismatches. The column
Unknown counts the cycles in which scan_out was unknown before the first
pattern bit arrived, which shows that the run did not rely on a reset. The
columns iso_en 0 and iso_en 1 are the runs with test_iso_en at 0 and at 1. In
the bad run, chain 3 had 727 bits wrong and its pattern arrived after 1,220
cycles not inverted, while the other seven chains passed.

Only shift is simulated. Capture with scan_en at 0 and the timing of the shift
paths are not checked here, the latter being left to the scan_shift mode of
sign-off.

8 Clock Skew
============

8.1 Method
----------

scripts/clock_skew.tcl reads the final database, the SPEF of the final stage
and the flow constraints of the part (constraints/oec_top_flow.sdc at
0.8 GHz, constraints/g900/oec_top_flow.sdc at 0.9 GHz) with the slow-corner
libraries named in flow/settings.tcl. The tree is taken as built and both
clocks are propagated. The latency of a register is the arrival of the rising
clock edge at its clock pin, midway between the early and the late arrival,
which differ by the 5 % derates of the constraints. The registers of a clock
are its rising-edge flops, and the SRAM macros are kept apart.

A clock fails when it is not propagated, when no buffer or inverter stands
below its port, or when a register hangs on the port net itself. A port
register is a register whose data pin an input port reaches, or whose output
reaches an output port, through at most 6 cells of the timing graph. The clock
ports, scan_en and test_mode are left out, because scan_en reaches every flop
and both are held by case analysis in every sign-off mode.

A port register fails when its latency lies further from the mean latency of
its clock than both 5 % of the period and 30 ps, which is the ASAP7 rule of the
clocks check of sign-off. The limits are listed below.

==========  ==========  ==========  ==========  ==========  ==========  ==========
Clock       Period      5 %         Limit       Period      5 %         Limit
            0.8 GHz     0.8 GHz     0.8 GHz     0.9 GHz     0.9 GHz     0.9 GHz
==========  ==========  ==========  ==========  ==========  ==========  ==========
clk         1,250 ps    62.5 ps     62.5 ps     1,111 ps    55.6 ps     55.6 ps
ring_clk    10,000 ps   500 ps      500 ps      10,000 ps   500 ps      500 ps
==========  ==========  ==========  ==========  ==========  ==========  ==========

The 30 ps floor takes over only below a period of 600 ps, so at both grades
the limit is 5 % of the period. In scan_shift every clock runs at 10,000 ps
and is judged against 500 ps. Release 2.0 (run r15) has a port skew of
21.4 ps on clk, 38 % of the grade's limit, and -1.6 to +1.0 ps on ring_clk
(the skew check of the same run). The spread of all clk registers, 33.0 ps
in run r15, is not judged against these limits.

The latency of each clock is also reported by power domain, because the
region registers hang on the region clock gate. A register counts as PD_BANKHI
when the database group PD_BANKHI of the fence holds its instance, and as
always-on otherwise. The clock pins of the SRAM macros are reported against
the mean of the registers of their clock, and the clock tree step aims them
ahead of the registers on purpose. Neither report is judged. The script ends
with the line PASS clock skew, or with one FAIL line for each finding and exit
status 1.

8.2 Bad Input
-------------

check-skew-bad copies the final database with
tests/cases/skew_late_register.tcl, which places three HB4xp67 delay cells
between the tree and the clock pin of the register that drives cpl_tvalid
(u_cpl_build.slot_valid[0]). The target passes only when the check fails on
that register and on nothing else.

8.3 Results
-----------

The results below come from ``make -f tools/skew.mk check-skew check-skew-bad``
as run by ``make signoff`` at run r08, on the same final layout as section 7.3.
Each run took under 3 s. The latencies of the registers are listed below.

==========  =========  ========  ========  ========  ========  ==========
Clock       Registers  Min       Max       Mean      Spread    Tree cells
==========  =========  ========  ========  ========  ========  ==========
clk         7,878      209.1 ps  229.4 ps  218.7 ps  20.3 ps   280
ring_clk    1,047      148.7 ps  156.6 ps  153.3 ps  7.9 ps    37
==========  =========  ========  ========  ========  ========  ==========

No register hangs on a clock port net. Every ring_clk register lies in the
always-on domain. The clk registers by power domain are listed below.

==========  =========  ========  ========  ========  ========
Domain      Registers  Min       Max       Mean      Spread
==========  =========  ========  ========  ========  ========
always-on   7,326      209.1 ps  229.4 ps  218.3 ps  20.3 ps
PD_BANKHI   552        219.3 ps  229.1 ps  224.0 ps  9.8 ps
==========  =========  ========  ========  ========  ========

The check of run r08 printed 8 registers in PD_BANKHI, because the database
escapes the brackets of bus indices (``address_q\[0\]``) and the timer's
names do not, so only the region registers without a bus index matched. The
script now drops the escapes, and the table above is its output on the final
database of run r08. The pass or fail of the check does not depend on the
domain report.

The port registers lie within the limits, as the next table shows.

==========  ==============  ========  ========  ========================================
Clock       Port registers  Min       Max       Furthest
==========  ==============  ========  ========  ========================================
clk         780             -9.5 ps   +8.5 ps   u_cpl_build.slot_data[51] and [76]
                                                (cpl_tready)
ring_clk    68              -4.6 ps   +1.9 ps   u_control.u_ring_node.address_q[4:2]
                                                (ring_in_data[4:2])
==========  ==============  ========  ========  ========================================

The SRAM clock pins are listed below against the clk register mean.

=====================================  ========  ========
Macro                                  Latency   Offset
=====================================  ========  ========
u_lane0.u_ram.u_macro                  175.1 ps  -43.6 ps
u_lane1.u_ram.u_macro                  174.6 ps  -44.0 ps
u_lane2.u_ram.u_macro                  172.0 ps  -46.7 ps
u_lane3.u_ram.u_macro                  83.3 ps   -135.4 ps
u_bank_region.u_lane4.u_ram.u_macro    236.4 ps  +17.7 ps
u_bank_region.u_lane5.u_ram.u_macro    207.1 ps  -11.6 ps
u_bank_region.u_lane6.u_ram.u_macro    236.2 ps  +17.5 ps
u_bank_region.u_lane7.u_ram.u_macro    209.7 ps  -9.0 ps
u_symtab.u_ram_lo.u_macro              181.0 ps  -37.7 ps
u_symtab.u_ram_hi.u_macro              180.5 ps  -38.2 ps
=====================================  ========  ========

The clock pin of u_lane3.u_ram.u_macro arrives about 90 ps ahead of those of
the identical lanes 0 to 2. The clock tree step takes the macro clock pins off
before the tree is built and then hangs a tap buffer for each macro on one
branch of the register tree, chosen from the chain that runs from the leaf
nearest the macro up to the root. It keeps the branch whose macro clock comes
nearest to 100 ps ahead of the registers of that leaf, and passes over a
branch whose tap wire would slow those registers by more than 10 ps. In
release 1.0 an early miss scored the same as a late one, and the root net
clknet_0_clk was a candidate for every macro. Lane 3 lies 68.5 um from the
root buffer at the clk port, so its tap wire on the root slowed its leaf
registers by only 8.6 ps. The root then missed the 100 ps lead by 44.3 ps
early, against 47.1 ps late for the third-level branch clknet_1_1_0_clk that
lane 2 uses, and the root was chosen. Lanes 0 to 2 had the root passed over,
because their longer tap wires to it slowed their registers by 30.7, 26.0 and
10.9 ps. The stage was run again from the scan_stitch database of run r08 with
a copy of the script that prints every candidate, and it chose the branches of
run r08 for all ten macros.

The paths into and out of the macros of lanes 0 and 3 are listed below, with
the sign-off parasitics of run r08 (``make macro-clock-paths``, which runs
scripts/macro_clock_paths.tcl in one timer session per corner, mode func, in
ps). The arrival is the mean of the early and late arrival, and the offset is
taken from the clk register mean of 220.3 ps at SS and 133.7 ps at FF.

=====  ======  =======  ======  ========  =======  =========  ========
Lane   Corner  Arrival  Offset  In setup  In hold  Out setup  Out hold
=====  ======  =======  ======  ========  =======  =========  ========
0      SS      177.1    -43.2   808.1     109.7    741.5      206.9
3      SS      84.5     -135.7  723.0     175.7    796.4      93.2
0      FF      108.0    -25.6   992.7     24.8     839.4      194.7
3      FF      49.2     -84.5   939.9     67.8     888.9      117.0
=====  ======  =======  ======  ========  =======  =========  ========

Lane 3 has about 85 ps less setup slack into the macro (write data from
u_lane3.write_data_q) and 85 ps less hold slack out of it (read data into
u_read_mux) than lane 0 at SS, and as much more on the other two checks. Every
such path meets. The smallest is the read-data hold, 93.2 ps at SS and
117.0 ps at FF. The arrival of 84.5 ps differs from the 83.3 ps of the table
above, which comes from the flow's own extraction. The ECO of revision 2 keeps
the released tree, and its layout gives the same figures within 0.1 ps.

The fix is listed for the next full build. The 100 ps lead becomes a bound:
the tap loop of flow/cts.tcl passes over any branch that would clock the macro
more than 100 ps ahead of its leaf registers, and keeps the slowdown rule. A
trial of the clock tree, routing and finish stages with that rule from the
scan_stitch database of run r08 moved lane 3 alone, to the branch of lane 2,
where its clock arrives at 171.7 ps at SS, beside 171.3 to 172.2 ps for lanes
0 to 2. The worst setup slack of that trial came out at 36.4 ps on a register
path that touches no macro (u_modify.bypass_word[0] to the occupancy counter
of bank 3), against 53.6 ps in run r08, so the next build must be judged by
sign-off as usual.

In the bad run, u_cpl_build.slot_valid[0] came out +230.3 ps from the mean
against its limit, and the check failed on that register alone.

Only the slow corner is measured, while sign-off judges port registers at
every corner. Registers that a port reaches through more than 6 cells (the
deep fanout of tx_tready, for example) are not counted as port registers.

9 Hand-off Constraints
======================

9.1 Method
----------

The SDC view of each mode (oec_top_<mode>.sdc in the views folder of the part)
is written from the final database by flow/handoff_sdc.tcl, as Irsina-OEC
Integration, section 2.4, describes. ``make check-views`` reads each view in a
fresh timer session of its own and compares its worst slack with the sign-off
report of the same layout. The modes are func, func_off and scan_shift and the
corners SS, TT and FF, so there are nine sessions, four of which run at a
time.

scripts/check_handoff_sdc.py takes the setup and hold slack of every mode and
corner from the report of the part's sign-off run
(build/signoff/<configuration>/report.json). It stops when a figure is missing
or when the digest of the final DEF recorded in the report differs from that
of build/g900/final/oec_top.def. Each session reads the libraries of its
corner only, then the netlist view, the SPEF view and the SDC view, and prints
the worst setup and hold slack. A session fails on any of the following:

- an exit status other than 0, or a session longer than 900 s,
- an error line anywhere in the session,
- a warning anywhere in the session that a name matched no object (not found,
  unknown, no match and the like),
- any other warning while the SDC view is read, or an SDC view not read to its
  end,
- a missing or unreadable slack line,
- a setup or hold slack more than 3 ps away from that of sign-off.

The tolerance allows for the single reference register that the view names for
all corners, where sign-off picks one at each corner.

9.2 Bad Input
-------------

The target then copies the func view with
tests/cases/handoff_sdc_renamed_port.sed, which names the port rx_tlast as
rx_last in the input constraints of the rx interface, and runs the func session
at SS on the copy. The target passes only when that run fails and its output
names an unmatched object.

9.3 Results
-----------

The results below come from ``make check-views`` at run r08, against the
sign-off report of the same run. The worst slack of each session is listed
below next to that of sign-off, in ps.

==========  ======  =======  ========  ======  ========
Mode        Corner  Setup    Sign-off  Hold    Sign-off
==========  ======  =======  ========  ======  ========
func        SS      53.6     53.6      46.5    46.5
func        TT      274.2    274.1     29.0    29.0
func        FF      368.4    368.3     15.9    15.9
func_off    SS      53.6     53.6      46.5    46.5
func_off    TT      274.1    274.1     29.0    29.0
func_off    FF      368.2    368.3     15.9    15.9
scan_shift  SS      944.4    944.4     46.5    46.5
scan_shift  TT      1053.6   1053.6    29.0    29.0
scan_shift  FF      1110.1   1110.1    15.9    15.9
==========  ======  =======  ========  ======  ========

The nine sessions agreed with sign-off within 0.1 ps. The bad copy failed on
one unmatched object, the port rx_last at line 79 of the func view.

10 ECO of Revision 2
====================

Release 1.1 made revision 2 as an ECO on the routed database of release 1.0.
The patch, stages, configuration and checks of the ECO are kept in the
release commit e6d73d9 and run in a tree extracted from it, and this section
describes them as they stand there. The tree of release 3.0 rebuilds release
1.1 from that commit and checks it against its digests (``make release-1.1``,
Irsina-OEC Integration, section 18).

10.1 Start Database
-------------------

The make of the release commit rebuilds release 1.0 from its own release
commit and never takes it from a kept file. Its ``make eco-start`` extracts
the tree of commit bdd0306 into build/release-1.0/src, builds its final layout
there with its own make, and compares the SHA-256 of the final DEF and
netlist, and a digest of the GDS, with eco/release-1.0.sha256, which holds
those of run r08. The GDS digest (scripts/gds_digest.py) leaves out the dates
that the GDS writer stamps on the library and each structure, the only bytes
in which two writes of one layout differ. A checkout without the release
commit in its history stops with a message that names the commit and asks for
the full history.

10.2 Patch
----------

The RTL of revision 2 keeps the decision of modify as it was and masks its
effects with the zero-quantity condition. eco/revision2.patch of the release
commit gives the change on the release netlist as cells with their
connections, and as nets whose loads move to a new cell's output.
eco/eco_nets.py found the release nets that carry the RTL signals to be
masked: it reads the release RTL as plain gates with the names of its signals,
simulates that and the release netlist over the same random values of every
register, macro output and input port, and matches nets by signature. Slots of
patterns that hold a valid action with quantity 0, and the ring address of the
ID register, reach the rare cases. Banks 0 and 2 count inserts from terms of
their own, which the screen below showed, and those two terms are gated too.
The patch adds 24 cells, moves 51 loads and removes no cell.

Three checks of the release commit stand behind the patch, each seen to fail
on its bad input. They compare with rtl/ of that commit, which holds revision
2, so they are not run on the tree of release 3.0.

==================  ==================================================  ============================
Target              Check                                               Bad input
==================  ==================================================  ============================
eco-screen          eco/eco_diff.py applies the patch to the release    the release netlist without
                    netlist and compares every register, macro and      the patch: 3,418 of 9,213
                    output endpoint with the new synthesis by           endpoints differ
                    signature: 0 of 9,213 differ
eco-equivalence     the equivalence tool proves the ECO's final         the release's final netlist:
                    netlist equal to the RTL of revision 2              not equivalent
eco-rtl             eco/rtl.patch applied to a copy of the release's    the release's RTL without
                    RTL gives rtl/                                      the patch: 3 files differ
==================  ==================================================  ============================

The sign-off command compares the ECO's netlist with the synthesis of the new
RTL (equiv) and with the RTL itself (rtl), and its frozen check compares the
layout with the release's final database.

10.3 Stages
-----------

Each stage is a script of flow/ in the release commit and saves a database in
build/eco of its tree.

=========  ====================  ============================================================
Stage      Script                Work
=========  ====================  ============================================================
patch      flow/eco_patch.tcl    fill out, patch cells and moved loads found by name, one
                                 driver on every new net
place      flow/eco_place.tcl    each new cell at the mean place of the cells on its nets, then
                                 legal sites with every release cell locked; stops if one moved
repair     flow/eco_repair.tcl   setup and hold repair on global routes with every release
                                 cell held and only the nets of the change's cone free
route      flow/eco_route.tcl    the wires of every touched net taken out, incremental global
                                 route, detailed route, rule check no worse than the release's
finish     flow/finish.tcl       the release's finish stage: fill, supply and chain checks
                                 against the release's chains, final views, extraction
gds        scripts/merge_gds.py  the GDS of the final DEF
=========  ====================  ============================================================

10.4 Results
------------

The ECO of run r12 rebuilt release 1.0 and ran the stages above in a few minutes,
and its start database was that of run r08: the final DEF and netlist hashes
and the GDS digest equal those in eco/release-1.0.sha256. The sign-off
command's frozen check found no change of pins, pin order, outline, clock tree
or placement, and gave the figures below.

==============  =====
Figure          Value
==============  =====
cells added     25
cells removed   0
cells resized   0
cells moved     0
nets rerouted   67
==============  =====

The 25 cells are the 24 of the patch and one buffer of setup repair, which
also resized 14 patch cells. No flop was added, so the eight scan chains and
their lengths are those of release 1.0 (Irsina-OEC Integration, section 14).
``make eco-record`` of the release commit lists the routing of the start and
final DEF by layer, in wire and via segments.

=====  =======  =====
Layer  Removed  Added
=====  =======  =====
M1     75       165
M2     382      636
M3     324      539
M4     180      360
M5     96       172
M6     39       45
M7     9        8
=====  =======  =====

M8 and M9 and the supply wiring of every layer are unchanged. With the new
cells in the base layers, the ECO changes every layer from the devices to M7.

The worst paths through the ECO cells (``make eco-paths`` of the release
commit, sign-off parasitics) are listed below in ps. The worst setup path of
func and func_off is also the worst of the block: from the merge register's op
field through the decision of modify and the new gate eco_insert_n to the
occupancy counter of bank 3. Release 1.0 had +53.6 ps on its worst path, in
the action hash.

==========  ======  =========  ======
Mode        Corner  Setup      Hold
==========  ======  =========  ======
func        SS      +30.4      +203.3
func        FF      +625.4     +90.0
func_off    SS      +30.4      +203.3
func_off    FF      +625.4     +90.0
scan_shift  SS      +4922.6    +203.3
scan_shift  FF      +5465.6    +90.0
==========  ======  =========  ======

The LEF view of the ECO equals that of release 1.0 byte for byte. Of the 3,532
timing tables of the Liberty views, those that moved by 0.5 ps or more are
the clk minimum period (22.7 ps longer at SS, 3.3 ps at TT), the
clock-to-output of scan_out[4] (up to 1.6 ps), and setup checks of
ring_in_data and the ring decode arc (under 1 ps). At TT one clock-to-output
table of tx_tdata[43] has another set of load points. The cell area of the
model grew by 2.7 um2.

11 Speed Grade 0.9 GHz
======================

11.1 Plan Run
-------------

The grade is revision 2 at a core period of 1.111 ns, built in full in the
outline, pins, fence and M8/M9 grid of release 1.1. Before any change to the
RTL, the plan was taken from run r13: revision 2 synthesized against the
grade's constraints and built through the clock tree and its repair in
build/g900, with propagated clocks, scan flops, the clock gates, the 5 %
derates and 30 ps of setup uncertainty, the bounded macro tap rule of
section 11.4 and SLVT cells allowed in the repair after the tree. The slack of
that stage is listed below (ps, placement parasitics).

===================================  ==========  ==========  ==========  ==========
Point in run r13                     SS setup    Failing     FF hold     Failing
===================================  ==========  ==========  ==========  ==========
Placement, ideal clocks              +62.5       0           -           -
Tree built, before repair            +1.2        0           -17.4       307
After repair                         +32.8       0           +14.3       0
===================================  ==========  ==========  ==========  ==========

No endpoint fails at SS once the tree is built, so the classes below are
counted among the endpoints within 60 ps of failing (``make`` runs
scripts/path_classes.tcl, which takes the first class whose pattern matches
the start or end point). The depth counts the cells between the launching and
the capturing register. The SLVT share of the repaired run was 3.0 %
(1,302 of 43,641 logic cells).

==========================================  =======  ====  =======  =====  =================================================
Class                                       Failing  Near  Worst    Depth  Worst path
==========================================  =======  ====  =======  =====  =================================================
Occupancy counter after the decision        0        5     +32.8    19     u_merge.merge_op[125] to u_occupancy.occupancy[24]
Action hash                                 0        2     +52.8    17     u_act_in.action[77] to u_act_in.hashed[16]
Same-ID compare and newest-record select    0        32    +40.4    14     u_read_mux.read_op[5] to u_merge.merge_word1[42]
Bank crossbar and clamps across the fence   0        2     +40.3    21     u_window.state[5] to u_bank_region.u_lane5.address_q[5]
Into and out of the SRAMs                   0        0     -        -      none within 60 ps
Ports                                       0        0     -        -      none within 60 ps
Other (report hash)                         0        11    +34.3    22     u_rpt_decode.u_rx_align.report_id[1] to u_rpt_decode.hashed[14]
==========================================  =======  ====  =======  =====  =================================================

11.2 Plan
---------

Synthesis at the grade's period is what recovers most of the 139 ps, with
repair after the tree. At 1.25 ns the occupancy path of release 1.1 ran
through a ripple of six full adders after the decision of modify, and the
action hash through seven. Synthesized against 1.111 ns, the netlist has
37,202 cells and 177 full adders (36,923 and 175 at 1.25 ns) and 36.1 um2
more cell area than release 1.1's synthesis (5,113.3 against 5,077.2 um2 of
logic, both with the same 12,640 um2 of macros and 8,925 registers). The
scan netlist has 6,021 um2 of cells and 53.1 % utilization at the floorplan,
so 344 um2 of the grade's 380 um2 area budget are left. Each class takes the
cheapest fix that the run supports:

* Occupancy counter after the decision (depth 19): synthesis at the grade's
  period and threshold voltage on the path in repair. No RTL change, since
  the class meets after the tree with 32.8 ps.
* Action hash (depth 17): synthesis alone. It meets with 52.8 ps, where it was
  the worst path of release 1.0 at 1.25 ns.
* Same-ID compare and newest-record select (depth 14): sizing and threshold
  voltage in repair. The select stays one cycle, as the specification requires.
* Bank crossbar and clamps across the fence (depth 21): the macros, channels
  and fence of release 1.1 are kept, so the crossing keeps its wire length.
  Sizing in repair; the clamps are kept as the RTL places them.
* Into and out of the SRAMs: the bounded tap rule only. No path lies within
  60 ps.
* Ports: nothing. The budgets are absolute and the host streams fit the
  shorter period.

No class needs more logic depth removed than repair can give, so the RTL of
revision 2 stays as it is, and the floorplan of release 1.1 is kept with no
macro moved. SLVT goes only where repair puts it after the tree, as
section 11.3 describes.

11.3 Threshold Voltage
----------------------

Synthesis maps to RVT and LVT, and placement and the clock tree keep SLVT
out (dont_use in flow/settings.tcl). Only the timing repair after the tree, in
the clock tree and route stages, may take SLVT cells of the same footprint,
and it does so only on paths that fail or fall under the setup margin. The
flow sets no cap of its own. The share is judged by scripts/vt_share.py, which
counts logic cells only: fill, tap, decap and spare cells and the macros are
in neither the total nor the SLVT figure. It runs on the placed database in CI
and on the final layout in the own checks, and fails above 32 %. Two bad
inputs must fail on the share: three cells of which two are SLVT, and a case
whose logic is 33.3 % SLVT among many RVT fillers, taps, spare cells and a
macro, which the earlier count of every instance passed at 13.6 %. A case
with 30.8 % SLVT logic and many SLVT fillers must pass. The share of the
final layout of run r14 is listed below.

==========  ===========  ======  =====  =====  ======
Domain      Logic cells  RVT     LVT    SLVT   Share
==========  ===========  ======  =====  =====  ======
PD_AON      43,908       38,148  3,903  1,857  4.2 %
PD_BANKHI   1,112        1,105   7      0      0.0 %
Total       45,020       39,253  3,910  1,857  4.1 %
==========  ===========  ======  =====  =====  ======

Left out of the count were 242,808 fillers, 6,376 taps, 494 spare and spare
tie cells and the 10 macros. Leakage at the sign-off's power corner (TT) is
listed by mode in the power table of the run record.

The table above splits the cells by the name prefix ``u_bank_region.``. With
``--upf`` the script takes each cell's domain from the UPF of the final
netlist (section 13) and fails when the UPF names a cell that the DEF does not
hold. The own checks give it the UPF of the final layout. The placed database in
CI has no UPF yet, so only the total is given there. By the UPF, the final
layout of release 3.0 (run r20) splits as listed below. PD_BANKHI then
includes the 1,391 cells that layout added on the region's nets.

==========  ===========  ======  =====  =====  ======
Domain      Logic cells  RVT     LVT    SLVT   Share
==========  ===========  ======  =====  =====  ======
PD_AON      42,813       36,465  4,590  1,758  4.1 %
PD_BANKHI   2,503        2,411   66     26     1.0 %
Total       45,316       38,876  4,656  1,784  3.9 %
==========  ===========  ======  =====  =====  ======

11.4 Clock Tree
---------------

The tap rule of section 8.3 is now bounded: a branch that would clock the
macro more than 100 ps ahead of its leaf registers is passed over, and of the
rest the one that comes nearest to 100 ps ahead is kept, unless its tap wire
slows the leaf registers by more than 10 ps. The SRAM clock pins of run r14
are listed below at SS against the clk register mean of 204.9 ps (``make
GRADE=g900 macro-clock-paths``, sign-off parasitics, mode func, ps), with
the branch that the tree stage chose.

=====================================  ========================  ======  =======  ========  =======  =========  ========
Macro                                  Branch                    Mid     Offset   In setup  In hold  Out setup  Out hold
=====================================  ========================  ======  =======  ========  =======  =========  ========
u_lane0.u_ram.u_macro                  clknet_3_0_0_clk          198.4   -6.5     711.6     113.7    584.0      200.5
u_lane1.u_ram.u_macro                  clknet_1_0_0_clk          157.8   -47.1    715.7     106.3    627.2      162.3
u_lane2.u_ram.u_macro                  clknet_3_4_0_clk          180.8   -24.1    672.7     106.5    603.0      182.1
u_lane3.u_ram.u_macro                  clknet_1_1_0_clk          140.2   -64.7    624.9     104.9    664.9      150.0
u_bank_region.u_lane4.u_ram.u_macro    clknet_0__09525_          194.0   -10.9    756.7     101.3    531.1      247.6
u_bank_region.u_lane5.u_ram.u_macro    clknet_0__09525_          193.1   -11.8    723.2     107.5    513.8      240.9
u_bank_region.u_lane6.u_ram.u_macro    clknet_2_4__f__09525_     220.0   +15.1    715.9     116.3    545.8      228.7
u_bank_region.u_lane7.u_ram.u_macro    clknet_0__09525_          194.3   -10.6    737.5     109.5    554.6      197.0
u_symtab.u_ram_hi.u_macro              clknet_3_0_0_clk          200.2   -4.7     302.8     117.2    577.1      220.4
u_symtab.u_ram_lo.u_macro              clknet_1_0_0_clk          159.7   -45.2    185.5     164.1    509.5      172.0
=====================================  ========================  ======  =======  ========  =======  =========  ========

No macro leads its registers by more than 64.7 ps, against 135.4 ps for lane 3
in releases 1.0 and 1.1. The identical always-on lanes 0 to 3 still spread
over 58.2 ps, and the region lanes 4 to 7 over 26.9 ps. The rule picks a
branch for each macro from the chain above its own nearest leaf, and the
chains differ: lanes 1 and 3 hang on second-level branches, whose taps the
flow put 63 and 72 ps ahead of their leaves, while for lanes 0 and 2 every
branch above the third level either led by more than 100 ps or slowed the
leaf registers by more than 10 ps, so they hang 19 and 24 ps ahead. In the
region, lane 6 alone was passed over for the region clock's root. The spread
costs no check: every path into and out of a macro meets by 100 ps or more
at SS, and the smallest hold slack at FF is 24.2 ps (lane 7 inputs), where
the macro inputs' own 50 ps of hold dominate.

11.5 Spare Cells
----------------

Spare cells are placed after global placement by flow/spare_cells.tcl, in
groups on a 24 um grid of each domain's own, one group where both of its rows
lie at least 1 um from a row end, and none over a macro or the keep-out. A
group holds two INVx2, two BUFx2, two NAND2x1, two NOR2x1, one OR2x2, one
AO21x1, one AOI21x1, one AOI22x1, one AO22x1 (the kit has no 2-input
multiplexer, so an AO22 with a spare inverter for the select stands for one)
and one SDFHx1, all RVT, and a TIELOx1 of the group that ties every input low,
the flop's clock, D, SI and SE included. The AO21 with its B input left tied
is the group's AND2. An AND2 cell itself is not used, because the power intent
lists every AND2 of the library as an isolation clamp of PD_BANKHI. A tool
that reads the hand-off UPF could then take a spare AND2 for a clamp without
an enable, or, in the fence, for a clamp inside the domain it isolates. The
project's own isolation checks find a clamp by its instance name and master
together, and would not be misled. Releases 2.0 and 2.1 have neither the OR2
nor the AO21, and the ECO of release 2.1 built an OR and an AND from AO22
spares. Outputs are left open. The logic spares, their tie and its net are
dont_touch; the spare flops are not, since the tree builder stops on a
dont_touch flop. A spare in the fence is named spare_bankhi_*, which puts it
in the region's group, so it is placed inside the fence and supplied by VDD_SW
with the tie of its own group. Spare flops are left off the scan chains by the
stitching stage.

The groups of release 3.0 hold the cells below.

==========  ======  ===  ===  =====  ====  ===  ====  =====  =====  ====  ====  ======  ====
Domain      Groups  INV  BUF  NAND2  NOR2  OR2  AO21  AOI21  AOI22  AO22  SDFH  Spares  Ties
==========  ======  ===  ===  =====  ====  ===  ====  =====  =====  ====  ====  ======  ====
PD_AON      31      62   62   62     62    31   31    31     31     31    31    434     31
PD_BANKHI   7       14   14   14     14    7    7     7      7      7     7     98      7
==========  ======  ===  ===  =====  ====  ===  ====  =====  =====  ====  ====  ======  ====

The 532 spares and 38 ties are 1.3 % of the logic cells (release 2.0: 456
spares, 1.1 %). Because the pitch is the same in both domains, the fence holds
about 6 % of its own cell count. doc/spare_cells.csv lists each with its
position and domain, written by scripts/spare_list.py from the final DEF
(``make spare-list``). ``make check-spares`` writes the list again and
compares it, and fails when a spare output drives a net, when an input is not
on the tie net of its own domain, when a spare flop takes or drives another
flop's SI or D, or when a spare lies on the wrong side of the fence. ``make
check-spares-bad`` writes four bad DEFs (tests/cases/spare_list_mutants.py),
and each must fail with its own message.

The sign-off checks treat them as follows. Structure sees tied inputs and
unconnected outputs, and needs no entry. Equivalence compares the layout's
netlist with the synthesis netlist, in which the spares do not exist: no
output or matched register depends on them. The scan chains and their flush
are unchanged, the spare flops being on no chain. The spare clocks are tie
nets, so the tree and the skew check do not see them, and no timed path
starts or ends at a spare. Placement, the fence and the supply checks take
them as ordinary cells. Power and IR count their leakage only (about 60 um2
of RVT cells). LVS and DRC see ordinary kit cells and routed tie nets.

11.6 Router Rule Check
----------------------

Releases 1.0 and 1.1 carry one violation that the route stage let through.
The router's own report was empty, and its log said why:

::

  [WARNING DRT-9916] 1 violation(s) among cells, or of supplies at pads, fill
  and blockages, are not counted (first: Lef58EolKeepOut on M2); check_drc
  lists them.

The separate rule check (drt::check_drc) listed it after the first route, after
the repair round, after the ECO's route and at the finish stage, in the same
report each time:

::

  violation type: Lef58EolKeepOut
      srcs: net:VSS obstruction:
      bbox = (145.2420, 186.3000) - (145.2600, 186.3000) on Layer M2

It is the kit's end-of-line keep-out on M2 (a line end up to 25 nm wide needs
31 nm clear ahead of it and 12.5 nm to its sides, corners only). The VSS
follow-pin rail shared by the top row of the fence and the always-on row above
it ends at x = 145.242 um, one M2 spacing short of the block's keep-out
obstruction on M1 to M7, which starts at x = 145.260 um. The fence top, which
is also the keep-out's lower edge, lies on that rail's centre line at
y = 186.300 um, so the obstruction's corner falls inside the rail end's
keep-out. The 93 rails above it end at the same x but face only the
obstruction's straight edge, which the corner-only rule does not flag. The
violation is already in the power grid, before any routing.

The route stage of release 1.0 stopped only when the repair round ended with
more violations than the first route, and the ECO's route and the finish stage
only when they had more than the start. One was never more than one, so run
r12's record (one violation by the router's check, as in release 1.0) is
right, and run r08's (no router violation) stated only the router's own
report. The sign-off DRC of run r12 did not reach the place either: its 80
windows of the 18 by 22 grid of 396 lay in other cells, none in the cell at
x 143.7 to 153.3 um, y 184.4 to 194.2 um or its eight neighbours. The GDS also
holds no shape of the keep-out obstruction, so a window there would have found
only the drawn rail.

The power grid stage now ends each follow-pin rail whose end lies beside an
obstruction corner a whole keep-out short of it (flow/rail_ends.tcl), which
moves the one VSS rail end to x = 145.229 um, still over the tap cell's VSS
pin and the last V1 cut. The route stage now stops on any violation of the
separate check after each detailed route. Run r13, built before the fix,
stopped there on that marker; run r14 routed with none, and its finish stage
found none. In releases 1.1 to 2.1 one tap cell and two fillers of the top
fence row, at x = 145.260 to 145.530 um, have their M1 VSS pin 9 nm inside
the M1 keep-out obstruction, which the rule check does not list.

The floorplan check therefore also reads the final DEF, because only that DEF
holds the fill and the taps. Every placed cell whose outline comes within
1 um of a blockage is taken with the pin and OBS rectangles of its LEF,
placed and oriented. Each rectangle is intersected with the routing
obstructions of its own layer, and the outline with the placement blockages.
A shape inside fails the check. The final DEFs of releases 1.1 and 2.0 hold
the three shapes below, each from y 186.300 to 186.309 um, and no other. The
commits of releases 1.1 to 2.1 list them as known misses (the check's
--known-misses list, which must then match each by instance, master, layer,
pin and overlap). They are base layers, kept by the metal-only release 2.1.
Release 3.0 ends the top fence row at the keep-out's west edge (Irsina-OEC
Floorplan, section 4), so no shape lies inside, and the check runs with no
list.

=============================  =====================  =====  ===  ============  ==================
Instance                       Master                 Layer  Pin  Overlap (nm)  x (um)
=============================  =====================  =====  ===  ============  ==================
FILLER_681_2650                FILLER_ASAP7_75t_R     M1     VSS  108 x 9       145.260 to 145.368
FILLER_681_2652                FILLERxp5_ASAP7_75t_R  M1     VSS  54 x 9        145.368 to 145.422
PHY_EDGE_ROW_681_4_Right_5455  TAPCELL_ASAP7_75t_R    M1     VSS  108 x 9       145.422 to 145.530
=============================  =====================  =====  ===  ============  ==================

The obstruction is the monitor keep-out, x 145.260 to 172.422 um and
y 186.300 to 213.570 um, obstructed on M1 to M7 and blocked for placement.
The LEF abstract leaves it open on M1 to M7 for the wiring of the chip's
process and temperature monitor, and its M1 obstruction stops at
y = 186.300 um, so it does not show the three shapes that the GDS holds.
Irsina-OEC Integration, section 14, states the chip rule that follows. The
bad inputs of tests/cases/check_floorplan_mutants.py add a final DEF in which
a cell is moved 1.08 um east of the keep-out's west edge in the top fence
row, so that its outline stays outside and its VSS pin reaches 9 nm in. Given
a known-miss list, as in the release commits, a second DEF moves the first
listed filler two rows down. The check rejects each, and with no list the
second DEF is left out.

11.7 Results
------------

Run r14 is the full build of the grade with spare cells, the pins of release
1.1 and the fixed rail end, on the flow of commit 09b1fee. Its sign-off gave SIGNOFF PASS
with 30 checks, with these figures beside those of release 1.1 (run r12).

==============================  ==================  ==================
Figure                          Release 1.1 (r12)   Grade (r14)
==============================  ==================  ==================
Core period                     1.25 ns             1.111 ns
Setup slack, SS                 +30.4 ps            +48.3 ps
Hold slack, FF                  +15.9 ps            +16.4 ps
Clock skew, clk                 22 ps               33.0 ps
Port skew                       13.0 ps             21.4 ps
Synthesized cells               36,913              37,192
Synthesized cell area           5,077.2 um2         5,113.3 um2
Cell area after routing         6,681 um2           6,733.6 um2
Placed cells                    44,187              45,514 (494 spare)
SLVT share of logic cells       0 %                 4.1 %
Utilization after routing       65.0 %              65.2 %
Power, func                     60.2 mW             66.8 mW
IR drop, worst rail, func       1.59 % (VSS)        1.30 % (VSS)
Router rule check               1 marker            0
==============================  ==================  ==================

The endpoints of each class of section 11.1 are listed below at SS in mode
func, with sign-off parasitics: release 1.1's layout timed at 1.111 ns, the
plan run r13 after the tree (placement parasitics), and the grade's final
layout. Failing counts endpoints under 0 ps; the worst slack and depth are
those of the class's worst endpoint.

==========================================  ================  ================  ================  =====
Class                                       1.1 at 1.111 ns   Run r13           Run r14           Depth
                                            failing, worst    failing, worst    failing, worst    r14
==========================================  ================  ================  ================  =====
Occupancy counter after the decision        10, -109.3        0, +32.8          0, +146.0         24
Action hash                                 12, -86.6         0, +52.8          0, +48.3          18
Same-ID compare and newest-record select    591, -67.0        0, +40.4          0, +65.1          22
Bank crossbar and clamps across the fence   807, -72.8        0, +40.3          0, +112.3         21
Record decision and update                  3, -26.5          0, above 60       0, +103.1         21
Into and out of the SRAMs                   0, above 60       0, above 60       0, +185.8         9
Ports                                       17, -41.3         0, above 60       0, +91.8          4
Other (report hash)                         126, -85.1        0, +34.3          0, +64.3          27
==========================================  ================  ================  ================  =====

The worst path of the grade is the action hash, from u_act_in.action[77] to
u_act_in.hashed[17] through 18 cells, at +48.3 ps; the occupancy counter that
bound release 1.1 has +146.0 ps. The threshold share, utilization by domain
and the spare list are in sections 11.3 and 11.5. The grade's LEF is equal to
release 1.1's byte for byte, and scripts/compare_lef.py finds its 600 pins
and every shape on M4, M5, M8, M9 and V8 the same; it fails on the bad copies
with a signal pin and a VDD_SW strap moved by one track.

12 Revision 3 by Metal-only ECO
===============================

Release 2.1 made revision 3 on the routed database of release 2.0 in the
wiring layers alone. The patches, stages, configuration and checks of that
ECO are kept in the release commit e1b7fdb and run in a tree extracted from
it, and this section describes them as they stand there. Release 3.0 builds
revision 3 in full, and its tree rebuilds release 2.1 from that commit and
checks it against its digests (``make release-2.1``, Irsina-OEC Integration,
section 18). The method of section 12.4 is that of release 3.0 as well.

12.1 Start Database
-------------------

In the release commit, ``make GRADE=g900 REVISION=3`` first runs a make of
the grade alone, which builds release 2.0 at its pinned 8 layout threads and
compares the date-free GDS digest and the SHA-256 of the final DEF, the final
netlist and the synthesis netlist with releases/release-2.0.sha256, the
figures of run r15. The stages below read that database only after the
comparison passes. The same make builds release 2.0's views, which the LEF
and Liberty of 2.1 are compared with.

12.2 Patch
----------

The RTL change of the release commit is eco/rtl_revision3.patch, applied by
its make to a copy of rtl/ in build/rev3, and the netlist change is
eco/revision3_spares.patch, four spares of release 2.0 rewired by pin (run
r17). At the RTL freeze of revision 3 (commit 60bdc5f) the RTL patch was
applied to rtl/ itself. No net of 2.0's netlist means "quantity is zero"
alone, but the rejection of a zero-quantity NEW or REPLACE in revision 2 is
the AND of an op term and two zero detects, one of quantity bits 7:0 and one
of bits 23:8. The patch reads those two.

================  =========  ===================================================  ==========
Spare             Kind       Function                                             Group
================  =========  ===================================================  ==========
spare_g19_mux2    AO22x1     overfill OR quantity zero, onto the three loads of   g19
                             the overfill net
spare_g19_inv_0   INVx2      emptied compare inverted                             g19
spare_g19_aoi21   AOI21x1    emptied AND NOT quantity zero, onto the release      g19
spare_g27_mux2    AO22x1     read value bit 0 OR ID address, both taken inverted  g27
================  =========  ===================================================  ==========

Synthesis frees a record on the emptied compare alone, since an equal
quantity implies no overfill, so the overfill term alone would still free a
record of leaves 0 on a FILL of 0. The first patch, without the two middle
spares, passed the random screen and failed the equivalence on 188
registers, and a screen slot with leaves 0 and quantity 0 now rejects it.
The checks of the release commit that stand behind the patch are listed
below, each seen to fail on its bad input.

=====================  ==================================================  ============================
Target                 Check                                               Bad input
=====================  ==================================================  ============================
spare-screen           eco/eco_diff.py applies the patch to 2.0's          2.0's netlist without the
                       netlist and compares 9,213 endpoints with the       patch: 1,837 endpoints
                       synthesis of revision 3 by signature: 0 differ      differ; the patch without
                                                                           the emptied mask: 146
spare-equivalence      the equivalence tool proves the ECO's final         spare-equivalence-bad: 2.0's
                       netlist equal to the synthesis of revision 3        final netlist, not
                                                                           equivalent
spare-choice           each spare is the unused one of its kind and        a spare that is not first
                       domain that adds least wire (half-perimeter)        fails
check-spares           the spare list with the used spares and the net     spare_list_mutants.py: an
                       each drives (doc/spare_cells_2_1.csv)               unused spare that drives a
                                                                           net, and three more
=====================  ==================================================  ============================

The sign-off command compares the ECO's netlist with the synthesis of the
revision 3 copy (equiv) and with that RTL (rtl), and its frozen check holds
base layers, pins, pin order, outline and clock tree against 2.0's final DEF.

12.3 Stages
-----------

Each stage is a script of flow/ in the release commit and saves a database in
build/g900eco of its tree. In that commit the ECO stages of release 1.1 stay
as they were, since its make checks that they still give 1.1's digests.

=========  ======================  ============================================================
Stage      Script                  Work
=========  ======================  ============================================================
rewire     flow/spare_rewire.tcl   each listed spare checked unused (inputs tied, output open),
                                   loads moved onto the new nets, spare pins connected; the
                                   instance table (master, place, orientation, status) must
                                   equal the start's
route      flow/spare_route.tcl    the wires of the touched nets taken out, incremental global
                                   route, detailed route on M2 to M7; stops on any antenna or
                                   rule-check violation
finish     flow/spare_finish.tcl   no fill placed; supply, placement, rule check and chains
                                   against 2.0's, final views, extraction
gds        scripts/merge_gds.py    the GDS of the final DEF
=========  ======================  ============================================================

Twelve nets are routed again: the six start nets that the spares read or whose
loads moved, the four new nets, and the tie nets of groups g19 and g27 that
lost pins. scripts/eco_layers.py of the release commit compares the final DEF
with 2.0's: those 12 nets of 46,693 are routed differently (4 of them new), no
other net changed, and the wire statements changed on M1 to M7 only. The
supply wiring and M8 and M9 are unchanged.

=====  =======  =====
Layer  Removed  Added
=====  =======  =====
M1     31       35
M2     78       108
M3     39       87
M4     15       49
M5     14       41
M6     2        9
M7     0        1
M8     0        0
M9     0        0
=====  =======  =====

12.4 Power by Domain
--------------------

The sign-off power run of each mode lists every leaf instance of the final
layout with its internal, switching and leakage power. scripts/leakage_domains.py
reads that list, places each instance in PD_AON or PD_BANKHI and sums the
power of standard cells and macros by domain. Each instance takes the domain
that the UPF of the final netlist gives it (section 13, ``--upf``). Fill and
tap cells are in no domain and are summed on a line of their own, which holds
no power. The script also requires that the VDD pin of every instance in the
final DEF is on the power net of its domain (VDD or VDD_SW), that every
instance under u_bank_region is in PD_BANKHI and that every element of the UPF
is a component of the DEF.

PD_BANKHI holds more than the hierarchy of u_bank_region. The buffers that
placement, repair and the clock tree added on the region's nets (1,495 in run
r15, 72 of them SLVT) and the spare and tie cells of the fence sit on VDD_SW,
so they are off with the region and the UPF lists them in PD_BANKHI. The DEF
lists no supply pin of the spare cells, since they were connected pin by pin
and not as special wiring, so the spares take their domain from the UPF alone.
The domain check of section 13 compares their supply in the database.

The table below was taken with the earlier rule, by which an instance belonged
to PD_BANKHI when the centre of its cell lay inside the fence. On the first
build of revision 3 with the flow of release 2.1 (commit 60bdc5f), the func run
at TT gave the same power by domain with either rule, 0.517 mW of PD_BANKHI
leakage in 1.326 mW, and PD_BANKHI counted 2,891 instances by the UPF against
56,719 by the fence, the difference being fill and taps.

The script fails on a line it cannot parse, on a missing column, on an
instance that the layout does not place in a domain and on column sums that
differ from the power figures of the sign-off report by more than one part in
a million. The power log of the run holds no totals, so the report is the
reference. ``make leakage-domains`` runs it on the func run and on the
func_off and scan_shift runs. ``make leakage-domains-bad`` writes four bad
copies of the func list (a line cut short, the leakage column left out, an
instance renamed, 1 uW added to one macro's leakage) and passes only when each
copy is rejected.

The power by domain of release 2.0 (run r15) is listed below. Every mode was
run at the TT corner (0.70 V, 25 C), which is the corner named by the
libraries of each power log and by the sign-off report.

==========  =========  ============  ============  ============  ==========  ==========
Mode        Domain     Cell          Macro         Leakage       Internal    Switching
                       leakage (uW)  leakage (uW)  (uW)          (mW)        (mW)
==========  =========  ============  ============  ============  ==========  ==========
func        PD_AON     33.1          773.4         806.5         24.569      4.756
func        PD_BANKHI  1.3           515.6         516.9         5.249       0.310
func        total      34.5          1,289.0       1,323.5       29.817      5.067
func_off    PD_AON     31.7          773.4         805.1         25.330      6.570
func_off    PD_BANKHI  1.5           515.6         517.1         0.040       0.068
func_off    total      33.2          1,289.0       1,322.2       25.370      6.638
scan_shift  PD_AON     29.5          773.4         802.9         3.751       1.686
scan_shift  PD_BANKHI  1.2           515.6         516.8         1.236       0.174
scan_shift  total      30.7          1,289.0       1,319.7       4.986       1.860
==========  =========  ============  ============  ============  ==========  ==========

The sign-off command takes every supply as on, so its leakage in func_off
includes PD_BANKHI. With VDD_SW off, the leakage of the block in func_off is
805.1 uW, the total of 1,322.2 uW less the 517.1 uW of PD_BANKHI. The
internal and switching power that func_off still charges to PD_BANKHI comes
from region inputs that keep toggling. It is not drawn while VDD_SW is off,
and neither is the macro power estimate of 3.4 mW per bank that the sign-off
configuration adds to banks 4 to 7 in this mode.

Note that the macros carry 97 % of the leakage. The kit Liberty gives each
macro 128.9 uW whatever its size, so the leakage figures are estimates, like
the macro power of the sign-off report.

Release 2.1 (run r18) gives the same leakage in every mode, since its cells
are those of 2.0: 1.32 mW at TT, of which PD_BANKHI holds 0.517 mW, so
0.805 mW in func_off with VDD_SW off.

12.5 Timing by Class
--------------------

The endpoints of each class are listed below at SS in mode func, with the
sign-off parasitics of release 2.0 (run r15) and of release 2.1 (run r18),
by scripts/path_classes.tcl. The ECO moves the same-ID class, the completion
register and the occupancy counter, whose endpoints the new terms reach; the
worst path of the block, the action hash, is untouched.

==========================================  ================  ================  =====
Class                                       Release 2.0       Release 2.1       Depth
                                            failing, worst    failing, worst    2.1
==========================================  ================  ================  =====
Same-ID compare and newest-record select    0, +65.1          0, +53.9          23
Completion register                         0, +74.1          0, +63.1          26
Record decision and update                  0, +103.1         0, +103.0         21
Occupancy counter after the decision        0, +146.0         0, +101.1         23
Action hash                                 0, +48.3          0, +48.3          18
Bank crossbar and clamps across the fence   0, +112.3         0, +112.3         21
Into and out of the SRAMs                   0, +185.8         0, +185.8         9
Ports                                       0, +91.8          0, +91.8          4
Other (report hash)                         0, +64.3          0, +64.3          27
==========================================  ================  ================  =====

The worst same-ID endpoint of 2.1 is u_window.entry_content[1154] from
u_modify.bypass_word[0], through the emptied compare and the two spares of
its mask. The completion register's worst path runs through the same mask to
the status field of a completion slot, and the occupancy counter's through
it to the release.

13 Power Domains of the Final Netlist
=====================================

13.1 Method
-----------

The UPF of the final netlist is written from the final database by
upf/write_upf.tcl (Irsina-OEC Integration, section 13). ``make
check-domains`` runs upf/check_domains.tcl on the final database, which alone
holds the supply pins of the spare cells, with that UPF and the netlist of the
finish stage. The UPF is evaluated in a safe Tcl interpreter in which each UPF
command only records its arguments. The check stops when the UPF has no domain
of the whole scope, when another domain lists no element, when an element is
in two domains, when the database and the netlist hold different instances,
fill and taps aside, or when a domain holds no netlist instance. It then
applies the rules below to every netlist instance and every isolation signal.

=========  ===================================================================
Rule       Fails when
=========  ===================================================================
supply     a power pin of a netlist instance is not on the power net of the
           primary supply set of its UPF domain (VDD for PD_AON, VDD_SW for
           PD_BANKHI), or on no net
supply     an element of the UPF is no instance of the netlist
isolation  an isolation signal is no driven net of the database, or its driver
           is not on the power net of the isolation supply set (VDD)
isolation  a buffer or inverter between an isolation signal and a clamp, or a
           clamp that it reaches (a cell of use_interface_cell), is not on
           that net
isolation  an isolation signal reaches no clamp
=========  ===================================================================

Each failure is printed on a line of its own, the first 20 of each rule, with
a count for each rule. The check ends with the line ``check_domains: PASS``,
or ``check_domains: FAIL`` and exit status 1. The database is read by the
layout tool, so the check runs there.

13.2 Bad Inputs
---------------

tests/cases/domain_faults.tcl writes two bad inputs from the final database
and its UPF. Each target passes only when the check fails, names the planted
instance on a supply line and counts exactly one supply failure.
check-domains-bad runs both.

========================  ====================================================
Target                    Bad input
========================  ====================================================
check-domains-bad-supply  copy of the database with the VDD pin of the first
                          always-on clamp in name order on VDD_SW
check-domains-bad-upf     copy of the UPF without the first buffer of PD_BANKHI,
                          off the clock tree and outside the hierarchy of
                          u_bank_region, whose loads all lie in that hierarchy
========================  ====================================================

13.3 Results
------------

The check was first run on a build of revision 3 with the flow of release
2.1 (commit 60bdc5f), with the UPF written for its netlist. Every instance was
on the power net of its domain, but the isolation rule failed.

::

  check_domains: isolation ISO_BANKHI _20955_: 512 clamps through 82 buffers
  check_domains: isolation FAIL 82 enable cells or clamps off the isolation supply

The 82 buffers and inverters between _20955_ and the 512 read-data clamps lay
in the fence on VDD_SW, so with VDD_SW off these clamp enables float and the
clamps no longer hold their outputs at 0. The layout flow of releases 1.1 to
2.1 put a cell that placement or repair added in the region when every load
that it drives is a region cell or a clamp input (flow/region_supply.tcl),
and it counted the enable pin of a clamp as a clamp input. The final layouts
of releases 1.1 and 2.0 (and so 2.1) have 72 and 28 such cells driving clamp
enable pins directly. The flow now counts only the data input of a clamp as
a region load, so the enable tree stays always-on outside the fence. It finds
that input from the netlist, never by pin name (section 13.4).
On the final layout of release 3.0 (run r20) the check printed the following
lines. The scan clamp is enabled by _09530_ directly.

::

  check_domains: 45896 netlist instances (PD_AON 43284, PD_BANKHI 2612), 246975 fill and tap cells left out
  check_domains: supply PASS every instance on the power net of its domain
  check_domains: isolation ISO_BANKHI _20955_: 512 clamps through 29 buffers
  check_domains: isolation ISO_BANKHI_2 _09530_: 1 clamps through 0 buffers
  check_domains: isolation PASS every enable cell and clamp on the isolation supply

The bad inputs are listed below with their results.

========================  ======  ============================================
Target                    Result  Failure seen
========================  ======  ============================================
check-domains-bad-supply  passes  u_read_mux.g_bank[0].g_bit[0].u_clamp.u_and
                                  in PD_AON with its VDD pin on VDD_SW, 1
                                  supply failure; the isolation rule names the
                                  clamp as well
check-domains-bad-upf     passes  hold9418 in PD_AON with its VDD pin on
                                  VDD_SW, 1 supply failure
========================  ======  ============================================

The UPF of the RTL, which releases 1.1, 2.0 and 2.1 handed off, read against
the same database, gives a supply failure for every instance on VDD_SW and
for the element u_bank_region, which is no netlist instance, and the check
stops because PD_BANKHI holds no netlist instance.

13.4 Region Assignment of New Cells
-----------------------------------

Each stage that adds cells (global and detailed placement, scan stitching,
clock tree and routing, after each round of repair) assigns every new cell by
assign_new_cells in flow/region_supply.tcl. A new cell joins PD_BANKHI when
every load that it drives is a region cell or the data input of a clamp, and
stays always-on otherwise. Timing repair may swap the two inputs of a clamp,
so the data input is found from the netlist: each clamp input is traced back
through buffers and inverters to the cell that drives it, the input that a
region cell drives is the data input and the other the enable, and a clamp
with any other pair stops the flow. The power intent writer finds the
isolation signal the same way (Irsina-OEC Integration, section 13.2).

``make GRADE=g900 check-region-assign`` runs tests/cases/region_assign.tcl
on the placed database of the 8-bank part. It swaps the inputs of two clamps
that share an enable net, so that the enable is on pin A, and adds a buffer
on that enable driving only those clamps and one on the data input of one of
them; it adds the same two buffers at two clamps that keep their pins. The
enable buffers must stay always-on and the data buffers join the region.
``make GRADE=g900 check-region-assign-bad`` runs the same test with
tests/cases/region_assign_by_pin_name.tcl, which brings back the rule that
took pin A for a clamp's data input; it must put both buffers of the swapped
clamps on the wrong side. The lines below are from run r29, the check and
then its bad input.

::

  region_assign: 513 clamps, data input on A 513, on B 0
  region_assign: swapped_enable buffer is always-on, as it must be
  region_assign: swapped_data buffer is region, as it must be
  region_assign: plain_enable buffer is always-on, as it must be
  region_assign: plain_data buffer is region, as it must be
  region_assign: PASS every new buffer on its side

  region_assign: swapped_enable buffer is region, not always-on
  region_assign: swapped_data buffer is always-on, not region

No clamp of the final layout of run r29 has its inputs swapped (513 clamps,
data input on pin A at every stage from detailed placement to the final
database).

14 The 4-Bank Derivative
========================

14.1 Checks That Apply
----------------------

``make GRADE=b4 own-checks`` runs the checks below on oec_top_b4, each with
its bad input, from the derivative's own benches, layout and settings. Every
one passed on the layout of run r22, and every bad input failed with the
message listed.

===================  =================================================  =================================================
Check                Result at run r22                                  Bad input and failure seen
===================  =================================================  =================================================
Reset from an        a write of 8 banks is refused with reason 4        tx_tuser left out of reset: unknown control
unknown start        (CFG_STATUS 00000404), the ports open, and no      output tx_tuser
                     control output is unknown over 639 clk and 80
                     ring_clk cycles
MBIST                seven runs over the six macros: a clean run, and   a stuck cell in bank 2 with no failure
                     a stuck cell in banks 0 to 3 and in each symbol    expected; the symbol halves renumbered 4 and 5
                     half, each reported under its number (0 to 3, 8,   in a copy of the RTL: macro 5 reported where 9
                     9); bank 3 after a refused request for 8 banks     was expected
Scan shift           eight always-on chains of the final netlist        the flop at place 600 of chain 3 dropped:
                     (1,021 to 1,022 clk flops on chains 0 to 5 and 7,  chain 3 alone fails
                     1,006 ring_clk flops on chain 6), for
                     test_iso_en 0 and 1
Clock skew           clk spread 32.7 ps, port registers -12.9 to        u_cpl_build.slot_valid[0] clocked late, +235.0
                     +18.2 ps (limit 62.5 ps); ring_clk spread 7.8 ps   ps from the mean
Floorplan            52.9 %, 1.202:1, macros, halos, keep-out, pins in  twelve bad DEFs, a cell in the keep-out, two
                     oec_top's order, power layers, twelve pads, eight  swapped host pins, a pin on the east edge and a
                     always-on chains                                   square outline among them
Pin order            597 pins on their edges and in release 3.0's       two north pins swapped: order differs from
                     order                                              place 40
Bump map             the map of the grid equals                         the VDD strap under the first pad moved one
                     signoff/oec_top_b4.bumps.toml                      track
Spare cells          29 groups, 406 spares and 29 ties, all in          an output loaded, an input on a design net, an
                     PD_AON, equal to doc/spare_cells_b4.csv            input open, the spare flop on a chain
Vt share             0.8 % SLVT in PD_AON                               the two SLVT cases of section 11.3
Equivalence          final and synthesis netlists equal to the RTL      cpl_tvalid inverted in a copy of the netlist:
                                                                        not equivalent at that output
Ring pair            two oec_top_b4 copies in series on the ring        the parallel ring caught by the series assertion
===================  =================================================  =================================================

14.2 Checks With No Object
--------------------------

The derivative has no switched region, so the checks that belong to it have
no object. The isolation simulation of section 3 and its netlist form, the
domain check of section 13, the fence checks of the floorplan check and the
leakage by domain each print one line saying so for GRADE=b4 and succeed.
The four-state check with the region off has no object either: no domain is
ever off, and the reset check above covers the four-state start of every
always-on net.

14.3 Pin Order Against Release 3.0
----------------------------------

The derivative takes oec_top's place on the chip's wiring, so every signal
pin must keep its edge and its order along that edge. ``make GRADE=b4
check-pin-order`` (scripts/pin_order.py) holds this target. It takes the
edge of every signal pin from the die edge that its shape touches and the
order along that edge, and compares both with the 8-bank final DEF as the
tree builds it, whose pins are those of releases 1.1 to 5.0. The check runs in ``make GRADE=b4 signoff``, in CI and in
the release run, with three bad inputs that must fail: two north pins that
trade names, a missing reference DEF, and a reference cut short so that it
holds no UNITS or DIEAREA statement.

The sign-off configuration has no [frozen] table. The command's frozen check
compares a fix or an ECO with its own start database or netlist, and the
derivative is a new design with another top and no start. Release 3.0's
final DEF is not its start, so pin order against it is a target of the
plan that the command does not measure. Releases up to 4.0 held it in a
[frozen] table with release 3.0's DEF as the start, where the check stopped
on the other top name (runs r22 to r24). Release 4.1 removed the table and
its pending row, and no copy of that DEF under another design name serves
as a start.
