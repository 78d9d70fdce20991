.. ============================================================================
.. design_review.rst  Review findings on the plan and their cover
.. ============================================================================

=============================
Irsina-OEC Design Review
=============================

1 First Review
==============

The plan was reviewed before any design work against the requirements alone.
Each finding below was fixed in the plan, and the specification carries the
fix. The last column names the test or run that covers it, and section 7 gives
the present outcome of each.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 32 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Merge decided hit and free on the word of the operation still in modify. A fill to zero followed by a replace sent the replace, two new orders one cycle apart took one free word, and a freed word was missed.
     - high
     - Merge selects and compares only. Modify decides on the bypassed word, and an insert's tag is forwarded from the merge register.
     - pipeline model; bench review (new orders one cycle apart on one free word, fill to zero then replace, freeing report then new order)
   * - R2
     - TX and completion outputs had no buffer, so a wait at issue or one cycle of tx_tready low overwrote a beat, and the action interval came out near 3.17 cycles.
     - high
     - TX buffer of 3 messages, completion buffer of 4, credit taken at issue, buffer head is the output register.
     - bench backpressure; bench workload (interval at most 3.0)
   * - R3
     - Superseded entries had no retirement rule, so same-ID traffic at full rate locked the window or ran at 4 cycles per operation.
     - medium
     - Retire an entry once a younger one holds its word; only the youngest is written.
     - pipeline model; bench review (action and report alternation on one ID)
   * - R4
     - A change applied when the window was empty missed operations hashed with the old seed, and steady reports kept the window from ever emptying.
     - medium
     - Intake stops, hashed operations drain, the change is applied and read back.
     - bench config; bench review
   * - R5
     - Both streams on one bank pair with one write bus gave 0.5 operations per cycle against 0.667.
     - high
     - Two write buses, even and odd banks; W set from a one-pair bench run in 8-bank and 4-bank operation.
     - bench pair8 and pair4
   * - R6
     - The clamp enable came from a configuration copy that rst_n cleared, so a core reset with the region off opened the clamps; a ring reset stopped a live region.
     - high
     - One core-domain sequencer drives clamps, region clock and reset, safe from the first cycle of reset.
     - isolation simulation with a core reset while the region is off; bench ring_reset
   * - R7
     - A bare toggle crossing lost step when one side alone was reset: the ports stayed closed, defaults reached the core, occupancy read 0 with orders present.
     - high
     - Request and acknowledge in each direction, each side sees the other's reset, the ring side reads the core's values back.
     - bench review; bench core_reset; bench ring_reset
   * - R8
     - The power sequence had no acknowledge, the region reset acted after the clock stopped, banks 4 to 7 came up uncleared, raising the count stranded records.
     - high
     - Sequencer with refusals, reset held with the clock running, clear of banks 4 to 7 before the clamps open.
     - bench power; isolation simulation of power-up from an unknown region
   * - R9
     - act_tready fell one edge after rst_n, RX had no resync after reset or a bad length, a ring node released mid-frame parsed payload.
     - high
     - Ready gated by the asynchronously asserted reset; tlast and tuser resync the aligner; ring nodes parse from the first frame after idle.
     - bench core_reset; bench rxpack; bench ring_reset
   * - R10
     - Outer macro columns touched the core edge, the fence was too narrow, and the keep-out left no room for two macros.
     - medium
     - Columns moved in by 4 um, fence 60 um wide, keep-out 25 um, core at least 209 um tall.
     - floorplan check script in CI
   * - R11
     - Power straps on M5 and M6 appeared to break the layer rule.
     - medium
     - No change: M8 and M9 carry the primary distribution, M5 is the lowest mesh as the power-grid reference asks.
     - grid check in the floorplan script; routing top layer M7 in sign-off
   * - R12
     - The checkerboard phase was open, and one phase put a VDD_SW pad across the fence edge.
     - medium
     - VDD at (20 um, 20 um); only a pad wholly over the fence carries VDD_SW.
     - bump map script; IR run with the bumps as sources

2 Second Review
===============

A second review of the plan found the cases below. Each holds for the plan, and
each is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 32 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A configuration change with a report partly received deadlocked: the drain waited for the report, whose last beat could not be accepted during the drain.
     - high
     - A partial report is not part of the drain; its hash is recomputed from the held ID.
     - bench config
   * - S2
     - Counters checked only before the drain let a late new order land in bank 4 and be lost when the region switched off.
     - high
     - Counters are checked again after the drain, before the change is applied.
     - bench power
   * - S3
     - After a core reset the aligner dropped up to the next tlast, which lost the first complete packet.
     - medium
     - rx_tuser marks a packet's first beat; after a reset the aligner drops beats until one carries it.
     - bench rxpack
   * - S4
     - An entry retired when a younger operation merged on its word, even if that operation was rejected or took the other candidate, which lost a fill.
     - high
     - An entry retires only when a younger operation has left modify having written the same word.
     - pipeline model (first form fails, rule 4 passes); bench review
   * - S5
     - A core reset in mid-message left the scheduler's packet open, and the next message was appended to it.
     - medium
     - tx_tuser marks a message's first beat; the receiver drops an unfinished message on it.
     - bench core_reset
   * - S6
     - A core reset shorter than a ring_clk period could be missed by the ring side, which left the ports closed.
     - high
     - The core's reset flag is set in reset and held until the ring side acknowledges it.
     - bench core_reset (4-cycle reset)

