# Irsina-OEC

Irsina-OEC (oec_top) is the stateful order-entry codec of a trading NIC. It
takes 128-bit host action descriptors (new, cancel, replace) on an AXI4-Stream
port, keeps one 128-bit record per live order in an eight-bank state table
with two-choice hashing, streams the exchange's binary messages on a 128-bit
TX stream, and turns execution reports from a 128-bit RX stream into record
updates and host completions. Configuration runs on a daisy-chained register
ring with its own clock. The block is one flat level in ASAP7 with ten SRAM
macros. Banks 4 to 7 and their lanes sit in PD_BANKHI, a fenced region along
the east edge on the switched rail VDD_SW. A derivative, oec_top_b4, fits
banks 0 to 3 only, with no switched region, in an outline of its own.

The block has eight releases. Releases 1.1 to 3.0, 5.0 and 5.1 take the
same place on the chip with the same outline, pins and abstract; releases
4.0 and 4.1 are the derivative, with oec_top's ports in the same order on
each edge, and releases 5.0 and 5.1 hold both parts:

| Release | Part | Revision | Made as | Release commit | Run |
|---|---|---|---|---|---|
| 5.1 | 0.9 GHz and 0.8 GHz, one layout; oec_top_b4 (5.0's layout) | 3 | full build of the 8-bank part: region clock stopped in core reset, clamp data input from the netlist | cacca07 | r29, r30 |
| 5.0 | 0.9 GHz and 0.8 GHz, one layout; oec_top_b4 | 3 | full builds of both, TX buffer off tx_tready, bounded clock tree | 86731da | r27, r28 |
| 4.1 | oec_top_b4, 4 banks, 0.8 GHz | 3 | release 4.0's layout, signed off with a changed configuration and bench | 2dcc4d4 | r22, r25 |
| 4.0 | oec_top_b4, 4 banks, 0.8 GHz | 3 | full build at 1.25 ns, own outline (not signed off) | 02aecee | r22, r23 |
| 3.0 | 0.9 GHz and 0.8 GHz, one layout | 3 | full build at 1.111 ns | e8b0179 | r20, r21 |
| 2.1 | 0.9 GHz | 3 | metal-only ECO on 2.0's spare cells | e1b7fdb | r18, r19 |
| 2.0 | 0.9 GHz | 2 | full build at 1.111 ns | bf88612 | r15 |
| 1.1 | 0.8 GHz | 2 | all-layer ECO on release 1.0 | e6d73d9 | r12 |

rtl/ and tb/ hold revision 3. Its function was frozen at commit 60bdc5f,
which applied release 2.1's patches to the sources of revision 2; release 5.0
rewrites the TX buffer of oec_tx_build.sv with the same behaviour at every
port, and release 5.1 keeps the region clock stopped while the sequencer is
OFF, core reset included. rtl/b4/ holds the derivative's own top, package and
units, and one testbench in tb/ drives either part. This tree builds release
5.1's two layouts, the 8-bank one in build/g900 and the derivative in
build/b4, each equal to releases/release-5.1.sha256; the derivative's also
equals releases/release-5.0.sha256. Releases 1.1, 2.0, 2.1, 3.0 and 4.1
stay products and are rebuilt from their release commits (below). The
figures below are those of release 5.1 (runs r29 and r30), with those of the
releases before it from their own runs.

![oec_top, release 5.1, final layout of run r29](doc/images/oec_top_5_1_final.png)
![oec_top_b4, release 5.0 and 5.1, final layout of run r27](doc/images/oec_top_b4_5_0_final.png)

## Documents after release 5.1

Commits after release 5.1's records change documents only; RTL, benches,
layouts, digests and figures are those of release 5.1. The specification's
latency target now excludes bank contention (sections 2 and 5.4), Irsina-OEC
Interface, section 10, states that a ring reset between a core reset's
release and the opening of the ports may bring the core up with the ring's
reset values, and Irsina-OEC Verification, sections 3 and 6, follows the
interface on bit 6 of a ring response and refers to the points that the
interface and specification now state.

## Release 5.1, region clock in core reset and the clamps' data input

Release 5.1 mends two faults of the 8-bank part and lays it out again; the
derivative has neither and keeps its layout.

* Region clock: the region clock gate's enable reset to 1, so the region
  clock ran into PD_BANKHI during every core reset while the sequencer read
  OFF, with the region's clock buffers on VDD_SW. It now resets to 0: the
  region clock has no edge while the sequencer is OFF, core reset included,
  and the region takes its reset in POWER_UP (Irsina-OEC Specification,
  section 9; Irsina-OEC Interface, section 10). The RTL assertion
  region_clock_off fails on any such edge unless scan_en is high; with the
  old reset value it fails every run of the locked bench. The planted fault
  region_clock_in_reset brings the old value back in both 8-bank sign-off
  configurations, and both catch it (Irsina-OEC Verification, section 7).
* Clamp data input: the layout flow took a clamp's pin A for its data input,
  though timing repair may swap a clamp's inputs; a repair buffer on the
  clamp enable whose loads were only swapped clamps would then have gone on
  VDD_SW. The flow now finds the data input from the netlist, as the input
  that a region cell drives (Irsina-OEC Simulation and Layout Checks,
  section 13.4). `make GRADE=g900 check-region-assign` swaps the inputs of
  two clamps of the placed database and adds buffers on their enable and
  data inputs, and `check-region-assign-bad` brings the pin-name rule back,
  which must fail; both run in CI. No clamp of the new layout has swapped
  inputs, and the domain check passes with 30 always-on enable buffers.
* Layout: the new RTL gives a synthesis netlist of 37,030 cells (287 fewer),
  so the 8-bank part was laid out again with the flow of release 5.0 and the
  new region assignment: outline, pins, pin order, fence, keep-out, macro
  places and grid are kept (frozen check against 1.1 passes). The spare
  list is regenerated. The derivative's synthesis netlist, final netlist, DEF
  and GDS equal release 5.0's digests.
* CI checks the 8-bank layout against releases/release-5.1.sha256 and the
  derivative's against 5.1's and 5.0's (`make GRADE=g900 check-digest-5.1`,
  `make GRADE=b4 check-digest-5.1 check-digest-5.0`, with bad inputs).
