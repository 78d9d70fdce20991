# Irsina-OEC

Irsina-OEC (oec_top) is the stateful order-entry codec of a trading NIC. It
takes 128-bit host action descriptors (new, cancel, replace) on an AXI4-Stream
port, keeps one 128-bit record per live order in an eight-bank state table
with two-choice hashing, streams the exchange's binary messages on a 128-bit
TX stream, and turns execution reports from a 128-bit RX stream into record
updates and host completions. Configuration runs on a daisy-chained register
ring with its own clock. The block is one flat level in ASAP7 at 0.8 GHz with
ten SRAM macros. Banks 4 to 7 and their lanes sit in PD_BANKHI, a fenced region
along the east edge on the switched rail VDD_SW.

The block has three releases, which take the same place on the chip with the
same outline, pins and abstract:

* **Release 2.1**, revision 3 of the 0.9 GHz part: a FILL report of quantity 0
  is rejected with BAD_QTY and the record unchanged (ID 32'h4F454303), made
  as a metal-only ECO on the routed database of release 2.0 with four of its
  spare cells. No cell is added, removed, resized or moved; only M1 to M7
  wiring changes. Signed off in run r18 on commit 5d422ce and again, with
  the same layout and figures, in run r19 on commit e1b7fdb, whose `make ci`
  ran on a clean checkout (see below).
* **Release 2.0**, the 0.9 GHz speed grade: revision 2 closed at a core
  period of 1.111 ns in a full build of its own, with spare cells. On a
  clean checkout of commit bf88612, `make GRADE=g900 signoff` built the layout
  and passed every own check, the sign-off command gave SIGNOFF PASS and
  passed its release bars, the views were built and checked, release 1.1 was
  rebuilt equal to its digests, and `make ci` passed (run r15).
* **Release 1.1**, 0.8 GHz: revision 2 (a NEW or REPLACE of quantity 0 is
  rejected with BAD_QTY, ID 32'h4F454302) as an ECO on the routed database of
  release 1.0, signed off in run r12 on commit e6d73d9. It stays a product
  and is rebuilt by `make release-1.1` from that commit and checked against
  committed digests.

rtl/ and tb/ hold revision 2, frozen at commit 7ac82eb, which releases 1.1
and 2.0 carry; the grade changed no line of it. Revision 3 is two patches in
eco/ that make applies to copies of rtl/ and tb/ in build/rev3.

![oec_top, release 2.0, final layout of run r15](doc/images/oec_top_g900_final.png)

![oec_top, release 1.1 after the ECO of revision 2](doc/images/oec_top_final.png)

## Release 2.1, revision 3 by metal-only ECO

Revision 3 changes one behaviour (Irsina-OEC Interface, sections 6, 7.4,
8.3 and 9.2): a FILL of quantity 0 completes BAD_QTY with the record
unchanged and described as it stands, a LIVE record of leaves 0 included,
which revision 2 freed with an occupancy release; without a record it
completes NOT_FOUND; as a rejected operation it writes nothing into the
window. The ID reads 32'h4F454303. Actions, the other reports, credits,
intervals (3.0 cycles) and latencies (7 cycles) are those of revision 2. The
0.8 GHz part has no spare cells and stays revision 2 (release 1.1).

How it is made, with `make GRADE=g900 REVISION=3 ...`:

* start: a make of the grade alone rebuilds release 2.0 at its pinned 8
  layout threads and checks it against the digests of run r15
  (releases/release-2.0.sha256); run r16 showed a clean rebuild equal to them.
* RTL and bench: eco/rtl_revision3.patch (the overfill condition of a FILL
  takes the zero-quantity term; the ID) and eco/tb_revision3.patch (model,
  directed cases in the review run, 1 in 16 FILL reports of quantity 0 in the
  random run, every register read over the ring), applied to copies in
  build/rev3; the bench patch was written from the specification before the
  RTL patch. Design file design_g900_eco.json names the copies.
* netlist: eco/revision3_spares.patch rewires four spares of 2.0 by pin
  (AO22 for overfill OR zero quantity, INV and AOI21 masking the emptied
  compare that frees a record, AO22 for ID bit 0 on the ID address),
  reusing revision 2's two zero detects of the quantity. Each spare is the
  one of its kind and domain that adds least wire (eco/spare_choice.py).
  A random screen, the equivalence tool and the sign-off's equivalence with
  the synthesis of revision 3 stand behind it; 2.0's netlist fails them.
* layout: new stages flow/spare_rewire.tcl, spare_route.tcl (incremental
  route of the 12 touched nets) and spare_finish.tcl (no fill placed).
  1.1's ECO stages are unchanged and still give 1.1's digests.
* sign-off: signoff/oec_top_g900_eco.toml, which includes the locked limits
  of the ECO (the grade's limits and zero cells added, removed, resized and
  moved) and holds base layers, pins, pin order, outline and clock tree
  against 2.0's final DEF.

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
of the sign-off was at that period. `GRADE=g900` on make's command line
selects the grade; without it, make works on release 1.1 as before.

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

How each release is rebuilt:

* release 1.1: `make release-1.1` extracts commit e6d73d9 into
  build/release-1.1 and builds it with its own make (which extracts and
  builds release 1.0 from bdd0306 in turn), then compares the GDS (without
  its dates), the final DEF and netlist and the synthesis netlist with
  releases/release-1.1.sha256; the rebuild on this machine equals run r12.
  `make release-1.1-signoff` runs that tree's own sign-off and checks.
* release 1.0: `make eco-start`, checked against eco/release-1.0.sha256.
* release 2.0: `make GRADE=g900 release-2.0` from this tree at 8 layout
  threads, checked against releases/release-2.0.sha256 (run r15); `make
  GRADE=g900 signoff` adds its sign-off.
* release 2.1: `make GRADE=g900 REVISION=3 release-2.1` from this tree,
  checked against releases/release-2.1.sha256 (runs r18 and r19); `make
  GRADE=g900 REVISION=3 signoff` adds its sign-off.

The ECO stages of 1.1 (eco/, flow/eco_*.tcl) and `make signoff` without a
grade remain, and read the present flow files.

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

Closed in the project as a whole:

* specification, interface, review tables, floorplan, integration notes with
  the hand-off list and the chip's rules, formal models (`make model`) and the
  project's own checks (doc/)
* full RTL at W = 12, revision 2; testbench and reference model (12 runs, all
  pass; 99.5 % of lines and 97.4 to 97.7 % of branches covered; 29 of 30 and
  19 of 20 mutants caught with the second benches; eight planted faults of
  revision 2 caught)
* the flow from synthesis to a routed, filled GDS with eight scan chains,
  clock trees, both power grids and spare cells, and the ECO stages
* the hand-off views of each release, each checked
* the chip's SDC lines for the ring's series decode path between two copies,
  with a two-copy bench that asserts the path is never sensitized

## Targets and results

The figures of release 2.1 come from run r18 (release commit 5d422ce, whose
clean clone started at 0840aa6, see its record), and run r19 on commit
e1b7fdb gave every one of them again; those of release 2.0 from
run r15 on commit bf88612 (the release run; its layout equals that of the
development build r14), those of release 1.1 from run r12 on commit
e6d73d9. Figures that rest on the typical-only macro views are estimates.

| Target | Specification | Release 1.1 (run r12) | Release 2.0 (run r15) | Release 2.1 (runs r18, r19) | 
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.25 ns (1.1), 1.111 ns (2.0, 2.1); 30 ps setup uncertainty, 5 % OCV, 10 % on macros | setup slack +30.4 ps (func and func_off), +944.4 ps in scan_shift | setup slack +48.3 ps (func and func_off), +851.2 ps in scan_shift | setup slack +48.3 ps (func and func_off), +851.2 ps in scan_shift; worst through the ECO spares +53.9 ps | 
| Ring clock | 10 ns, asynchronous | met; crossings pass | met; crossings pass | met; crossings pass | 
| Hold, SS and FF | 10 ps uncertainty | +15.9 ps at FF | +16.4 ps at FF | +16.4 ps at FF | 
| Port budgets | host 450 ps, TX/RX 550 ps, ring 4.0 ns | met; port skew 13.0 ps | met; port skew 21.4 ps | met; port skew 21.4 ps | 
| Clock skew | port registers within 5 % of the period or 30 ps | clk 22 ps | clk 33.0 ps | clk 33.0 ps | 
| Modes | func, func_off, scan_shift | all three at SS, TT, FF | all three at SS, TT, FF | all three at SS, TT, FF | 
| Throughput | at most 3.0 cycles per action and per report | 3.0 and 3.0 | 3.0 and 3.0 | 3.0 and 3.0 | 
| Latency, no contention | at most 8 cycles | 7 and 7 | 7 and 7 | 7 and 7 | 
| Outline | die at most 37,000 um2 | 172.42 x 213.57 um, 36,824 um2 | the same; LEF equal to 1.1's | the same; LEF equal to 2.0's | 
| Utilization | 53 % at the floorplan | 52.9 %; 65.0 % after routing | 53.1 %; 65.2 % after routing; always-on core 57.5 %, fence 54.8 % with macros | 65.2 % after routing, placement of 2.0 | 
| Area budget of the grade | scan netlist cell area at most about 380 um2 over 1.1's | - | +36.1 um2 (synthesized logic 5,113.3 against 5,077.2 um2) | - (no cell added) | 
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7; ECO wiring on M1 to M7, M8 and M9 unchanged | 
| SLVT share | at most 32 % of logic cells | 0 % | 4.1 % (PD_AON 4.2 %, PD_BANKHI 0 %) | 4.1 %, as 2.0 | 
| Static IR drop, func | 3 % at 1.25 x peak (2.4 % at the workload) | worst 1.59 % (VSS) at 60.2 mW | worst 1.30 % (VSS) at 66.8 mW | worst 1.30 % (VSS) at 66.8 mW | 
| Static IR drop, func_off and scan_shift | as func | 1.60 % (57.1 mW) and 0.62 % (35.2 mW) | 1.33 % (63.9 mW) and 0.69 % (38.8 mW) | 1.33 % (63.9 mW) and 0.69 % (38.8 mW) | 
| Leakage, TT, every mode | - | 1.30 mW | 1.32 mW | 1.32 mW; func_off with PD_BANKHI off 0.81 mW | 
| Isolation, region off | no unknown on always-on nets or ports | pass, RTL and final netlist | pass, RTL and final netlist | pass, RTL and final netlist | 
| Scan | eight chains, shift at 100 MHz | all eight flushed, chains of 1.0 | all eight flushed; spare flops on no chain | all eight flushed, chains of 2.0 | 
| MBIST | all ten macros | pass | pass | pass | 
| DRC, LVS | no class beyond a stock block's | pass, pass; 1 rule-check marker left by the router | pass, pass; router rule check 0 | pass, pass; router rule check 0 | 
| Spare cells | about 1 % of instances (2.0) | none | 456 spares and 38 ties (1.1 %) | 4 used (2 AO22, INV, AOI21), 452 left | 
| Window depth | 6 to 12, nearest 50,000 instances | W = 12 | W = 12 | W = 12 | 
| Cells | planned size, ceiling 100,000 | 36,913 synthesized, 44,187 placed | 37,192 synthesized, 45,514 placed | 37,064 synthesized (revision 3), 45,514 placed; 0 added, removed, resized or moved; 12 nets routed again | 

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
| `make GRADE=g900 REVISION=3 signoff` | release 2.1: release 2.0 rebuilt and checked against its digests, the revision 3 copies, their synthesis, the metal-only ECO to GDS in build/g900eco, the sign-off of signoff/oec_top_g900_eco.toml, the own checks (release 1.1 and 2.0 rebuilt, patch screen, spare choice, equivalence bad input, LEF and bump map against 2.0, spare list with the used spares, floorplan with the keep-out shapes, scan, skew, isolation, Vt) and the power and IR runs of func_off and scan_shift |
| `signoff run signoff/oec_top_g900_eco.toml --release --out build/signoff/release_g900_eco` | the release bars of 2.1 |
| `make GRADE=g900 REVISION=3 release-2.1` | release 2.0 rebuilt, the ECO of revision 3 to GDS and its synthesis, checked against the digests of runs r18 and r19 |
| `make GRADE=g900 REVISION=3 views check-views rev3-record` | the hand-off views of 2.1, each checked, and the LEF and Liberty against 2.0's |
| `make GRADE=g900 REVISION=3 bench`, `make GRADE=g900 REVISION=3 REV3_RTL_PATCH= bench` | the bench of revision 3 on its RTL, and on revision 2's, where four runs must fail |
| `make GRADE=g900 release-2.0` | release 2.0 built at 8 threads and checked against the digests of run r15 |
| `make GRADE=g900 leakage-domains` | power of every mode by power domain from the sign-off power reports (`REVISION=3` for 2.1) |
| `make GRADE=g900 signoff` | release 2.0: synthesis and the full flow to GDS in build/g900, release 1.1 rebuilt and checked (the frozen start), the sign-off of signoff/oec_top_g900.toml, the own checks (LEF and bump map against 1.1, spare list, bench period, Vt share, scan, skew, isolation, floorplan) and the power and IR runs of func_off and scan_shift |
| `signoff run signoff/oec_top_g900.toml --release --out build/signoff/release_g900` | the release bars of 2.0 on the same layout |
| `make GRADE=g900 views check-views` | the hand-off views of 2.0, each checked |
| `make release-1.1`, `make release-1.1-signoff` | release 1.1 rebuilt from e6d73d9 and checked against its digests; that tree's own sign-off and checks |
| `make signoff` | release 1.1 from this tree: release 1.0 rebuilt, the ECO of revision 2 to GDS, checked against 1.1's digests, the full sign-off and own checks |
| `make eco-record eco-paths macro-clock-paths` | the ECO's layers and paths; SRAM clock paths (`GRADE=g900` for the grade) |
| `make views check-views` | the hand-off views of 1.1 |
| `make tables RUN=name` | the timing and IR tables of every mode into runs/ (`GRADE=g900` for the grade) |
| `make model` | the Murphi models |

`make ci` runs the function checks, the placement, floorplan, bump map and
Vt checks, equivalence and the early sign-off on the grade, the bench of
revision 3, and the bench of release 1.1 at its own period.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the macros and the two kit cells the RTL instantiates |
| tb/ | self-checking testbench and reference model |
| tests/ | own checks; tests/cases holds inputs the project writes |
| model/ | Murphi models |
| constraints/, upf/ | SDC by mode and the period file of each grade (constraints/g900/), power intent |
| flow/ | layout scripts, one per stage, the ECO stages, and the pin list of release 1.1 |
| eco/ | the patches of revisions 2 and 3 (RTL, bench, netlist on spares), their generators, screens and spare choice, and the checksums of release 1.0 |
| releases/ | the rebuild of release 1.1 from its commit, and the checksums of releases 1.1 and 2.0 |
| scripts/ | floorplan, bump map and threshold checks |
| tools/ | everything specific to the team's tools: make includes, synthesis script, notes |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification and datasheets |
| runs/ | runs table and run records |