3 Review of Later Changes
=========================

The changes made after the first synthesis were reviewed in the same way, by
working concrete cases through them: the start marks on TX and RX, the hash
with adders, the synchronous assertion of both resets, the refined retirement
and drain rules, the narrower core, W = 12, the combinational response bit of
the ring node and the flow's case analysis on test_mode. The faults found are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 32 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - C1
     - W = 12 was set to come nearest the instance estimate, and the 53 % outline rests on its cells. At W = 8 the width bound of the floorplan would hold the core at 51.3 %.
     - medium
     - No change of W, which the estimate sets within 6 to 12. The dependence is written into the specification, section 11.1.
     - floorplan check script on each landing; run r01
   * - C2
     - An rst_n pulse shorter than a clock period can close the port on an edge that the synchronizer never samples, so an action is taken twice.
     - medium
     - Minimum assertion of 3 cycles of its clock for each reset, stated in the interface.
     - bench core_reset asserts rst_n for at least 3 cycles; bench ring_reset likewise
   * - C3
     - At power-up with clk stopped the clamps are open onto the unpowered region until the third clk edge.
     - low
     - None in the design. The always-on logic is in the same unknown state until that reset, and the specification requires 3 clk cycles of rst_n with clk running.
     - isolation check from reset onward
   * - C4
     - The flow's case analysis on test_mode was justified by timing in scan_shift, where test_mode is also held.
     - low
     - Reason corrected: test_mode is static and held in every mode.
     - early sign-off run, all modes
   * - C5
     - A frame of the wrong length is changed as it passes, though the interface said it was forwarded unchanged.
     - low
     - Interface corrected: such a frame is changed and never executed, and the master discards it.
     - bench ring_reset (reset mid-frame)
   * - C6
     - A core reset drops tx_tvalid and cpl_tvalid without a handshake, which the interface did not state.
     - low
     - Interface states the AXI4-Stream reset exception and the receiver's tx_tuser rule.
     - bench core_reset

The review found the rest sound, among it the hash (even pairs, independent
candidates on 2^20 IDs), the retirement and drain rules in the RTL, the bump
map with the narrower core (the nearest VDD pad edge is 1.46 um from the fence
edge), and the 1.97 ns budget of the ring response bit.

4 Review of Revision 2
======================

Revision 2 rejects a NEW or REPLACE of quantity 0 with BAD_QTY and changes the
block identifier. It is made as an ECO on the routed database of release 1.0.
The change was reviewed by working concrete cases through the outcome table,
the pipeline and the ECO plan. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 32 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - Q1
     - With the quantity checked after the record state, a NEW of quantity 0 on an ID whose ACK_CANCEL is in flight completes DUPLICATE_ID or BAD_QTY, depending on the free order between the two streams.
     - medium
     - The quantity is checked first, so a zero-quantity NEW or REPLACE completes BAD_QTY in every order. Interface, section 7.3.
     - bench review, zero-quantity cases 1 to 10 and 13 to 17 (Irsina-OEC Verification, section 4.4); bench random
   * - Q2
     - A rejected zero-quantity REPLACE between two accepted operations on its ID at full rate must leave the window's newest record to the operation before it, or the one after it sees a record that was never written.
     - medium
     - None in the design: a rejected action writes no window entry and no word. The case is tested.
     - bench review, zero-quantity cases 11 and 12 (Irsina-OEC Verification, section 4.4)
   * - Q3
     - Release 1.0 has no spare cells, so the change cannot be made in the metal layers alone.
     - low
     - All-layer ECO: new cells placed in free sites, no start cell moved, every layer may change. Stated in the ECO record.
     - frozen check of the ECO sign-off run

5 Review of Release 1.0
=======================

