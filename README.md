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

The block is **signed off and released as 1.1**, which is revision 2 of the
design: a NEW or REPLACE of quantity 0 is rejected with BAD_QTY, and the ID
register reads 32'h4F454302. Revision 2 is an ECO on the routed database of
release 1.0, which make rebuilds from the release commit bdd0306. `make
signoff` on a clean checkout of commit e6d73d9 built the layout and passed
every own check, and the sign-off command gave SIGNOFF PASS on it and passed
its release bars (run r12; its first pair of sign-off runs failed only the
faults check, whose copies of the project filled the disk, and both were run
again on the same checkout). The RTL of revision 2 is frozen at
commit 7ac82eb.

![oec_top after the ECO of revision 2](doc/images/oec_top_final.png)

## Release 1.1

Release 1.1 is the design of commit e6d73d9, built and checked from a clean
checkout with an empty build folder in run r12, whose record is in runs/:
`make signoff` (release 1.0 rebuilt and found equal to run r08, the ECO to
GDS, SIGNOFF PASS, own checks pass, power and IR of func_off and scan_shift),
`signoff run signoff/oec_top.toml --release` (SIGNOFF PASS), `make views
check-views` and `make ci`. A first release run (r09, commit f5aba4b) failed
on three checks that found no synthesis netlist of the new RTL, which `make
signoff` did not yet build. The second (r10, commit a366a55) passed `make
signoff`, and its release bars failed only on the record of figures, which
lacked the new figure of zero-quantity rejections; the figures it recorded
were committed. The third (r11, commit 148db10) passed both sign-off runs and
the own checks, and stopped in the hand-off SDC check, which looked for the
flow's final DEF instead of the ECO's. Later commits change doc/, runs/ and
this file, and rename the two make targets of the ECO's equivalence proof
(eco-equivalence), which neither the layout nor the sign-off reads. Figures
that rest on the typical-only SRAM views are estimates.

The ECO adds 24 patch cells and one repair buffer in free sites, moves, removes
and resizes no cell of 1.0, keeps pins, outline and clock tree, and routes
67 nets again on M1 to M7. 1.0 has no spare cells, so this is an all-layer
ECO. The equivalence tool proves the ECO netlist equal to the new RTL, and
the release netlist not. The worst setup path of the block now runs through
the new occupancy gate, at +30.4 ps.

Release 1.0 (run r08, commit bdd0306) remains the start of the ECO and is
rebuilt by `make eco-start`.

Closed:

* specification, interface, review tables, floorplan, integration notes with
  the hand-off list and the chip's rules, formal models (`make model`) and the
  project's own checks (doc/)
* full RTL at W = 12, revision 2; testbench and reference model (12 runs, all
  pass; 99.5 % of lines and 97.7 % of branches covered; 29 of 30 and 19 of 20
  mutants caught with the second benches, 28 of 30 by the main bench alone;
  eight planted faults of revision 2 caught)
* the flow from synthesis to a routed, filled GDS with eight scan chains,
  clock trees and both power grids (release 1.0), and the ECO stages of
  revision 2 on its database (eco/, flow/eco_*.tcl)
