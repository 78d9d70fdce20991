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

The block is **signed off and released as 1.0**. `make signoff` on a clean
checkout of commit bdd0306 gave SIGNOFF PASS (run r08), the release bars of the
sign-off command passed on the same layout, and every one of the project's
own checks passed. RTL is frozen at commit 2c6ad5c: from there on an RTL
change needs a reason from a report, a review finding or a failing test.

![oec_top after routing](doc/images/oec_top_final.png)

## Release 1.0

Release 1.0 is the design of commit bdd0306, built and checked from a clean
checkout with an empty build folder in run r08, whose record is in runs/: `make
signoff` (SIGNOFF PASS, own checks pass, power and IR of func_off and
scan_shift), `signoff run signoff/oec_top.toml --release` (SIGNOFF PASS),
`make views check-views` and `make ci`. Later commits change doc/, runs/ and
this file, and fix the power-domain report of the clock skew script, which
had counted only 8 of the 552 fence registers. The verdict of that check does
not depend on the report. Figures that rest on the typical-only SRAM views are marked as
estimates.

Closed:

* specification, interface, review tables, floorplan, integration notes with
  the hand-off list and the chip's rules, formal models (`make model`) and the
  project's own checks (doc/)
* full RTL at W = 12, frozen; testbench and reference model (12 runs, all
  pass; at the release 99.5 % of lines and 97.7 % of branches covered,
  28 of 30 and 19 of 20 mutants caught)
* the flow from synthesis to a routed, filled GDS with eight scan chains,
  clock trees and both power grids, proved equal to the RTL
* the hand-off views (`make views`): GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, one stand-alone SDC per mode, UPF, each checked by `make
  check-views`; timing and IR tables of every mode (`make tables`, in runs/)

Open, with their reasons:

* three mutants that no port can show, listed with their argument in the
  verification plan (Irsina-OEC Verification, section 7)
* the macro views are typical only, so every path through a macro, the macro
  power and the IR drop are estimates
* the DRC deck of the sign-off command runs on 80 of the die's 396 windows a
  draw, so windows that no draw reached are unseen
* the chip constraint of the ring's series decode path between two copies
  (Irsina-OEC Integration, section 7)

## Targets and results

The figures come from run r08 on commit bdd0306.

| Target | Specification | Measured (run r08) |
|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.25 ns, 30 ps setup uncertainty, 5 % OCV, 10 % on macros | setup slack +53.6 ps (func and func_off), +944.4 ps in scan_shift |
| Ring clock | 10 ns, asynchronous | met; crossings pass |
| Hold, SS and FF | 10 ps uncertainty | hold slack +15.9 ps at FF |
| Port budgets | host 450 ps, TX/RX 550 ps, ring 4.0 ns | met; port skew 13 ps on clk, 4.4 ps on ring_clk |
| Clock skew | port registers within 5 % of the period or 30 ps | clk 22 ps (sign-off); latency spread at SS 20.3 ps always-on and 9.8 ps in the fence; ring_clk 7.9 ps |
| Modes | func, func_off, scan_shift | all three timed at SS, TT, FF; tables of run r08 in runs/ |
| Throughput | at most 3.0 cycles per action and per report | 3.0 and 3.0 |
| Latency, no contention | at most 8 cycles | 7 and 7 |
| Outline | die at most 37,000 um2 | 172.42 x 213.57 um, 36,824 um2 |
| Utilization | 53 % at the floorplan | 52.9 %; 65.0 % after routing (sign-off's measure); always-on core 57.3 %, fence 54.7 % with macros |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; power M8, M9 and the lower mesh of M5 and M6 |
| SLVT share | at most 32 % of instances | 0 % |
| Static IR drop, func | 3 % at 1.25 x peak (2.4 % at the workload) | VDD 0.84 %, VDD_SW 0.79 %, VSS 1.59 % at 60.2 mW (estimates) |
| Static IR drop, func_off and scan_shift | as func | worst rail 1.60 % and 0.62 % (estimates) |
| Isolation, region off | no unknown on always-on nets or ports | pass on the RTL and on the final netlist |
| Scan | eight chains, shift at 100 MHz | all eight flushed on the final netlist |
| MBIST | all ten macros | pass; stuck cells found in banks 5 and 6 and in the symbol table |
| DRC, LVS | no class beyond a stock block's | pass, pass |
| Window depth | 6 to 12, nearest 50,000 instances | W = 12 |
| Cells | planned size, ceiling 100,000 | 36,885 synthesized, 44,162 placed |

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
| `make signoff` | rebuilds the block from a clean checkout to GDS, runs the full sign-off, the project's own checks on the final layout, and the power and IR runs of func_off and scan_shift |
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
| flow/ | layout scripts, one per stage |
| scripts/ | floorplan, bump map and threshold checks |
| tools/ | everything specific to the team's tools: make includes, synthesis script, notes |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification and datasheets |
| runs/ | runs table and run records |