Release 1.0 was reviewed after its hand-off. The findings below are covered
in revision 2 or, where they need a full build, listed for it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 32 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - P1
     - With the test enable of u_region_clock_gate stuck at 1, the always-on gate drives a running clock into the region while the sequencer is OFF, which spends always-on power and drives an unpowered domain's inputs, and no test failed.
     - medium
     - RTL assertions that the region clock has no edge unless the gate's enable or scan_en was high, and none while the sequencer is OFF unless scan_en is high, core reset included, and a probe bench bound onto the gate cell. The gate's enable resets to 0 from release 5.1, since it ran the region clock through every core reset.
     - faults region_clock_test_enable and region_clock_in_reset (main bench); mutant 25 (probe bench)
   * - P2
     - Two copies in series form a path through both ring decodes that the chip had no constraint for, and a false path needs a proof.
     - medium
     - The chip's SDC lines declare it false (Irsina-OEC Integration, section 7), and a two-copy bench asserts that it is never sensitized.
     - check-ring-pair, check-ring-pair-bad, check-ring-sdc, check-ring-sdc-bad
   * - P3
     - The SRAM clock of u_lane3 arrives about 90 ps ahead of lanes 0 to 2, because the tap choice scored an early miss like a late one and took the root net.
     - low
     - Every path of the macro meets (smallest slack 93.2 ps). The tap rule is bounded for the next full build; the ECO keeps the released tree.
     - macro-clock-paths (Irsina-OEC Simulation and Layout Checks, section 8.3)

6 Review of Release 1.1 and of the Speed Grade
==============================================

Release 1.1 was reviewed after its hand-off (V1 to V4), and the plan of the
0.9 GHz speed grade before any work on it (G1 to G5). Each finding is covered
in the grade, release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 32 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - V1
     - Run r12 says the ECO's route ended with one violation by the router's check as in release 1.0, and run r08 says no router violation.
     - medium
     - Both releases carry one M2 end-of-line marker at the fence top, which the router left out of its own report and the route stage let through. The rail end is pulled back in the power grid, and the route stage stops on any violation of the rule check (Irsina-OEC Simulation and Layout Checks, section 11.6).
     - run r14: rule check 0 after detailed routing and at the finish stage
   * - V2
     - The record of run r12 is titled R11.
     - low
     - Title corrected.
     - record of run r12
   * - V3
     - The worst path moved from the action hash (+53.6 ps, 1.0) to the occupancy counter through the ECO gate (+30.4 ps, 1.1).
     - medium
     - Both are classes of the grade's plan, judged before and after.
     - path classes of runs r13 and r14 (Irsina-OEC Simulation and Layout Checks, sections 11.1 and 11.7)
   * - V4
     - The Vt check counted fillers, taps and macros in the total, which made no difference at 0 % SLVT and does with SLVT in repair.
     - high
     - Logic cells only, in total and by domain.
     - check-vt with two bad inputs and a good one with SLVT fillers
   * - G1
     - Same outline with sizing and RTL fixes but no area budget: the floorplan check's 53 % plus or minus 1 % leaves about 380 um2 of cell growth.
     - high
     - Area budget of the synthesized scan netlist stated; threshold voltage before sizing and RTL; no RTL fix was needed.
     - floorplan check of the grade in CI; synthesized cell area beside 1.1's in the record of run r14
   * - G2
     - The Vt check counts macros, taps and fillers, and fillers come in an SLVT flavour, so the share could pass at 32 % with far more of the logic on SLVT.
     - high
     - Share of SLVT logic cells over logic cells, in total and by domain.
     - check-vt fails on the bad input with SLVT hidden by fillers; share of the final layout in the record of run r14
   * - G3
     - A plan from a placed run can't see what SLVT and skew recover, and the plan named the wrong 1.0 path.
     - high
     - Plan from a run through the tree and its repair with propagated clocks, the bounded tap rule and SLVT allowed; action hash and occupancy counter as separate classes.
     - run r13 and the classes of run r14 (Irsina-OEC Simulation and Layout Checks, sections 11.1 and 11.7)
   * - G4
     - Letting the fence move contradicts a LEF with the same pins, since the LEF carries the M8/M9 straps as pins and the bumps over the fence are VDD_SW's.
     - high
     - Fence box, macros and M8/M9 grid of 1.1 kept.
     - check-lef-grade (fails on a moved signal pin and a moved VDD_SW strap), check-bumps and check-bumps-bad, frozen check of pins, pin order and outline against 1.1
   * - G5
     - The design file, constraints and power configurations carry 1.25 ns, so the grade's bench, gate simulations and power runs would run at 0.8 GHz and pass.
     - high
     - The grade's own design file, period file and power configurations; 1.1's unchanged in period; 1.1 rebuilt from e6d73d9 and checked against committed digests before the flow changed.
     - sign-off bench and power runs of the grade at +period_ns=1.111; make release-1.1 in the release run of run r14

7 Review of Release 2.0 and of Revision 3
==========================================