* Documents: Irsina-OEC Interface, the specification and the integration
  notes now state eleven points of the block's behaviour that a reader had
  to guess, and two sentences that were false are mended (a response whose
  hop is not zero is forwarded with hop minus one; a core reset that
  overlaps a ring reset brings the core up with the ring's reset values).

No ECO script or patch was needed, so none is added. Release 5.1 is commit
cacca07, and all three configurations are signed off. The release run r30
(runs/r30_release_5_1.rst) ran from two clean checkouts of that commit beside
the project, each with an empty build folder: both layouts equal to release
5.1's digests and the derivative's to 5.0's, SIGNOFF PASS with the release
bars and the lock applied for oec_top_g900, oec_top and oec_top_b4, every
own check with its bad input, power and IR per mode, the region assignment
test and its bad input, views with check-views, tables equal to run r29's,
releases 3.0 and 4.1 rebuilt equal to their digests, and `make ci` with an
empty HOME (2,302 s). Later commits hold only records, documents and this
file. The figures are those of the development
sign-off, run r29 (runs/r29_release_5_1_build.rst), and the derivative's are
release 5.0's, whose layout it keeps:

| Figure | 0.9 GHz | 0.8 GHz | oec_top_b4 |
|---|---|---|---|
| Setup WNS at SS, func / func_off | +69.0 / +68.7 ps (5.0: +115.2 / +115.2) | +208.0 / +207.7 ps (5.0: +254.2) | +91.2 ps, as 5.0 |
| Hold WNS at FF | +16.7 ps | +16.7 ps | +17.9 ps |
| clk skew / port skew, sign-off | 20.2 / 10.8 ps (5.0: 17.3 / 9.1) | the same | 17.8 / 8.7 ps |
| clk spread / port span, skew check (bars) | 14.6 / 11.1 ps (18 / 12) | the same | 18.8 / 8.8 ps (25 / 15) |
| Power, worst IR drop: func | 67.5 mW, 1.44 % | 60.6 mW, 1.32 % | 42.1 mW, 1.26 % |
| func_off | 64.6 mW, 1.38 % | 57.4 mW, 1.23 % | - |
| scan_shift | 38.8 mW, 0.69 % | 35.2 mW, 0.62 % | 21.1 mW, 0.56 % |
| Cells synthesized / placed, SLVT | 37,030 / 45,757, 3.5 % | the same | 33,656 / 40,373, 2.8 % |
| Bench | 3.0 / 3.0 cycles, 7 / 7 latency; 99.5 % lines, 97.6 % branches | the same; 99.5 %, 97.8 % | the same; 99.8 %, 98.1 % |
| Mutants (main bench), faults | 28/30, 19/20; 19 faults | the same | 29/30, 20/20; 25 faults |

Open for 5.1, with their reasons:

* setup margin at 0.9 GHz fell from +115.2 to +68.7 ps with the new layout,
  still above the +40 ps of release 5.0's plan: on tx_tready to the TX
  credit counter, hold repair put a buffer ahead of the port's input buffer,
  which stayed RVT with five loads, and setup repair stopped at its 50 ps
  margin (run r29, section 5)
* sign-off clk skew rose from 17.3 to 20.2 ps; the project's skew check
  stays within its bars (14.6 and 11.1 ps)
* the open items of 5.0 below stand for 5.1 as well; the mutant that no port
  can show in oec_region_seq.sv is now on line 60


## Release 5.0, setup margin of the 0.9 GHz part, all three configurations

Release 5.0 recovers setup margin of the 0.9 GHz part at its own period,
1.111 ns, with function, ports, outline and pins unchanged (Irsina-OEC
Architecture, section 16). One source tree gives all three configurations:
oec_top_g900 and oec_top on one 8-bank layout, and oec_top_b4 on its own.

What changed, each from its cause in the class table of release 3.0 on the
sign-off's own parasitics (doc/classes, `make GRADE=g900
path-classes-signoff`, which gives 3.0's +15.6 ps exactly):

* TX buffer: tx_tready shifted all 1,152 slot flops of oec_tx_build. The
  store is now written at a pointer and never shifted, tx_tready enables only
  the 132-flop beat register and the read pointer, and a push goes straight
  to the port in both cases where 3.0's head slot took it (Irsina-OEC
  Specification, section 5.6). The ports behave as 3.0's cycle by cycle; the
  block ID stays 32'h4F454303. The TX FIFO testbench (`make tx-fifo-bench`,
  with `make tx-fifo-bench-bad`) compares the unit with 3.0's at its ports,
  and four planted faults of the buffer fail the locked bench in every
  configuration (Irsina-OEC Verification, section 11)
* hash classes: logic depth of the seeded adder hash; repair now aims at
  50 ps of setup slack and hold repair keeps it, which sized and swapped the
  adder chain to +115.2 ps; no RTL change, cycle or exception
* placement: the beat register stays in a strip just north of the symbol
  macros, over the TX pins (Irsina-OEC Floorplan, section 5)
* clock tree: facing SRAM clock pins share a tap, a tap's slowdown is judged
  on every leaf below its branch with the other taps attached, the drivers of
  tapped branches are upsized (run r26), and the tree builder's own skew is
  bounded at 8 ps
* derivative: the core of 4.1 is a setting, so its outline and pins stay
* CI: the 3.0 synthesis digest left CI with the first RTL landing; each part
  now checks its layout against release 5.0's digests (`make GRADE=g900
  check-digest-5.0`, `make GRADE=b4 check-digest-5.0`, each with a bad
  input), and `make release-3.0` and `make release-4.0` rebuild releases 3.0
  and 4.1 from commits e8b0179 and 2dcc4d4 against their digests

Release 5.0 is commit 86731da, and all three configurations are signed off.
The release run r28 (runs/r28_release_5_0.rst) ran from two clean checkouts
of that commit beside the project, each with an empty build folder: both
layouts equal to release 5.0's digests, SIGNOFF PASS with the release bars
and the lock applied for oec_top_g900, oec_top and oec_top_b4, every own
check with its bad input, power and IR per mode, views with check-views,
releases 3.0 and 4.1 rebuilt equal to their digests, tables equal to run
r27's, and `make ci` with an empty HOME (1,226 s). Later commits hold only
records, documents, pictures and this file. The figures are those of the
development sign-off, run r27 on the same commit (runs/r27_release_5_0_build.rst):

| Figure | 0.9 GHz | 0.8 GHz | oec_top_b4 |
|---|---|---|---|
| Setup WNS at SS, func / func_off | +115.2 / +115.2 ps (3.0: +15.6 / +16.1) | +254.2 / +254.2 ps (3.0: +154.6) | +91.2 ps (4.1: +74.9) |
| Hold WNS at FF | +16.6 ps | +16.6 ps | +17.9 ps |
| clk skew / port skew, sign-off | 17.3 / 9.1 ps (3.0: 23.8 / 13.6) | the same | 17.8 / 8.7 ps (4.1: 33.0 / 19.4) |
| clk skew / port skew, skew check (bars) | 16.6 / 6.3 ps (18 / 12) | the same | 18.8 / 8.8 ps (25 / 15) |
| Power, worst IR drop: func | 67.5 mW, 1.45 % | 60.6 mW, 1.29 % | 42.1 mW, 1.26 % |
| func_off | 64.6 mW, 1.49 % | 57.5 mW, 1.33 % | - |
| scan_shift | 38.9 mW, 0.69 % | 35.3 mW, 0.62 % | 21.1 mW, 0.56 % |
| Cells synthesized / placed, SLVT | 37,317 / 46,055, 6.3 % | the same | 33,656 / 40,373, 2.8 % |
| Bench | 3.0 / 3.0 cycles, 7 / 7 latency; 99.5 % lines, 97.6 % branches | the same; 99.5 %, 97.8 % | the same; 99.8 %, 98.1 % |
| Mutants (main bench), faults | 28/30, 19/20; 18 faults | the same | 29/30, 20/20; 25 faults |

Open for 5.0, with their reasons:

* power rose slightly (67.5 against 66.9 mW at 0.9 GHz), because the bounded
  tree adds 114 buffers on clk and the buffer 134 registers, while the old
  FIFO shifted little at the workload (run r27, section 4)
* the rule to upsize every branch buffer above the leaf slew target made skew
  worse, so only the drivers of tapped branches are upsized, and some small
  buffers stay above the leaves (runs r26 and r27)
* the main bench does not catch a bypass that comes one cycle late and then
  recovers from the store; the unit testbench does (Irsina-OEC Verification,
  section 11.2)
* the mutants oec_cfg_sync.sv:98 and oec_region_seq.sv:59, which no port can
  show, and the region clock gate's test enable, which only the second bench
  catches; typical-only macro views; DRC on a draw of windows; no MBIST
  failing address field

## Releases 4.1 and 4.0, the 4-bank derivative oec_top_b4

oec_top_b4 is revision 3 with banks 0 to 3 fitted and no switched region,
for products that run fewer sessions and carry oec_top with VDD_SW off
today. It is a 0.8 GHz part signed off against signoff/oec_top_b4.toml and
its locked limits (1.25 ns, macro power 3.0 and 1.5 mW, IR at most 2.4 % at
the workload), in modes func and scan_shift, on VDD and VSS alone.

What differs from 3.0 (Irsina-OEC Interface, section 11; Irsina-OEC
Specification, section 16):

* function: two-choice hashing over the four fitted banks; BANKS takes only
  4, and 8 is refused with reason 4 on a write and in the reset image, whose
  other fields still apply; the core never waits for a region power-up; the
  sequencer state and OCC4 to OCC7 read 0; the ID reads 32'h4F454313; MBIST
  covers six macros under oec_top's numbers (0 to 3, 8, 9); test_iso_en is
  read by nothing
* source: its own top, package and four units in rtl/b4 (read path without
  clamps, control without the sequencer, configuration without the power-up
  wait, MBIST of six macros); every other unit is shared, and the 8-bank
  synthesis netlist still equals release 3.0's digest, which CI checks
* layout: its own outline from 53 % of the first synthesis at 1.2:1 (core
  140.18 x 168.48 um, die 144.50 x 172.80 um), one bank a column on a south
  band that holds the symbol pair, pins in oec_top's order moved as groups
  along their edges, keep-out in the north-east corner, one grid, rings from
  3.0 and 1.5 mW, twelve bumps, eight always-on chains
  (Irsina-OEC Floorplan, section 9)
* views: GDS, LEF, Liberty, netlist and SPEF named oec_top_b4, a UPF of the
  one domain PD_AON, SDC for func and scan_shift (Irsina-OEC Integration,
  section 19)

How it is built and checked: `make GRADE=b4 signoff` builds the layout in
build/b4 at 8 pinned threads (synthesis to GDS, about 2 minutes), builds
release 3.0's layout in build/g900 and checks it against its digests, and
runs the derivative's sign-off, every own check and the scan_shift power
run. `signoff run signoff/oec_top_b4.toml --release` gives the release
bars. `make release-4.0` checks a build against releases/release-4.0.sha256,
the digests of run r23.

### Release 4.1, signed off

Release 4.1 is commit 2dcc4d4, and the derivative is signed off: SIGNOFF
PASS with its release bars and the lock check applied (30 checks passed;
frozen, antenna, rebuilt and levels not applicable). Its layout and views
are those of release 4.0, since the build equals release 4.0's digests
(`make release-4.0`), so no second copy of the digests is kept. What changed
is the sign-off configuration and the bench:

* the configuration has no [frozen] table and signoff/pending no row. That
  check compares a fix or an ECO with its own start, and the derivative is a
  new design with none. Pin order against release 3.0's final DEF is a
  target of the plan that the command does not measure, and `make GRADE=b4
  check-pin-order` holds it, with three bad inputs that must fail (two
  swapped pins, a missing and an unreadable reference), in `make GRADE=b4
  signoff`, in CI and in the release run (Irsina-OEC Simulation and Layout
  Checks, section 14.3)
* the derivative's fitted run holds a stuck cell in the symbol table's low
  half, and MBIST must read done, not busy, fail and macro 8
  (32'h00080600). Two new planted faults, macro 8 numbered 4 and macro 8
  left out of MBIST, fail it (21 faults in all); both passed the bench
  before (Irsina-OEC Verification, section 10)
* CI runs the checks of the two parts side by side: `.ci/run` passed on a
  clean clone of 1e9e6d6 with an empty HOME in 18 minutes (33 before)

Its release run r25 (runs/r25_release_4_1.rst) ran from a clean checkout of
2dcc4d4 beside the project with an empty build folder: the derivative's
build equal to release 4.0's digests, `make GRADE=b4 signoff` with the
release bars (SIGNOFF PASS), every own check of the derivative with its bad
input, the scan_shift power run, views and check-views, tables, `make ci`
and `make release-3.0`, and both 8-bank parts gave SIGNOFF PASS again on
release 3.0's layout in the tree. Every layout and timing, power and IR
figure equals run r22's, and the bench's coverage rose. The same
record analyses the derivative's clock skew (33.0 ps against 3.0's 23.8 ps):
the SRAM clock taps of banks 0 and 1 load one branch net, whose fourth-level
buffer then arrives late, and the fix for a later layout is in the tap
stage of the clock tree. Later commits change only the clock sink report
and its make target, the timing sessions of the reports, doc/, runs/ and
this file, which neither the layout nor the sign-off reads.

Release 4.0 is commit 02aecee (runs r22 and r23). It was not signed off,
because its configuration held pin order in a [frozen] table against
release 3.0's DEF, where the command stopped on the other top name (runs
r23 and r24). Its layout is release 4.1's.

Closed for 4.1 at runs r22 and r25: SIGNOFF PASS with the release bars, with
setup +74.9 ps at SS and hold +13.0 ps at FF, 41.6 mW in func and 20.9 mW in
scan_shift with a worst drop of 1.20 % (VDD); every own check of the
derivative with its bad input (reset four-state with a refused request for
8 banks, MBIST over six macros, scan flush of eight chains, skew, floorplan
and keep-out, pin order, bump map, spares, Vt share, equivalence, ring
pair); 21 planted faults caught; 29 of 30 mutants and 20 of 20 in control
logic caught by the main bench, with 99.8 % of lines and 98.0 % of branches
covered; both 8-bank parts signed off again on 3.0's layout in the tree.

Open for 4.1, with their reasons:

* the mutant at oec_cfg_sync.sv:98, which no port can show (Irsina-OEC
  Verification, section 7)
* typical-only macro views, so macro paths, power and IR are estimates
* DRC runs on 54 of the die's 270 windows a draw
* the MBIST register has no failing address field on either part, so the
  stuck cell's address is set by the run and printed by the macro model,
  and only the flags and the macro number are checked
* clock skew 33.0 ps and port skew 19.4 ps, within their limits but above
  3.0's, for the cause above; the fix is left for a later layout

## Release 3.0, revision 3 in a full build, both parts

Release 3.0 folds revision 3 into the source and lays the block out again
from synthesis, in 2.0's outline, pins, fence, bump phase and M8/M9 grid. One
layout, closed at the 0.9 GHz period of 1.111 ns, is signed off twice: as the
0.9 GHz part against signoff/oec_top_g900.toml and its locked limits
(1.111 ns, macro power 3.4 and 1.7 mW), and as the 0.8 GHz part against
signoff/oec_top.toml and its locked limits (1.25 ns, 3.0 and 1.5 mW). Each
configuration has its own period constraints, design file, bench period,
power configurations, skew limit and record rows, and both hold pins, pin
order and outline against release 1.1's rebuilt final DEF. The 0.8 GHz part
becomes revision 3 too.

What differs from 2.1 and 1.1:

* revision 3 in synthesis: the zero-quantity term of a FILL joins the
  overfill in the netlist, not through spares
* keep-out: a row whose top edge meets the monitor keep-out ends at it, so
  no cell shape (taps and fill included) lies inside an obstruction; the
  floorplan check runs with no known miss
* macro rings: sized from the 0.9 GHz macro power, which the pdn stage reads
  from the same limits file as the sign-off; a bank ring has two conductors
  a side (M5 2 x 0.312 um, M6 2 x 0.416 um) inside the outer edges of 1.1
* power intent of the netlist: the UPF view is written for the flat netlist
  (PD_BANKHI by the flow's domain assignment, 2,612 instances with spares
  and ties; the isolation signal by its flat nets), and `check-domains`
  compares every instance with the VDD net of its pin in the routed
  database
* clamp enable: the buffers of the isolation enable stay always-on (1.1 and
  2.0 had 72 and 28 of them on VDD_SW, see the open items of those releases)
* spares: each of the 38 groups adds an OR2 and an AO21 (for AND2), the cells
  that 2.1's ECO had to build from AO22
* the abstract equals 2.0's, 2.1's and 1.1's byte for byte

How it is built and checked: `make GRADE=g900 signoff` and `make signoff`
build the layout in build/g900 at 8 pinned threads (synthesis to GDS, about
3 minutes), rebuild release 1.1 for the frozen pins, and run the sign-off of
the part, every own check and the power and IR runs of func_off and
scan_shift. `signoff run signoff/oec_top_g900.toml --release` and
`signoff run signoff/oec_top.toml --release` give the release bars.
`make release-3.0` checks a build against releases/release-3.0.sha256, the
digests of run r21.

Release 3.0 is commit e8b0179. Its release run r21 (runs/r21_release_3_0.rst)
ran every step from a clean checkout beside the project with an empty build
folder: the full build, both sign-offs with the lock check applied, both
release bars, every own check of both parts, views and check-views, tables,
the reports against 2.1 and 1.1, and the rebuilds of 1.1, 2.0 and 2.1 equal to
their digests. Its layout and every sign-off figure equal those of run r20,
the development sign-off (runs/r20_release_3_0_build.rst), whose record
holds the fixes, the classes and the comparison with 2.1 and 1.1. The
release bars of the 0.8 GHz part were killed once by the machine's
out-of-memory handler with three other sign-off runs beside them, and passed
when run again in the same clone. Commit f061bcc adds python3-tk to the CI
script, whose clean run on e8b0179 stopped at the Vt check for want of
tkinter; `.ci/run` passed on a clean clone of f061bcc with an empty HOME in
19 minutes. Later commits change only the CI script, doc/, runs/, releases/
and this file, which neither the layout nor the sign-off reads.

Closed for 3.0 at runs r20 and r21: SIGNOFF PASS of both parts with the lock check
applied, every own check of both parts (floorplan with no known miss, domain
check and its two bad inputs, netlist isolation with membership from the UPF,
LEF against 1.1's and 2.0's, spare list, scan, skew, Vt by domain), power and
IR of every mode at each part's macro power, the views with their checks, the
fourteen planted faults of revision 3 caught, and releases 1.1, 2.0 and 2.1
rebuilt equal to their digests.

Open for 3.0, with their reasons:

* setup margin of the 0.9 GHz part is +15.6 ps at SS, a third of 2.0's: the
  worst path runs from tx_tready into the slot register of the TX builder,
  which this placement spreads 30 um further west than 2.0's; placing that
  register nearer its pins is the next step (runs/r20_release_3_0_build.rst)
* the two mutants that no port can show, and the region clock gate mutant,
  which only the probe bench catches (Irsina-OEC Verification, section 7)
* typical-only macro views, so macro paths, power and IR are estimates; DRC
  on 80 of the 396 windows a draw; the sign-off power runs take every supply
  as on (func_off with PD_BANKHI off leaks 0.81 mW by the project's figure)
* the UPF view names netlist instances and nets, which change with every
  build, so it must travel with the netlist of the same build; no
  power-aware tool of the team reads it here

## Release 2.1, revision 3 by metal-only ECO, 0.9 GHz

Revision 3 changes one behaviour (Irsina-OEC Interface, sections 6, 7.4,
8.3 and 9.2): a FILL of quantity 0 completes BAD_QTY with the record
unchanged and described as it stands, a LIVE record of leaves 0 included,
which revision 2 freed with an occupancy release; without a record it
completes NOT_FOUND; as a rejected operation it writes nothing into the
window. The ID reads 32'h4F454303. Actions, the other reports, credits,
intervals (3.0 cycles) and latencies (7 cycles) are those of revision 2. The
0.8 GHz part of 1.1 had no spare cells and stayed revision 2 until 3.0.

It was made as a metal-only ECO on the routed database of release 2.0: the
RTL and bench patches of revision 3 applied to copies, four spares of 2.0
rewired by a netlist patch (AO22 for overfill OR zero quantity, INV and AOI21
masking the emptied compare, AO22 for ID bit 0), 12 nets routed again on M1
to M7, and its own sign-off configuration holding base layers, pins, pin
order, outline and clock tree against 2.0. The patches, stages, screens and
configuration are in its release commit e1b7fdb. `make release-2.1` extracts
that commit into build/release-2.1, builds it with its own make at 8 layout
threads (which rebuilds 2.0 as its start) and checks the GDS without dates,
the final DEF and netlist and the synthesis netlist against
releases/release-2.1.sha256; its own `make GRADE=g900 REVISION=3 signoff`
runs there.

Figures of 2.1 are from run r18 in the table below; its record is
runs/r18_release_2_1.rst, and the plan with the timing of the planned gates
on 2.0's database is run r17. Run r19 (runs/r19_release_2_1.rst) repeated
every release step on commit e1b7fdb in clean clones, with `make ci` in a
clone of its own: its layout digests and all its sign-off figures equal run
r18's. Release 2.1 is commit e1b7fdb; releases/release-2.1.sha256 holds the
digests of its layout.

Closed for 2.1: SIGNOFF PASS with its release bars in runs r18 and r19 (cells added,
removed, resized and moved all 0, frozen base layers), every own check, the
power and IR of func_off and scan_shift, the views with their checks and the
comparison with 2.0's, the rebuilds of 2.0 and 1.1 against their digests,
`make ci` on a clean checkout (run r19); the review findings of 2.0 (release run, thread count, leakage
with the region off, keep-out shapes, skew limits) and of the plan of
revision 3 (E1 to E5), each with its cover in doc/design_review.rst.

Open for 2.1, with their reasons:

* the survivors of 2.0's mutant draw, drawn again on the revision 3 copy:
  two mutants that no port can show, and the region clock gate mutant, which
  only the probe bench catches; the draw reaches none of the changed lines,
  so seven planted faults of revision 3 stand for them, and the bench catches
  all seven
* one tap cell and two fillers reach 9 nm into the M1 keep-out obstruction;
  they are base layers of 2.0, so 2.1 keeps them, the floorplan check lists
  them as known misses, and the integration rules keep chip M1 out of that
  box until the next full build
* by placement, 72 SLVT buffers that repair put on the region's nets lie in
  the fence on VDD_SW (2.8 % of its logic cells); the Vt check's figure for
  PD_BANKHI counts the hierarchy of u_bank_region, where there is none
* the sign-off power run takes every supply as on, so its func_off figures
  include PD_BANKHI; the project's own figure without it is 805.1 uW of
  leakage at TT (2.0 in run r15 and 2.1 in run r18 alike)
* the macro views are typical only; DRC on 80 of the 396 windows a draw
* the buffers of the isolation enable that 2.0 placed on VDD_SW (28 cells
  drive clamp enable pins directly) stay in 2.1, so with VDD_SW off those
  clamps have no defined enable and the isolation of func_off is not
  assured; its netlist isolation check took the region by name prefix and
  could not see them (found in the work on 3.0, fixed there)
* the hand-off UPF is the RTL's, whose PD_BANKHI element u_bank_region and
  isolation signal u_control/u_region_seq/clamp_n are no objects of the flat
  netlist
* the macro rings carry 1.200 mA a side on M5 and 1.088 mA on M6, under the
  1.214 mA that 3.4 mW gives at the project's 2 mA per um
* in run r18 the first pair of sign-off runs failed the record check alone,
  since the recording of 2.1's figures had left the wire length out; the
  figure was recorded from the same layout and the second pair passed on the
  same build folder (runs/r18_release_2_1.rst)
* run r18's `make ci` ran after the other steps in the same build folder, and
  so found the revision 3 copies made; on a clean checkout the continuous
  integration stopped at the bench of revision 3, whose file list no rule had
  made yet. Fixed in commit e1b7fdb; run r19 repeated the release there, with
  `make ci` on a clean clone of its own, and every step passed at its first
  attempt

## Release 2.0, speed grade 0.9 GHz

Release 2.0 is revision 2 built in full against the grade's constraints:
clk at 1.111 ns, the same uncertainties, derates and absolute port budgets as
1.1, the macro power scaled with the clock (3.4 and 1.7 mW). The grade has
its own design file (design_g900.json), period file (constraints/g900/),
sign-off configuration (signoff/oec_top_g900.toml, with the locked limits of
the grade) and power configurations, so that the bench, the gate simulations
and the power workloads run at 1.111 ns; a check fails unless every bench run
of the sign-off was at that period. In its commit, `GRADE=g900` on make's
command line selected the grade, and make without it worked on release 1.1.

What differs from release 1.1:

* clock: 1.111 ns. Synthesis at that period and timing repair after the clock
  tree met it with no change of RTL or floorplan; the plan and the endpoints
  by path class, before and after, are in Irsina-OEC Simulation and Layout
  Checks, section 11.
* threshold voltage: SLVT only in the repair after the tree, 4.1 % of the
  logic cells (fill, tap, spare cells and macros counted in neither figure),
  none in PD_BANKHI. The Vt check now counts logic cells, by domain.
* spare cells: 456 spares and 38 tie cells in 38 groups on a 24 um pitch
  over the always-on core and the fence, tied in their own domain, outputs
  open, no spare flop on a chain (doc/spare_cells.csv).
* clock tree: the macro clock tap never leads its registers by more than
  100 ps, which fixes the early clock of lane 3 in 1.0 and 1.1.
* power grid and routing: the VSS rail end at the fence top is pulled back
  from the keep-out corner, which removes the one M2 end-of-line marker that
  1.0 and 1.1 carried; the route stage stops on any violation of the router's
  rule check.
* a full build: every cell is placed anew inside the outline, fence and M8/M9
  grid of 1.1; pins are put on 1.1's shapes, and the grade's LEF equals
  1.1's byte for byte. The sign-off's frozen check holds pins, pin order and
  outline against the rebuilt 1.1.

Closed for 2.0: every target of the grade (table below), SIGNOFF PASS with
all 30 checks of the grade's configuration and its release bars in run r15,
the own checks, the power and IR of func_off and scan_shift, the hand-off
views with their checks and the LEF comparison, the spare list and its
checks. Later commits change doc/, runs/, this file and the library list of
the timing-report sessions (for `make macro-clock-paths` on SLVT cells), which
neither the layout nor the sign-off reads.

Open for 2.0, with their reasons:

* the same mutants as 1.1: two that no port can show, and the region clock
  gate mutant, which only the probe bench catches
* the macro views are typical only, so paths through a macro, the macro power
  and the IR drop are estimates
* the sign-off DRC runs on 80 of the 396 windows a draw
* one tap cell and two fillers of the top fence row reach 9 nm into the M1
  keep-out obstruction at the fence top, which the rule check does not list
* 28 cells that drive clamp enable pins lie on VDD_SW, so the isolation of
  func_off is not assured; the hand-off UPF is the RTL's, which does not
  describe the flat netlist; the macro rings are under the project's 2 mA
  per um rule at 3.4 mW (all three found in the work on 3.0, fixed there)

2.0 is rebuilt by `make release-2.0`, which extracts commit bf88612 into
build/release-2.0, builds it with its own make at 8 layout threads and
checks it against releases/release-2.0.sha256 (run r15).

## Release 1.1

Release 1.1 is the design of commit e6d73d9, built and checked from a clean
checkout with an empty build folder in run r12, whose record is in runs/:
`make signoff` (release 1.0 rebuilt and found equal to run r08, the ECO to
GDS, SIGNOFF PASS, own checks pass, power and IR of func_off and scan_shift),
`signoff run signoff/oec_top.toml --release` (SIGNOFF PASS), `make views
check-views` and `make ci`. Earlier release runs (r09 to r11) and their
causes are in their records. Figures that rest on the typical-only SRAM views
are estimates.

The ECO adds 24 patch cells and one repair buffer in free sites, moves, removes
and resizes no cell of 1.0, keeps pins, outline and clock tree, and routes
67 nets again on M1 to M7. 1.0 has no spare cells, so this is an all-layer
ECO. The equivalence tool proves the ECO netlist equal to the new RTL, and
the release netlist not. The worst setup path of the block runs through the
new occupancy gate, at +30.4 ps.

1.1 is rebuilt by `make release-1.1`, which extracts commit e6d73d9 into
build/release-1.1 and builds it with its own make at 4 layout threads (that
make extracts and builds release 1.0 from bdd0306 in turn), then compares the
GDS without its dates, the final DEF and netlist and the synthesis netlist
with releases/release-1.1.sha256. `make release-1.1-signoff` runs that tree's
own sign-off and checks. Its ECO stages and checks live in that commit.

Open for 1.1, with their reasons:

* two mutants that no port can show, and the region clock gate mutant, which
  only the probe bench catches and which the release bars, counting the main
  bench alone, still count as a survivor (Irsina-OEC Verification, section 7)
* the sign-off draw of mutants holds none in the lines of revision 2; the eight
  planted faults stand for them
* the SRAM clock of lane 3 arrives about 90 ps ahead of lanes 0 to 2; every
  path meets (smallest slack 93.2 ps). Fixed in release 2.0, not in 1.1.
* one M2 end-of-line marker at the fence top, left out of the router's own
  report and let through by the route stage; the sign-off DRC windows did not
  reach it (Irsina-OEC Simulation and Layout Checks, section 11.6). Fixed in
  release 2.0, not in 1.1.
* typical-only macro views; DRC on 80 of 396 windows a draw
* 72 cells that drive clamp enable pins lie on VDD_SW, so the isolation of
  func_off is not assured; the hand-off UPF is the RTL's, which does not
  describe the flat netlist (both found in the work on 3.0, fixed there)

## Closed in the project as a whole

* specification, interface, review tables, floorplan, integration notes with
  the hand-off list and the chip's rules, formal models (`make model`) and the
  project's own checks (doc/)
* full RTL at W = 12, revision 3, frozen at 60bdc5f; testbench and reference
  model (12 runs, all pass; 99.5 % of lines and 97.5 % of branches covered;
  29 of 30 and 19 of 20 mutants caught with the second benches, 28 and 19 by
  the main bench; fourteen planted faults of revision 3 caught; function run
  of run r20)
* the flow from synthesis to a routed, filled GDS with eight scan chains,
  clock trees, both power grids, macro rings sized from the sign-off macro
  power and spare cells; the ECO stages of 1.1 and 2.1 in their release
  commits
* the hand-off views of each release, each checked, and for 3.0 the UPF of
  the flat netlist with its domain check
* the chip's SDC lines for the ring's series decode path between two copies,
  with a two-copy bench that asserts the path is never sensitized

## Targets and results

The figures of release 5.1 come from run r29, the development sign-off of
both 8-bank parts on the working tree up to commit cacca07
(runs/r29_release_5_1_build.rst), and its release run r30 from a clean
checkout of cacca07; the derivative keeps release 5.0's layout and figures.
The figures of release 5.0 come from run r27, the development sign-off of
all three configurations on commit 86731da (runs/r27_release_5_0_build.rst),
and its release run r28 from a clean checkout of that commit. The figures of releases 4.0 and 4.1 come from run r22, the development
sign-off of the derivative, and the release run r25 of 4.1 on commit 2dcc4d4
gave every one of them again with signoff 1.6d, with its bench's coverage
and faults (runs r23 on 02aecee and r24 on 3577aa2 gave them too). The figures of
release 3.0 come from run r20, the development sign-off of
both parts on commit 644918b, and the release run r21 on commit e8b0179 gave
every one of them again. The figures of release 2.1 come from run r18 (release commit 5d422ce, whose
clean clone started at 0840aa6, see its record), and run r19 on commit
e1b7fdb gave every one of them again; those of release 2.0 from
run r15 on commit bf88612 (the release run; its layout equals that of the
development build r14), those of release 1.1 from run r12 on commit
e6d73d9. Figures that rest on the typical-only macro views are estimates.

| Target | Specification | Release 5.1, 0.9 GHz (runs r29, r30) | Release 5.1, 0.8 GHz (runs r29, r30) | Release 5.0, 0.9 GHz (runs r27, r28) | Release 5.0, 0.8 GHz (runs r27, r28) | Release 5.0 and 5.1, oec_top_b4 (runs r27, r28) | Release 4.1 and 4.0, oec_top_b4 (runs r22, r25) | Release 3.0, 0.9 GHz (runs r20, r21) | Release 3.0, 0.8 GHz (runs r20, r21) | Release 1.1 (run r12) | Release 2.0 (run r15) | Release 2.1 (runs r18, r19) | 
|---|---| --- | --- | --- | --- | --- | --- | --- | --- |---|---|---|
| Core clock, SS 0.63 V 100 C | 1.25 ns (1.1, 3.0 at 0.8 GHz, 4.0), 1.111 ns (2.0, 2.1, 3.0 at 0.9 GHz); 30 ps setup uncertainty, 5 % OCV, 10 % on macros | setup slack +69.0 ps (func), +68.7 ps (func_off), +834.7 ps in scan_shift | setup slack +208.0 ps (func), +207.7 ps (func_off), +973.7 ps in scan_shift | setup slack +115.2 ps (func and func_off), +812.9 ps in scan_shift | setup slack +254.2 ps (func and func_off), +951.9 ps in scan_shift | setup slack +91.2 ps (func), +903.9 ps in scan_shift | setup slack +74.9 ps (func), +960.4 ps in scan_shift | setup slack +15.6 ps (func), +16.1 ps (func_off), +860.9 ps in scan_shift | setup slack +154.6 ps (func), +155.1 ps (func_off), +999.9 ps in scan_shift | setup slack +30.4 ps (func and func_off), +944.4 ps in scan_shift | setup slack +48.3 ps (func and func_off), +851.2 ps in scan_shift | setup slack +48.3 ps (func and func_off), +851.2 ps in scan_shift; worst through the ECO spares +53.9 ps | 
| Ring clock | 10 ns, asynchronous | met; crossings pass | met; crossings pass | met; crossings pass | met; crossings pass | met; crossings pass | met; crossings pass | met; crossings pass | met; crossings pass | met; crossings pass | met; crossings pass | met; crossings pass | 
| Hold, SS and FF | 10 ps uncertainty | +16.7 ps at FF | +16.7 ps at FF | +16.6 ps at FF | +16.6 ps at FF | +17.9 ps at FF | +13.0 ps at FF | +17.9 ps at FF | +17.9 ps at FF | +15.9 ps at FF | +16.4 ps at FF | +16.4 ps at FF | 
| Port budgets | host 450 ps, TX/RX 550 ps, ring 4.0 ns | met; port skew 10.8 ps | met; port skew 10.8 ps | met; port skew 9.1 ps | met; port skew 9.1 ps | met; port skew 8.7 ps | met; port skew 19.4 ps | met; port skew 13.6 ps | met; port skew 13.6 ps | met; port skew 13.0 ps | met; port skew 21.4 ps | met; port skew 21.4 ps | 
| Clock skew | port registers within 5 % of the period or 30 ps | clk 20.2 ps (skew check 14.6 ps, bar 18 ps) | clk 20.2 ps | clk 17.3 ps (skew check 16.6 ps, bar 18 ps) | clk 17.3 ps | clk 17.8 ps (skew check 18.8 ps, bar 25 ps) | clk 33.0 ps (limit 62.5 ps) | clk 23.8 ps (limit 55.6 ps at port registers) | clk 23.8 ps (limit 62.5 ps) | clk 22 ps | clk 33.0 ps | clk 33.0 ps | 
| Modes | func, func_off, scan_shift | all three at SS, TT, FF | all three at SS, TT, FF | all three at SS, TT, FF | all three at SS, TT, FF | func and scan_shift at SS, TT, FF | func and scan_shift at SS, TT, FF; func_off has no object | all three at SS, TT, FF | all three at SS, TT, FF | all three at SS, TT, FF | all three at SS, TT, FF | all three at SS, TT, FF | 
| Throughput | at most 3.0 cycles per action and per report | 3.0 and 3.0 | 3.0 and 3.0 | 3.0 and 3.0 | 3.0 and 3.0 | 3.0 and 3.0 | 3.0 and 3.0 | 3.0 and 3.0 | 3.0 and 3.0 | 3.0 and 3.0 | 3.0 and 3.0 | 3.0 and 3.0 | 
| Latency, no contention | at most 8 cycles | 7 and 7 | 7 and 7 | 7 and 7 | 7 and 7 | 7 and 7 | 7 and 7 | 7 and 7 | 7 and 7 | 7 and 7 | 7 and 7 | 7 and 7 | 
| Outline | die at most 37,000 um2 | 3.0's; pins, pin order and outline held against 1.1 | the same | 3.0's; pins, pin order and outline held against 1.1 | the same | 4.1's, 144.50 x 172.80 um; pins equal 4.1's | its own, 1.2:1: 144.50 x 172.80 um, 24,970 um2 | the same; LEF equal to 2.0's and 2.1's | the same; LEF equal to 1.1's | 172.42 x 213.57 um, 36,824 um2 | the same; LEF equal to 1.1's | the same; LEF equal to 2.0's | 
| Utilization | 53 % at the floorplan | 65.7 % after routing | as 0.9 GHz | 65.7 % after routing | as 0.9 GHz | 53.1 % at the floorplan; 56.2 % after routing | 52.9 %; 56.1 % after routing; always-on 57.6 % with macros | 53.1 %; 65.5 % after routing; always-on core 57.8 %, fence 54.8 % with macros | as 0.9 GHz | 52.9 %; 65.0 % after routing | 53.1 %; 65.2 % after routing; always-on core 57.5 %, fence 54.8 % with macros | 65.2 % after routing, placement of 2.0 | 
| Area budget of the grade | scan netlist cell area at most about 380 um2 over 1.1's | synthesized cell area 6,885.8 um2 after layout | as 0.9 GHz | synthesized cell area 6,876.4 um2 after layout | as 0.9 GHz | - | - | synthesized cell area 6,817.4 um2 after layout (2.0: 6,733.6) | as 0.9 GHz | - | +36.1 um2 (synthesized logic 5,113.3 against 5,077.2 um2) | - (no cell added) | 
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7; ECO wiring on M1 to M7, M8 and M9 unchanged | 
| SLVT share | at most 32 % of logic cells | 3.5 % (PD_AON 3.6 %, PD_BANKHI 0.8 %) | as 0.9 GHz | 6.3 % (PD_AON 6.5 %, PD_BANKHI 3.2 %) | as 0.9 GHz | 2.8 % | 0.8 % | 3.9 % (PD_AON 4.1 %, PD_BANKHI 1.0 % by the UPF) | as 0.9 GHz | 0 % | 4.1 % (PD_AON 4.2 %, PD_BANKHI 0 %) | 4.1 %, as 2.0 | 
| Static IR drop, func | 3 % at 1.25 x peak (2.4 % at the workload) | worst 1.44 % (VSS) at 67.5 mW | worst 1.32 % (VSS) at 60.6 mW | worst 1.45 % (VSS) at 67.5 mW | worst 1.29 % (VSS) at 60.6 mW | worst 1.26 % (VDD) at 42.1 mW | worst 1.20 % (VDD) at 41.6 mW | worst 1.26 % (VSS) at 66.9 mW | worst 1.14 % (VSS) at 60.1 mW | worst 1.59 % (VSS) at 60.2 mW | worst 1.30 % (VSS) at 66.8 mW | worst 1.30 % (VSS) at 66.8 mW | 
| Static IR drop, func_off and scan_shift | as func | 1.38 % (64.6 mW) and 0.69 % (38.8 mW) | 1.23 % (57.4 mW) and 0.62 % (35.2 mW) | 1.49 % (64.6 mW) and 0.69 % (38.9 mW) | 1.33 % (57.5 mW) and 0.62 % (35.3 mW) | - and 0.56 % (21.1 mW) | - and 0.56 % (20.9 mW) | 1.39 % (64.1 mW) and 0.69 % (38.9 mW) | 1.24 % (57.0 mW) and 0.62 % (35.3 mW) | 1.60 % (57.1 mW) and 0.62 % (35.2 mW) | 1.33 % (63.9 mW) and 0.69 % (38.8 mW) | 1.33 % (63.9 mW) and 0.69 % (38.8 mW) | 
| Leakage, TT, every mode | - | 1.32 mW | as 0.9 GHz | 1.34 mW | as 0.9 GHz | 0.79 mW | 0.78 mW | 1.33 mW; func_off with PD_BANKHI off 0.81 mW | as 0.9 GHz | 1.30 mW | 1.32 mW | 1.32 mW; func_off with PD_BANKHI off 0.81 mW | 
| Isolation, region off | no unknown on always-on nets or ports | pass, RTL and final netlist, region from the UPF; domain check pass; region clock stopped while OFF | as 0.9 GHz | pass, RTL and final netlist, region from the UPF; domain check pass | as 0.9 GHz | no object: no switched region | no object: no switched region | pass, RTL and final netlist, region from the UPF; domain check pass | as 0.9 GHz | pass, RTL and final netlist | pass, RTL and final netlist | pass, RTL and final netlist | 
| Scan | eight chains, shift at 100 MHz | all eight flushed; spare flops on no chain | as 0.9 GHz | all eight flushed; spare flops on no chain | as 0.9 GHz | all eight flushed, all always-on | all eight flushed, all always-on | all eight flushed; spare flops on no chain | as 0.9 GHz | all eight flushed, chains of 1.0 | all eight flushed; spare flops on no chain | all eight flushed, chains of 2.0 | 
| MBIST | all ten macros | pass | pass | pass | pass | six macros, pass | six macros, pass; a stuck cell in bank 3 and in each symbol table half reported as macro 3, 8 and 9 | pass | pass | pass | pass | pass | 
| DRC, LVS | no class beyond a stock block's | pass, pass; router rule check 0 | pass, pass | pass, pass; router rule check 0 | pass, pass | pass, pass; router rule check 0 | pass, pass; router rule check 0 | pass, pass; router rule check 0 | pass, pass | pass, pass; 1 rule-check marker left by the router | pass, pass; router rule check 0 | pass, pass; router rule check 0 | 
| Spare cells | about 1 % of instances (2.0) | spare list regenerated (doc/spare_cells.csv) | as 0.9 GHz | spare list regenerated (doc/spare_cells.csv) | as 0.9 GHz | 406 spares and 29 ties, list regenerated | 406 spares and 29 ties in 29 groups | 532 spares and 38 ties in 38 groups, OR2 and AO21 added | as 0.9 GHz | none | 456 spares and 38 ties (1.1 %) | 4 used (2 AO22, INV, AOI21), 452 left | 
| Window depth | 6 to 12, nearest 50,000 instances | W = 12 | W = 12 | W = 12 | W = 12 | W = 12 | W = 12 | W = 12 | W = 12 | W = 12 | W = 12 | W = 12 | 
| Cells | planned size, ceiling 100,000 | 37,030 synthesized, 45,757 placed | as 0.9 GHz | 37,317 synthesized, 46,055 placed | as 0.9 GHz | 33,656 synthesized, 40,373 placed | 33,425 synthesized, 40,353 placed (ceiling 84,000) | 37,064 synthesized, 45,886 placed | as 0.9 GHz | 36,913 synthesized, 44,187 placed | 37,192 synthesized, 45,514 placed | 37,064 synthesized (revision 3), 45,514 placed; 0 added, removed, resized or moved; 12 nets routed again | 

## Tests

The test command, which CI runs on every landing:

    make ci

It needs the installed tools listed in the tool notes under tools/ (synthesis, layout,
simulation and equivalence tools, with OpenROAD, OpenSTA, Verilator and
KLayout), the ASAP7 platform under `$FLOW_HOME`, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off. Outside CI:

| Command | What it does |
|---|---|
| `make GRADE=g900 signoff` | the 0.9 GHz part: synthesis and the full flow to GDS in build/g900 at 8 threads, release 1.1 rebuilt (frozen pins and outline), the sign-off of signoff/oec_top_g900.toml, the own checks (floorplan, domain check, netlist isolation, scan, skew, LEF against 1.1's and 2.0's, bump map, spare list, bench period, Vt by domain, four-state checks) and the power and IR runs of func_off and scan_shift |
| `make signoff` | the same for the 0.8 GHz part on the same layout, with signoff/oec_top.toml |
| `signoff run signoff/oec_top_g900.toml --release --out build/signoff/release_g900` | the release bars of the 0.9 GHz part (signoff/oec_top.toml for the 0.8 GHz part) |
| `make GRADE=g900 views check-views`, `make views check-views` | the hand-off views of each part (LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS, UPF, one SDC per mode), each checked |
| `make GRADE=g900 tables RUN=name`, `make tables RUN=name` | the timing and IR tables of every mode into runs/ |
| `make GRADE=g900 path-classes view-differences` | endpoints by class and views against release 2.1 (without GRADE: against release 1.1) |
| `make GRADE=g900 path-classes-signoff path-classes-signoff-bad` | setup endpoints by class in func and func_off on a sign-off run's own database and SS parasitics (CLASS_SIGNOFF, by default the part's last sign-off), each mode held to the run's worst slack, and three bad inputs that must stop it; release 3.0's table is doc/classes/classes_3_0_g900.txt |
| `make GRADE=g900 leakage-domains leakage-domains-bad` | power of every mode by power domain, with the domains of the UPF |
| `make release-1.1`, `make release-2.0`, `make release-2.1` | each older release rebuilt from its release commit and checked against its digests |
| `make release-3.0`, `make release-4.0` | releases 3.0 and 4.1 rebuilt from their release commits (e8b0179, 2dcc4d4) against the digests of 3.0 and 4.0 |
| `make GRADE=g900 check-digest-5.1 check-digest-5.1-bad`, the same with GRADE=b4 | the part's layout in this tree against release 5.1's digests, and a netlist with one added cell that must fail |
| `make GRADE=b4 check-digest-5.0 check-digest-5.0-bad` | the derivative's layout against release 5.0's digests, which 5.1 keeps |
| `make GRADE=g900 check-region-assign check-region-assign-bad` | the region assignment of new cells around clamps whose inputs are swapped, on the placed database, and the pin-name rule that must fail |
| `make tx-fifo-bench tx-fifo-bench-bad` | the TX FIFO testbench on four seeds beside release 3.0's unit, and three bad units that must fail |
| `make GRADE=b4 signoff` | the derivative: its layout in build/b4, the 8-bank layout in build/g900 for the pin order reference, the sign-off of signoff/oec_top_b4.toml, its own checks (floorplan, pin order against the 8-bank layout, bump map, spares, scan, skew, Vt, reset four-state, MBIST, equivalence, ring pair; the region's checks say they have no object) and the scan_shift power run |
| `signoff run signoff/oec_top_b4.toml --release --out build/signoff/release_b4` | the derivative's release bars |
| `make GRADE=b4 views check-views`, `make GRADE=b4 tables RUN=name` | the derivative's views, checked, and its tables |
| `make GRADE=b4 path-classes crossbar-length tready-tree` | the derivative's endpoints by class, crossbar wire length and the fan-out of tx_tready, each beside release 3.0 |
| `make GRADE=b4 clock-sink-paths` | the earliest and latest clk sinks at SS with their tree paths and the SRAM clock taps, after the sign-off (without GRADE: release 3.0's) |
| `make model` | the Murphi models |

`make ci` runs the function checks, the placement, floorplan, bump map and
Vt checks, equivalence and the early sign-off for the 0.9 GHz part, holds
the 8-bank layout to release 5.1's digests with its bad input, runs the
region assignment test with its bad input, the TX FIFO testbench with its
bad units and the bench at the 0.8 GHz part's period, and runs the same
checks for the derivative, whose layout it holds to the digests of 5.1 and
5.0. The
two parts run side by side, each with its output in build/ci (ci-8bank.log,
ci-b4.log), and a failed part's log tail is printed. The derivative's pin
order against the 8-bank final layout is checked last, with its bad inputs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/b4 the derivative's own top, package and units |
| sim/ | simulation models of the macros and the two kit cells the RTL instantiates |
| tb/ | self-checking testbench and reference model |
| tests/ | own checks; tests/cases holds inputs the project writes |
| model/ | Murphi models |
| constraints/ | SDC by mode and the period file of each part (constraints/g900/ for 0.9 GHz, constraints/b4/ for the derivative) |
| flow/ | layout scripts, one per stage, and the pin list of release 1.1; flow/b4 the derivative's settings, floorplan and pins |
| upf/ | power intent of the RTL, the UPF writer of the final netlist and the domain check |
| releases/ | the rebuilds of releases 1.1, 2.0 and 2.1 from their commits, and the digests of every release |
| scripts/ | floorplan, bump map, threshold, domain and view checks |
| tools/ | everything specific to the team's tools: make includes, synthesis script, notes |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification and datasheets |
| runs/ | runs table and run records |