* the hand-off views (`make views`): GDS, LEF (equal to 1.0's), Liberty at SS,
  TT and FF, netlist, SPEF, one stand-alone SDC per mode, UPF, each checked by
  `make check-views`; timing and IR tables of every mode (`make tables`, in
  runs/)
* the chip's SDC lines for the ring's series decode path between two copies,
  with a two-copy bench that asserts the path is never sensitized

Open, with their reasons:

* two mutants that no port can show, and the region clock gate mutant, which
  only the probe bench catches and which the release bars, counting the main
  bench alone, still count as a survivor (Irsina-OEC Verification, section 7)
* the sign-off draw of mutants holds none in the lines of revision 2; the eight
  planted faults stand for them
* the SRAM clock of lane 3 arrives about 90 ps ahead of lanes 0 to 2; every
  path meets (smallest slack 93.2 ps), the ECO keeps the tree, and the bounded
  tap rule is listed for the next full build (Irsina-OEC Simulation and Layout
  Checks, section 8.3)
* the macro views are typical only, so every path through a macro, the macro
  power and the IR drop are estimates
* the DRC deck of the sign-off command runs on 80 of the die's 396 windows a
  draw, so windows that no draw reached are unseen

## Targets and results

The figures come from run r12 on commit e6d73d9. Release 1.0 (run r08) is
given where the ECO moved a figure.

| Target | Specification | Measured (run r12) |
|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.25 ns, 30 ps setup uncertainty, 5 % OCV, 10 % on macros | setup slack +30.4 ps (func and func_off; +53.6 ps at 1.0), +944.4 ps in scan_shift |
| Ring clock | 10 ns, asynchronous | met; crossings pass |
| Hold, SS and FF | 10 ps uncertainty | hold slack +15.9 ps at FF |
| Port budgets | host 450 ps, TX/RX 550 ps, ring 4.0 ns | met; port skew 13 ps on clk |
| Clock skew | port registers within 5 % of the period or 30 ps | clk 22 ps (sign-off) |
| Modes | func, func_off, scan_shift | all three timed at SS, TT, FF; tables of runs r08 and r12 in runs/ |
| Throughput | at most 3.0 cycles per action and per report | 3.0 and 3.0 |
| Latency, no contention | at most 8 cycles | 7 and 7 |
| Outline | die at most 37,000 um2 | 172.42 x 213.57 um, 36,824 um2, equal to 1.0 |
| Utilization | 53 % at the floorplan | 52.9 %; 65.0 % after routing (sign-off's measure); always-on core 57.3 %, fence 54.7 % with macros |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; power M8, M9 and the lower mesh of M5 and M6 |
| SLVT share | at most 32 % of instances | 0 % |
| Static IR drop, func | 3 % at 1.25 x peak (2.4 % at the workload) | VDD 0.84 %, VDD_SW 0.79 %, VSS 1.59 % at 60.2 mW (estimates) |
| Static IR drop, func_off and scan_shift | as func | worst rail 1.60 % (VSS, 57.1 mW) and 0.62 % (VDD_SW, 35.2 mW) (estimates) |
| Isolation, region off | no unknown on always-on nets or ports | pass on the RTL and on the final netlist |
| Scan | eight chains, shift at 100 MHz | all eight flushed on the final netlist, chains of 1.0 |
| MBIST | all ten macros | pass; stuck cells found in banks 5 and 6 and in the symbol table |
| DRC, LVS | no class beyond a stock block's | pass, pass |
| Window depth | 6 to 12, nearest 50,000 instances | W = 12 |
| Cells | planned size, ceiling 100,000 | 36,913 synthesized (revision 2), 44,187 placed (44,162 at 1.0) |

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
| `make signoff` | rebuilds release 1.0 from its commit and checks it against run r08, runs the ECO of revision 2 to GDS, the full sign-off, the project's own checks on the ECO layout, and the power and IR runs of func_off and scan_shift |
| `make eco-start`, `make eco` | release 1.0 rebuilt and checked; the ECO to GDS in build/eco |
| `make eco-record eco-paths macro-clock-paths` | layers and nets the ECO changed, views against 1.0, worst paths through the ECO cells, SRAM clock paths (after `make signoff`) |
| `signoff run signoff/oec_top.toml --release --out build/signoff/release` | the release bars on the same layout |
| `make views check-views` | the hand-off views, each checked; the SDC check compares with the sign-off slack of `make signoff` |
| `make tables RUN=name` | the timing and IR tables of every mode into runs/ |
| `make model` | the Murphi models |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the macros and the two kit cells the RTL instantiates |
| tb/ | self-checking testbench and reference model |
| tests/ | own checks; tests/cases holds inputs the project writes |
| model/ | Murphi models |
| constraints/, upf/ | SDC by mode, power intent |
| flow/ | layout scripts, one per stage, and the ECO stages |
| eco/ | the ECO's patch, its generators and screen, the RTL patch and the checksums of release 1.0 |
| scripts/ | floorplan, bump map and threshold checks |
| tools/ | everything specific to the team's tools: make includes, synthesis script, notes |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification and datasheets |
| runs/ | runs table and run records |