Release 2.0 was reviewed after its hand-off (W1 to W5), and the plan of
revision 3 by a metal-only ECO before any work on it (E1 to E5). Each
finding is covered in release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 32 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - W1
     - In run r15, make GRADE=g900 macro-clock-paths failed and was fixed in a later commit, and the SRAM clock table came from run r14.
     - medium
     - Every step of the release run of 2.1 must pass in that run.
     - release run of 2.1
   * - W2
     - make built at 4 layout threads and release 2.0 at 8, so a plain make of the grade did not repeat run r15.
     - high
     - The grade pins 8 layout threads, and the digests of run r15 are committed (releases/release-2.0.sha256).
     - make GRADE=g900 release-2.0 in run r16 and in the release run of 2.1
   * - W3
     - func_off's leakage includes PD_BANKHI, because the sign-off power run takes every supply as on.
     - medium
     - Power by domain of every mode from the sign-off report's instance list, and func_off's leakage without PD_BANKHI as a figure of the project.
     - make leakage-domains, with four bad reports in leakage-domains-bad
   * - W4
     - One tap cell and two fillers of the top fence row reach 9 nm into the M1 keep-out obstruction, and no check lists it.
     - medium
     - The floorplan check finds any cell shape inside a keep-out obstruction and lists these three as known misses of releases 1.1, 2.0 and 2.1. The integration rules keep chip M1 out of the box. They are base layers, so 2.1 keeps them; the next full build fixes them.
     - check-floorplan on the final layout, with two bad final DEFs
   * - W5
     - The checks document gives the skew limits at 1,250 ps only.
     - low
     - Limits at 1,111 ps beside them.
     - Irsina-OEC Simulation and Layout Checks, section 8.1
   * - E1
     - The ECO's configuration must include a locked limits file of its own, and none existed; the ECO had no targets of its own.
     - high
     - Locked limits with the grade's limits and goals of zero cells added, removed, resized and moved. The bench patch is written from the specification by someone other than the RTL patch's author.
     - signoff lock; the four figures at 0 in the ECO's sign-off
   * - E2
     - A plain make built 2.0 at 4 threads, so its rebuild was not run r15's layout; 1.1's ECO stages remove and place fill, create cells and route from a repair database.
     - high
     - 2.0 rebuilt at 8 threads and checked against r15's digests, committed first. New metal-only stages in files of their own: rewire spares by pin, incremental route, finish without fill.
     - digest check of the 2.0 rebuild in the release run; frozen base_layers
   * - E3
     - Bit 0 of the ID has no term in 2.0's netlist; a spare tied to 1 would set bit 0 of every ring read.
     - medium
     - Bit 0 of the read value is ORed with 2.0's decode of the ID address.
     - the bench reads the ID and every other register over the ring; faults block_id_revision2 and read_bit0_set
   * - E4
     - ACK_REPLACE may write leaves 0, and revision 2 frees such a LIVE record on a FILL of 0; a patch of keep and result code alone would leave the occupancy counter decremented.
     - medium
     - The overfill condition takes the zero term. In 2.0's netlist the release follows the equal compare alone, so the patch masks that compare too.
     - directed case with leaves 0 and a read of the occupancy counters; fault fill0_frees_empty_record; equivalence
   * - E5
     - The plan judged the change against the occupancy class, but its endpoints are in the same-ID class, the completion register and the decision class.
     - medium
     - The planned gates were timed on 2.0's database before the patch was committed, and an existing zero-quantity net was looked for first.
     - worst path through the ECO gates and each class's worst before and after, at SS

8 Review of Release 2.1 and of Release 3.0
==========================================

Release 2.1 was reviewed after its hand-off (P1 to P3), and the plan of
release 3.0 before any work on it (N1 to N6). P4 was found in the work on
3.0 by the domain check, and is listed with them. Each finding is covered in
release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 32 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - P1
     - The UPF view of every release is the RTL's. Its PD_BANKHI element u_bank_region and isolation signal u_control/u_region_seq/clamp_n are no objects of the flat hand-off netlist, whose region holds some 1,500 cells without that prefix, so a power-aware tool finds an empty domain and always-on cells on VDD_SW.
     - high
     - 3.0's UPF view is written for the flat netlist from the flow's domain assignment; the mismatch stays open for 1.1, 2.0 and 2.1.
     - check-domains and its two bad inputs; the integration notes list the older releases
   * - P2
     - The release clones of runs r18 and r19 had no lock beside them, so the lock check of the sign-off was not applicable there.
     - medium
     - The release clone of 3.0 sits beside the project, so the lock is found.
     - release run of 3.0, lock check applicable in both sign-offs
   * - P3
     - 2.0's and 2.1's macro rings carry 1.200 mA a side on M5 (0.600 um) and 1.088 mA on M6 (0.544 um) at 2 mA per um, under the 1.214 mA that 3.4 mW gives a bank at 0.70 V.
     - medium
     - Rings sized from the sign-off macro power of the configuration they are built for; open for 2.0 and 2.1.
     - the pdn stage's guard at 3.4 and 1.7 mW, seen to fail with the old widths; widths in the floorplan document
   * - P4
     - A buffer that drives a clamp's enable joined the region, since any clamp input counted as a region load. The final layouts of 1.1 and 2.0 hold 72 and 28 such buffers on VDD_SW (2.1 those of 2.0), so with VDD_SW off those clamps have no defined enable. The netlist isolation check took the region by its name prefix and forced the clamp inputs, so it could not see them.
     - high
     - A clamp counts as a region load only at its data pin, so the enable tree stays always-on; the domain check requires every enable cell and clamp on the isolation supply. Open for 1.1, 2.0 and 2.1.
     - check-domains on 3.0; the netlist isolation check with membership from the UPF
   * - N1
     - The lock held revision 2's testbench; once tb/ takes the bench patch, the lock check fails in CI and in both sign-offs.
     - high
     - The lock holds revision 3's bench, and folding the patches into rtl/ and tb/ is the first landing.
     - signoff lock and CI's lock check; tb/ equal to 2.1's revision 3 copy
   * - N2
     - signoff/oec_top.toml judged 1.1's ECO layout with a frozen table against 1.0 that keeps placement and clock tree, and the in-tree 1.1 build's checks compare with rtl/, which becomes revision 3.
     - high
     - Both configurations read the full build's layout and hold pins, pin order and outline against 1.1's rebuilt DEF; 1.1, 2.0 and 2.1 are rebuilt only from their release commits.
     - both sign-offs on the one layout; rebuilds of 1.1, 2.0 and 2.1 against their digests in the release run
   * - N3
     - A UPF over every VDD_SW instance names fill and taps that the netlist leaves out, the RTL's isolation signal is a hierarchical path, the final DEF lists no supply pin of the spares, and a check against the DEF the file was written from cannot fail.
     - medium
     - The UPF lists netlist instances only, names the enable by its flat nets, and is checked against the VDD connection of each instance in the routed database.
     - check-domains passes on 3.0 and fails on an always-on clamp on VDD_SW and on a region buffer left out of the UPF
   * - N4
     - Both configurations planted faults into rtl/ whose ID fault expects 32'h4F454302, and 2.1's seven faults patched build/rev3, which 3.0 no longer makes.
     - medium
     - Both configurations take revision 3's fourteen faults rebased onto rtl/.
     - faults check of both sign-offs, every fault applied and caught
   * - N5
     - make passed the three known keep-out shapes to the floorplan check, so a clean 3.0 layout would fail on a listed shape not found, and an empty list crashed its bad-input script.
     - medium
     - 3.0's floorplan check runs with no known miss; the shapes live in the release commits of 1.1, 2.0 and 2.1.
     - check-floorplan on 3.0's final DEF passes and fails on bad DEFs with a cell in and under the keep-out
   * - N6
     - The rings were sized for 3.0 mW, and the ring guard read that figure for both grades.
     - medium
     - Rings sized from the macro power of the configuration they are built for, and the guard reads the same limits file as the sign-off.
     - the pdn stage's guard at 3.4 and 1.7 mW; ring widths in the floorplan document

9 Review of the 4-Bank Derivative
=================================

The plan of the derivative oec_top_b4 was reviewed before any work on it
(D1 to D5). Each finding is covered in release 4.0.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 32 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - D1
     - The lock held revision 3's testbench, whose top instantiates oec_top and whose model accepts 4 or 8 banks. A bench that takes the fitted bank count changes the bench and the model, so the lock check would fail in continuous integration and in every configuration, and a separate bench for the derivative would copy some 4,000 lines.
     - high
     - The lock no longer holds the testbench. One bench takes the fitted bank count and the top it drives from one define, and on the 8-bank part every test of revision 3 keeps its checks.
     - signoff lock; the 8-bank runs give 3.0's figures, coverage and 14 caught faults; the diff of tb/ against 3.0 in the run record
   * - D2
     - Synthesis keeps every register and every clamp, so the region cannot be tied off by a parameter, and a generate block around the region sequencer renames it in the 8-bank netlist. Release 3.0's digests would then fail, and both 8-bank configurations would judge a layout that was never closed (3.0 met 0.9 GHz by +15.6 ps).
     - high
     - Every file that the 8-bank build reads stays unchanged or elaborates byte for byte alike. The derivative has its own top, package and units, listed only in its design file.
     - the 8-bank synthesis digest in continuous integration on every landing; make release-3.0 on the tree's build in the release run
   * - D3
     - An outline of about 138 um leaves a 23 um centre strip between two bank pairs (2 x 57.44 um), narrower than one symbol macro with halos (24.72 um), and 3.0's width rule would give 164 um and 37 % utilization. The estimate of 5,000 um2 of cells was also low, since release 1.0 had 5,979 um2 of scan cells, 431 um2 of them in the fence.
     - medium
     - The core is sized at 53 % of the first synthesis's scan netlist at 1.2:1, with the symbol pair in a south band (50 um with halos) and the bank columns above it, below the keep-out. The floorplan document derives it.
     - floorplan check (utilization, halos, keep-out, pins) and placement overflow of the derivative
   * - D4
     - The plan counted the four-state checks among the region's and dropped the reset four-state check and the MBIST simulation, which the requirements ask for. The reset bench waits for 8 banks and the sequencer ON, which the derivative never reaches.
     - medium
     - The reset check runs with a refused request for 8 banks, and MBIST runs over the six macros with their numbering stated. Only the checks of the region off have no object.
     - the derivative's simulation checks and their bad inputs
   * - D5
     - A request for 8 banks in flight at a core reset is sent again in the reset image. INIT_CLEAR then requests a power-up and waits for the sequencer's done, which the derivative lacks, so act_tready and rx_tready never rise. Refusing the whole image would drop the seeds and session fields too.
     - medium
     - 8 banks is refused at the image's check as on a ring write, the reset path never waits for a power-up, and the interface document lists the fields of such an image that apply.
     - bench case: BANKS = 8 written, rst_n asserted before the reply, then the ports open with refusal 4 and the image's other fields applied

10 Review of Release 5.0
========================

The plan of release 5.0 (the TX buffer kept off tx_tready, the hash classes
and the clock tree's SRAM taps, for a worst setup slack of at least +40 ps at
1.111 ns, with all three configurations laid out again) was reviewed before
any work on it (T1 to T5). Each finding is covered in release 5.0.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 32 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - T1
     - At full rate, message A's last beat leaves in the cycle that B is pushed, with nothing stored behind A. Release 3.0 loads B into its head slot in that cycle, so B's first beat is on the port the next cycle. A bypass only for an empty buffer would put B on the port one cycle late, each three-beat message would take four cycles, the credits would stop issue and the action interval would rise above 3.0.
     - high
     - A push goes straight into the beat register in both of 3.0's same-cycle cases, an empty buffer and a last beat leaving with nothing stored behind it. The select comes from registers, and tx_tready stays an enable only.
     - the workload run gives 3.0 / 3.0 and latencies of 7; the TX FIFO testbench compares first-beat cycles with 3.0's unit at full rate; a planted fault removes the bypass
   * - T2
     - No planted fault patched oec_tx_build.sv, and the random mutant draw can miss the rewritten unit, so nothing would show that the main bench catches a defect of the buffer. New RTL also gives a new mutant draw.
     - medium
     - Four planted faults of the buffer in all three configurations, and a unit testbench against a queue of expected messages, seen to fail on bad units. The mutant bars are the releases' (28 of 30 and 19 of 20 on the 8-bank part, 29 of 30 and 20 of 20 on the derivative).
     - faults check of each configuration; make tx-fifo-bench-bad
   * - T3
     - The target is judged by the sign-off, but the classes were ranked by the flow's timing, which reads about 6 ps kinder (flow +21.5 ps, sign-off +15.6 ps on 3.0), so a class near +40 ps in the flow could fall below at sign-off without being a listed cause.
     - medium
     - The target is the sign-off's worst slack at SS in func and func_off, and the class table is built on the sign-off's SS parasitics before and after.
     - the before table gives +15.6 ps as its worst; the after table gives every class in both modes
   * - T4
     - The action hash class ends in u_act_in, in the adder depth from the action and configuration registers to the hashed register. A hash-to-bank distance or a shorter SRAM clock lead lies on none of these paths, and cutting the lead would cost hold at the macro inputs at FF.
     - medium
     - The moves are sizing, Vt, placement of the unit and a restructured hash with no added cycle. The macro clock lead stays.
     - path classes before and after on the u_act_in endpoints; hold at FF on the macro input pins
   * - T5
     - CI compared the tree's 8-bank synthesis with 3.0's digest, so it would fail on the first landing of the new buffer, and no 5.0 digest exists to compare with until the release.
     - medium
     - The first landing that changes the 8-bank synthesis takes the 3.0 comparison out of CI, and releases 3.0 and 4.1 are rebuilt from their commits. The 5.0 digest check and its bad input join CI in the release commit.
     - CI passes on that landing; at the release commit the 5.0 check passes and its bad input fails

11 Outcome
==========

The outcome of each cover at the release run r12 of release 1.1 (commit e6d73d9), of the rows of section 6 at the runs of release 2.0, of the rows of section 7 at the runs of release 2.1, of the rows of section 8 at runs r20 and r21 of release 3.0, of the rows of section 9 at runs r22 and r23 of release 4.0, and of the rows of section 10 at runs r27 and r28 of release 5.0, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 60

   * - ID
     - Outcome
   * - R1, R3, S4
     - pass: the pipeline model finds no fault under rule 4 and shows the
       first retirement rule losing a record; bench review and random pass
   * - R2, R5
     - pass: bench backpressure, pair8 and pair4 pass; intervals 3.0 in the
       workload and both one-pair runs
   * - R4, S1, S2
     - pass: bench config and power pass, including the half-received
       report and the late order; the pipeline model's drain run passes
   * - R6, R8
     - pass: the isolation check passes with a core reset while the region
       is off and with a power-up from an unknown region; bench power passes
   * - R7, R9, S3, S5, S6, C2, C5, C6
     - pass: bench core_reset, ring_reset and rxpack pass
   * - R10, R11, C1
     - pass: the floorplan check passes on every landing
   * - R12
     - pass: the bump map script finds no straddling pad; worst IR drop
       1.59 % (VSS) in func with the bumps as sources
   * - C3, C4
     - no test: a change of wording and a rule of use, as section 3 says
   * - Q1, Q2
     - pass: bench review passes with its 17 zero-quantity cases, bench random
       with 51 zero-quantity rejections; the cases fail on revision 1
   * - Q3
     - pass: the frozen check finds 25 cells added and none moved, removed or
       resized; every layer from the devices to M7 changed
   * - P1
     - pass: the fault region_clock_test_enable fails the main bench; the
       probe bench catches mutant 25; from run r29 the fault
       region_clock_in_reset fails the main bench too, and the main bench
       fails on the RTL of release 5.0 at region_clock_off
   * - P2
     - pass: check-ring-pair and check-ring-sdc pass, and their bad inputs fail
   * - P3
     - open in release 1.1 (every path of the lane 3 macro meets, smallest
       slack 93.2 ps); fixed in release 2.0, where no macro leads its
       registers by more than 64.7 ps at SS
   * - V1
     - pass in release 2.0: the rule check finds no violation after detailed
       routing and at the finish stage of runs r14 and r15; run r13 stopped
       on the marker before the fix. Release 1.1 keeps its marker.
   * - V2
     - pass: the record of run r12 is titled R12
   * - V3
     - pass: the occupancy counter has +146.0 ps and the action hash +48.3 ps
       in run r14 (section 11.7 of the checks document)
   * - V4, G2
     - pass: check-vt fails on both bad inputs and passes the case with SLVT
       fillers; the grade's share is 4.1 % of logic cells, 0 % in PD_BANKHI
   * - G1
     - pass: the floorplan check gives 53.1 % for the grade's scan netlist,
       whose synthesized logic is 36.1 um2 over release 1.1's
   * - G3
     - pass: classes from run r13 after the tree, and before and after in run
       r14 against release 1.1's layout timed at 1.111 ns
   * - G4
     - pass: the grade's LEF equals 1.1's, check-lef-grade passes and fails on
       both bad copies, check-bumps passes and check-bumps-bad fails, and the
       frozen check finds no change of pins, pin order or outline
   * - G5
     - pass: every bench run of the grade's sign-off ran at +period_ns=1.111
       (check-bench-period, which fails when read as 1.25 ns), the power runs
       read the grade's configurations, and release 1.1 was rebuilt and equal
       to its digests in the release run
   * - W1
     - pass: every step of the release run r18 of 2.1 passed in that run,
       macro-clock-paths included; its ``make ci`` had found the revision 3
       copies made by earlier steps and stopped on a clean checkout, so run
       r19 repeated every step on the fixed commit e1b7fdb, ``make ci`` in a
       clean clone of its own, and every step passed at its first attempt
       with the layout and figures of run r18
   * - W2
     - pass: make pins 8 threads for the grade; a clean clone rebuilt 2.0
       equal to the digests of run r15 in runs r16, r18 and r19
   * - W3
     - pass: leakage by domain of every mode; func_off without PD_BANKHI
       805.1 uW of 1,322.2 uW at TT in release 2.0 (run r15); the bad
       reports fail
   * - W4
     - pass: the floorplan check lists the three shapes as known misses on
       the final layouts of 1.1, 2.0 and 2.1 and rejects both bad final DEFs;
       the integration rules keep chip M1 out of the box; fix listed for the
       next full build
   * - W5
     - pass: section 8.1 of the checks document gives both grades' limits
   * - E1
     - pass: signoff lock passes with the ECO's limits; cells added,
       removed, resized and moved are 0 in the sign-off of run r18
   * - E2
     - pass: release 2.0 rebuilt equal to its digests in run r18; frozen
       base_layers passes; 1.1's ECO stages still give 1.1's digests
   * - E3
     - pass: config and review read all 24 readable registers, ID included;
       faults block_id_revision2 and read_bit0_set fail the bench
   * - E4
     - pass: the review run's case with leaves 0 reads the occupancy
       counters; fault fill0_frees_empty_record fails the bench; the first
       patch, without the emptied mask, failed the equivalence on 188
       registers and the screen slot of leaves 0 on 146 endpoints
   * - E5
     - pass: planned gates timed before the patch was committed (run r17);
       the classes before and after at sign-off are in the record of run r18
   * - P1, N3
     - pass: the UPF of the flat netlist lists 2,612 instances in PD_BANKHI
       (spares and ties included, fill and taps out) and names the enable by
       its two flat nets; check-domains passes and fails on an always-on
       clamp on VDD_SW and on a region buffer left out (runs r20 and r21);
       open for 1.1, 2.0 and 2.1
   * - P2
     - pass: the release clone of run r21 sat beside the project, and both
       sign-offs and both release bars applied the lock check
   * - P3, N6
     - pass: the pdn stage reads 3.4 and 1.7 mW from the 0.9 GHz limits and
       stops with the old widths (1.200 mA for 1.214 mA); bank rings of two
       conductors a side carry 1.248 mA on M5 and 1.664 mA on M6; open for
       2.0 and 2.1
   * - P4
     - pass: the 29 enable buffers of 3.0 are always-on and the isolation
       rule of check-domains passes; the netlist isolation check with the
       region from the UPF passes and finds its bad clamp; a build with the
       flow of 2.1 failed both (82 enable cells on VDD_SW); open for 1.1,
       2.0 and 2.1
   * - N1
     - pass: signoff lock passes from commit 60bdc5f on, and tb/ equals 2.1's
       revision 3 copy
   * - N2
     - pass: both configurations read build/g900 and the frozen check holds
       pins, pin order and outline against 1.1's rebuilt DEF; 1.1, 2.0 and
       2.1 rebuilt from e6d73d9, bf88612 and e1b7fdb equal to their digests
       (runs r20 and r21)
   * - N4
     - pass: 14 of 14 faults applied and caught in both sign-offs (runs r20
       and r21)
   * - N5
     - pass: check-floorplan passes on 3.0's final DEF with no known miss and
       rejects nine bad DEFs, a cell in the keep-out and a pin 9 nm under it
       among them
   * - D1
     - pass: signoff lock passes with tb/ out of the lock; tb/ against
       release 3.0 adds the part's define, the model's fitted bank count and
       the derivative's cases (514 lines added, 19 removed); oec_top's twelve
       runs give release 3.0's logs and figures, and both 8-bank
       configurations catch their fourteen faults (run r22)
   * - D2
     - pass: the 8-bank synthesis netlist equals release 3.0's digest after
       every shared change, CI checks it on every landing and fails on a
       netlist with one added cell; make release-3.0 passes on the tree's
       build (runs r22 and r23)
   * - D3
     - pass: the outline follows from 5,473.3 um2 of scan cells and
       7,022.4 um2 of macros (core 140.18 x 168.48 um, 52.9 %); centre strip
       25.30 um, symbol pair in the south band, bank columns to 142.00 um
       under the keep-out at 143.10 um; placement overflow 0.0995, no global
       route overflow; the floorplan check passes and rejects twelve bad DEFs
   * - D4
     - pass: the reset four-state check runs on the derivative with a refused
       request for 8 banks, and MBIST over the six macros reports each stuck
       macro under its number; each has its bad input (run r22)
   * - D5
     - pass: run reset_image writes 8 banks and asserts rst_n before the
       reply; the ports open, CFG_STATUS reads refusal 4 with no change
       counted, and the seeds, session, firm and account of the image apply;
       fault b4_reset_image_power_up fails it
   * - T1
     - pass: the workload run gives 3.0 and 3.0 cycles and latencies of 7
       and 7 on all three configurations; the TX FIFO testbench matches
       release 3.0's first-beat cycles on four seeds with about 865 pushes a
       seed in the cycle that a last beat leaves with nothing behind; the
       planted fault tx_fifo_bypass_removed fails the main bench. A bypass
       that comes one cycle late and recovers from the store passes the main
       bench and fails the unit testbench, a weakness of the main bench that
       is listed (Irsina-OEC Verification, section 11.2)
   * - T2
     - pass: four planted faults of the buffer fail the main bench in all
       three configurations (18, 18 and 25 faults caught); make
       tx-fifo-bench-bad fails each of three bad units; mutants 28 of 30 and
       19 of 20 on the 8-bank part, 29 of 30 and 20 of 20 on the derivative,
       the five that fall in the buffer caught (run r27)
   * - T3
     - pass: the class table on release 3.0's sign-off parasitics gives
       +15.6 ps in func and +16.1 ps in func_off, the sign-off's own figures;
       release 5.0's gives every class of both modes at +115.2 ps or more
       (doc/classes, run r27)
   * - T4
     - pass: the hash classes are logic depth of the adder chain (19 to 24
       cells, under 1 % of wire); sizing and Vt by repair at a 50 ps margin
       took the action hash from +31.4 to +115.2 ps and the report hash from
       +31.3 to +127.1 ps with no RTL change; the SRAM clock lead is kept and
       the worst SRAM input hold at FF is +25.3 ps (run r27)
   * - T5
     - pass: CI dropped the 3.0 synthesis comparison with the first RTL
       landing (commit 3089c5e), and make ci passes without it on the release
       commit (run r28); make release-3.0 and make
       release-4.0 rebuild from e8b0179 and 2dcc4d4 equal to their digests;
       check-digest-5.0 and its bad input run in both CI parts from the
       release commit 86731da

