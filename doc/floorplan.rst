.. ============================================================================
.. floorplan.rst  Floorplan, power grid and bump map of oec_top
.. ============================================================================

==============================
Irsina-OEC Floorplan
==============================

1 Design
========

oec_top is placed flat in ASAP7 with ten fakeram macros and 44,162
standard cells (run r08). The eight 256x128 banks stand in four columns, two on each
side, and the pipeline runs north to south in the centre strip between them.
Banks 4 to 7 and their lanes form PD_BANKHI, an exclusive fence along the east
edge on VDD_SW. A monitor keep-out takes the north-east corner. Package bumps
lie over the whole die on a 40 um grid and feed the top metal directly.

The layout is built in ten stages, each reading the database of the one before
it and writing its own under build/oec_top/<stage>/. The stage scripts are in
flow/, their settings in flow/settings.tcl, and the make targets that run them
in tools/layout.mk.

========================  ===================  ===================================================
Stage                     Script               Result
========================  ===================  ===================================================
floorplan                 floorplan.tcl        outline, rows, macros, fence, keep-out, pins
pdn                       pdn.tcl              macro rings, both grids, supply connections (DEF)
tapcell                   tapcell.tcl          well taps on every row
scan                      scan.tcl             DFFHQN flops swapped for SDFH, chains open (DEF)
place_global              place_global.tcl     pins by placement, timing-driven placement
place_detail              place_detail.tcl     design repair, timing repair, legal placement (DEF)
scan_stitch               scan_stitch.tcl      eight chains by location, port buffers, scan_en tree
cts                       cts.tcl              clock trees, constraints again, setup and hold repair
route                     route.tcl            global route (stops on overflow), detailed route
final                     finish.tcl           fill, final DEF, netlist, SPEF, GDS merge, picture
========================  ===================  ===================================================

2 Outline
=========

Utilization is standard-cell area plus macro area over core area, 53 % at the
floorplan. The cell area is that of the scan netlist, so each DFFHQN flop counts
as its SDFH twin. Up to release 1.0 the floorplan script derived the outline
from the netlist, as described below. The outline of release 1.0 is handed
off, so later builds keep its core of 168.102 x 209.250 um (core_size in the
flow's settings) and the floorplan check still holds them to 53 %. A full
build of revision 2 with the derived outline came out one site wider, and one
M9 strap fewer left an M5 strap of VDD_SW unjoined. The derivation first took
a core 1.2 times as tall as it is wide. Two lower bounds then
hold whatever the cell area. The core is at least 2 x (84 + 2 x 4) + 25 =
209 um tall, so that two stacked banks with halos fit under the keep-out, and
a core raised to that height keeps its area and narrows. It is at least
57.44 + 49.44 + 60 = 166.88 um wide, so that the west group, the symbol pair
and the fence stand side by side. If the width bound raises the outline,
utilization falls below 53 % and the floorplan check fails.

The plan's estimate of 7,300 um2 of cells gave a core of 177 x 212 um. The
synthesized design has less, as the table shows for the scan netlist of the
released layout.

================================  ===============================================
Quantity                          Value (run r08)
================================  ===============================================
Cells, scan netlist               5,979 um2
Macros                            8 x 16.72 x 84 + 2 x 16.72 x 42 = 12,640 um2
Core area                         18,619 / 0.53 = 35,130 um2
Core at 1.2 to 1                  171.1 x 205.3 um, below the 209 um bound
Core                              35,130 / 209.25 = 167.89 um, 168.10 on sites,
                                  by 209.25 um on rows (1.24 to 1)
Utilization                       52.9 %
Core to die margin                2.16 um on every side (8 rows, 40 sites)
Die                               172.42 x 213.57 um, 36,824 um2
================================  ===============================================

The symbol pair keeps 8 um between its outlines, the two halos, where the bank
columns keep a 16 um lane channel. The symbol macros have no lane registers
and half the data width of a bank, so the narrower channel holds their
wiring. With a 16 um channel the width bound
was 174.88 um and utilization 50.6 %.

3 Macros
========

Each macro keeps 4 um on every side for its halo and ring. Rows stop at the
halo, so no cell lands beside a ring. The fakeram pins lie on the left edge on
M4, and the orientation turns them toward the channel that holds their lane.
The columns are listed below, with x measured from the west core edge, W the
core width and F the west edge of the fence.

============  ============  ======================  ===========  ============================
Column        Macros        x of outline (um)       Orientation  Pins face
============  ============  ======================  ===========  ============================
west outer    bank 0, 2     4.00 to 20.72           MY           east, into the west channel
west inner    bank 1, 3     36.72 to 53.44          R0           west, into the west channel
symbol lo     u_ram_lo      61.44 to 78.16          MY           east, into the symbol channel
symbol hi     u_ram_hi      F - 20.72 to F - 4.00   R0           west, into the symbol channel
east inner    bank 5, 7     W - 53.44 to W - 36.72  MY           east, into the east channel
east outer    bank 4, 6     W - 20.72 to W - 4.00   R0           west, into the east channel
============  ============  ======================  ===========  ============================

Banks 0, 1, 4 and 5 and both symbol macros stand at y = 4 um, banks 2, 3, 6
and 7 at y = 96 um. A column of two banks with halos is therefore 184 um tall.
The placer moves a macro up by at most 0.05 um, so that its M4 pins lie on
the M4 tracks.

The lane channels are 16 um between outlines and leave 8 um of rows between
the halos. The symbol macros face each other at the south of the centre strip.
The halo of u_ram_lo meets that of the west group and the halo of u_ram_hi
meets the fence edge, so the symbol channel takes what is left of the strip
(8.22 um at W = 167.35 um). Macros are found by master and by a pattern on
the instance name, which accepts '.' and '/' as separators.

4 Fence and Keep-out
====================

The fence PD_BANKHI is an exclusive region of the east columns and their
channel. It is 60.05 um wide (1,112 sites) from the east core edge and runs
from the south core edge to the keep-out. Every instance under u_bank_region
joins its group, so synthesis must keep that boundary and its names. The east
group with halos is 57.44 um wide, which leaves a strip of 2.6 um of rows inside
the fence beside bank 5 and bank 7.

The fence top is rounded down to a multiple of 0.54 um from the core edge,
which puts it on a VSS rail. The one rail that the fence shares with the row
above is then the common ground. Rows that cross the west fence edge are split,
and the always-on part ends 0.216 um (4 sites) short of the edge, so that no
rail joins VDD to VDD_SW.

The monitor keep-out is the north-east corner of the core, 25.00 um wide and
25.11 um tall at the first estimate, extended to the die edge. It holds no
rows, a placement blockage and routing obstructions on M1 to M7, so no cell,
pin or wire below M8 can enter it. M8 and M9 straps pass over it. The top row
of the fence meets the keep-out's lower edge, and the M1 rail pins of its
cells reach 9 nm above the row, so that row also ends at the keep-out's west
edge (x = 145.260 um). Up to release 2.1 it ran on to the bank 6 halo, and a
tap cell and two fillers had their VSS pins inside the M1 obstruction.

The fence holds about 2,150 um2 of rows once the banks and halos are taken
out. Lanes 4 to 7 with their repair buffers must therefore stay below about
1,400 um2 at the placement density of 0.65.

5 Pins
======

Each port group has one segment of one edge, as listed below. Segments are in
core coordinates along the edge, and the placer orders the pins within a
segment after a first global placement.

=========  =======================================  ======  =====================  =====  =====
Group      Ports                                    Edge    Segment (um)           Layer  Pins
=========  =======================================  ======  =====================  =====  =====
host       clk, rst_n, act_*, cpl_*                 north   57.44 to W - 25.00     M5     262
line       tx_*, rx_*                               south   57.44 to F             M5     296
ring       ring_*, test_*, scan_*                   west    184.00 to H            M4     39
=========  =======================================  ======  =====================  =====  =====

The host segment runs from the west group to the keep-out, the line segment
between the two groups and the ring segment above the west macros. The line
segment is the densest, with 296 pins in 59.6 um, one for every four M5 tracks.

The TX beat register (132 flops, Irsina-OEC Specification, section 5.6)
drives the TX pins directly and takes tx_tready as its enable. The symbol
macros stand over those pins, so the floorplan stage puts the register's
flops in an inclusive region just north of the symbol pair: 8 um tall from
the symbol macros' top edge plus the halo, across the span of the tx_* pins
and 8 um either side (flow/tx_port_region.tcl, settings tx_port_height and
tx_port_margin). Other cells may use the strip too. In the 8-bank layout it
runs from (60.74, 52.19) to (102.30, 60.19) um, in the derivative from
(55.94, 52.19) to (97.50, 60.19) um. Without it the placer put the register
beside the store, 58 to 155 um north of the pins. The sign-off's worst setup
slack rose from +53.4 to +83.9 ps at 0.9 GHz with the strip, before the clock
tree's skew was bounded (run r27).

6 Power Grid
============

6.1 Layers
----------

M8 and M9 carry the primary distribution and no signals. The lowest mesh layer
is M5, which is vertical, perpendicular to the rails and more than two layers
above the M1 cell pins (Proper Planning Assures SoC Power Integrity, PNS/PNA
Best Practices). The M5 straps lie under the M9 straps of the same net, so the
stacked vias line up. M6 and M7 carry only these via stacks and the horizontal
ring sides on M6. The layers are used as follows.

=====  ================================  ==========  ===========  ==========
Layer  Use                               Width (um)  Pitch (um)   Direction
=====  ================================  ==========  ===========  ==========
M1     follow-pin rails                  0.018       row          horizontal
M2     follow-pin rails                  0.018       row          horizontal
M5     straps, vertical ring sides       0.12        5.376        vertical
M6     horizontal ring sides, stacks     ring        -            horizontal
M7     via stacks                        -           -            vertical
M8     straps                            1.6         5.376        horizontal
M9     straps                            1.6         5.376        vertical
=====  ================================  ==========  ===========  ==========

Each strap layer alternates VDD (or VDD_SW) and VSS, with VSS 2.688 um after
the supply strap. The vias from M5 to M8 are placed at a cut pitch of
0.078 um and those from M8 to M9 at 0.114 um, which keeps the V6 and V8 cuts
at the spacing that the ASAP7 rule deck requires.

Each M5 to M8 stack is limited to 8 rows of cuts, although the 1.6 um M8
strap would hold 21. M6 runs horizontally, so the height of its landing is
its width, and the ASAP7 deck allows at most 0.64 um (M6.W.2). Eight rows
give 7 x 0.078 + 0.032 + 2 x 0.011 = 0.600 um, and nine would give 0.678 um.
The kit's via rule from M7 to M8 gives M7 no enclosure, so a V7 array has its
end cuts flush with its own M7 landing (V7.M7.EN.1 asks 11 nm on two opposite
sides). With V6 and V7 in the same 8 rows, the M7 landing of the V6 array
extends 11 nm past the V7 array at both ends and meets that rule.

6.2 Strap Pitch
---------------

The reference sets the spacing of the lowest mesh layer at about ten times the
average standard-cell width (Proper Planning Assures SoC Power Integrity, Best
Practices in Power Planning). At the plan's 7,300 um2 over 50,000 cells of
0.27 um height the average width is 0.54 um, which gives 5.4 um. The placed
design has 6,679 um2 over 44,162 cells (run r08), 0.56 um on average, and
ten times that lies within 5 % of the pitch below. M5 takes wires on its tracks
only, so the pitch is rounded to 112 M5 tracks, 5.376 um, and the pattern starts
on an M5 track. M8 and M9 use the same pitch. Their 1.6 um straps are 1.088 um
apart, above the 1.0 um that the technology LEF asks between wide wires, and
two or three straps of each net lie under every 16 um bump pad.

6.3 Macro Rings
---------------

Each macro has a ring on M5 and M6 whose VSS and VDD (or VDD_SW) conductors
alternate outward from the macro, VSS first. M5 forms the left and right
sides and M6 the bottom and top. Each side is sized by the quarter-current
rule, which takes a quarter of the block's current on each side (Proper
Planning Assures SoC Power Integrity, Building the Power/Ground Network). The
ASAP7 kit gives no current-density limit, so 2 mA per um of width is assumed
for M5 and M6. The widths follow linearly from any other limit.

The macro power is the grade's sign-off figure, macro_mw of the power section
in the grade's limits. The build names that file to the pdn stage, which reads
the figure from it and stops if the conductors of a side carry less than the
side current. A ring wire must take a width from its layer's width table, each
entry of which spans an odd number of tracks. These are 0.024 + n x 0.096 um
on M5 and 0.032 + n x 0.128 um on M6, the widest of them 0.544 um. A bank's
side needs 0.607 um, so one M6 wire cannot carry it, and a bank ring has two
conductors of each net on both layers. The rings are sized as follows at the
nominal 0.7 V.

================  ======  =======  ========  ========  ============  ============
Macro             Power   Current  Per side  Width     M5 side       M6 side
================  ======  =======  ========  ========  ============  ============
fakeram_256x128   3.4 mW  4.86 mA  1.21 mA   0.607 um  2 x 0.312 um  2 x 0.416 um
fakeram_256x64    1.7 mW  2.43 mA  0.61 mA   0.304 um  0.312 um      0.416 um
================  ======  =======  ========  ========  ============  ============

Each conductor takes the smallest table width that covers the side. Two M5
conductors of 0.216 um would give 0.432 um and two M6 conductors of 0.288 um
0.576 um, both short of 0.607 um, and one M6 wire of 0.288 um falls short of
0.304 um for a symbol macro. The rings of releases 1.1 to 2.1 (one conductor
of 0.600 and 0.544 um for a bank, 0.312 and 0.288 um for a symbol macro) were
sized at 3.0 and 1.5 mW, and three of their four widths fall short at the
grade's figures.

The abstract's M8 straps end on the via stacks of the outermost ring conductor
of their net, at the west and east outer banks and beside u_ram_hi, and the M6
sides decide which stacks fit under the straps between stacked banks. The
outer edges of the rings of release 1.1 are therefore kept, and the wider
rings grow towards their macros. Two M5 straps of the pattern run 0.40 to 0.53
um outside banks 1, 3, 5 and 7 (x = 38.412 and 116.364 um), so the M5 sides of
a bank stay 0.852 um from its outline, and its conductors are 0.1 um apart on
both layers (0.2 um around a symbol macro). No strap runs on M6, so its sides
start at 0.324 um. The ring edges, measured from the macro outline, are listed
below.

================  ============  ============  ============  ============
Macro             M5 from       M5 to         M6 from       M6 to
================  ============  ============  ============  ============
fakeram_256x128   0.852 um      2.400 um      0.324 um      2.288 um
fakeram_256x64    1.000 um      1.824 um      0.744 um      1.776 um
================  ============  ============  ============  ============

Every ring lies inside the 4 um halo, and the outer edges equal those of
release 1.1, so the M8 and M9 straps and the abstract are unchanged. The
extra conductors take about 1 % of the M5 and M6 routing resources, and the
global route ends without overflow. The M4 supply pins of each macro are
joined from the M5 straps that cross it.

6.4 Domains
-----------

The always-on grid covers the core outside the fence on VDD and VSS, and the
fence has its own grid of the same layers on VDD_SW and VSS. The grid of a
region claims every layer it uses over the whole fence, so the rings are built
in a first pass and the cell grids join them in a second. Each grid stops its
straps short of the fence, so each VSS strap is joined to its collinear partner
across the fence edge, on M8 across the west edge and on M9 across the top
edge. VSS is then one mesh over the whole core.

Every cell in the group of PD_BANKHI, and every tap inside the fence, has its
VDD pin on VDD_SW. Each stage that adds cells connects them by script and
counts the pins on VDD, VDD_SW and VSS, and it stops on a pin off its planned
net or on a logic cell on the wrong side of the fence edge. A cell that
placement or repair adds joins the region when every load it drives is a region
cell or the data input of a clamp, and is always-on otherwise. A buffer of the
clamp enable therefore stays always-on, since the enable must hold the clamps
while VDD_SW is off.

The 2.6 um strip inside the fence beside the east group lies between strap
positions, and the grid gives it its own pair of M5 straps.

7 Bump Map
==========

Bumps lie on a 40 um grid from (20 um, 20 um) of the die, with VDD at
(20 um, 20 um) and VDD and VSS alternating as a checkerboard. A bump is placed
where its 16 um pad lies wholly on the die, and a VDD bump whose pad lies wholly
over the fence carries VDD_SW. The first estimate gives the following map.

==============  ================================  =====
Supply          Bumps (x, y in um)                Count
==============  ================================  =====
VDD             columns 20, 60, 100 on the        8
                checkerboard
VDD_SW          (140, 60), (140, 140)             2
VSS             the other places                  10
==============  ================================  =====

The fence edge lies between the pad columns at x = 100 um and x = 140 um, 11 um
from the nearest pad at the first estimate, and stays between them for any core
width from about 166 um to 190 um. The
fence top lies above the pads of the row at y = 180 um. scripts/bump_map.py
reads the pdn stage's DEF, fails on a VDD pad that straddles the fence edge and
writes signoff/oec_top.bumps.toml. Each pad feeds the M9 straps of its net
under it, with one source point on each strap at the height of the pad centre,
and these are the sources of the static IR analysis.

8 Checks
========

scripts/check_floorplan.py reads the placed DEF, the DEF of the scan stage and
the flow settings, and prints one line for each failure. It exits with 1 on a
failure and also when an input is missing or cannot be read. It holds the
layout to the rules listed below.

==============  ==============================================================
Check           Rule
==============  ==============================================================
utilization     cells and macros of the scan netlist over the core,
                53 +/- 1 %
fence           60 um wide (plus one site) at the east edge, from the south
                edge to the keep-out, every u_bank_region instance in the group
                and inside the fence
keep-out        no cell, pin, row, wire or via below M8 in the north-east
                25 x 25 um of the core and on to the die corner, a placement
                blockage and obstructions on M1 to M7 over it; on the final
                layout no cell shape, taps and fill included, inside an
                obstruction of its layer
macros          orientation and column of the plan within 0.1 um, halos inside
                the core, halos of banks 4 to 7 inside the fence
pins            each port in one group, on its edge and segment, on M7 or below
signal layers   router range within M1 to M7, no signal wire above M7
power layers    rails on M1 and M2, straps on M5, M8 and M9, ring sides on M5
                and M6 beside a macro, nothing on M7 but vias, M5 pattern
                straps under M9 straps of the same net
bumps           no VDD pad straddling the fence edge, every supply fed
==============  ==============================================================

tests/cases/check_floorplan_mutants.py writes bad copies of the DEFs (a bank
flipped, a host pin moved to the east edge, a cell in the keep-out, bank 5
moved out of the fence, a VDD wire on M7, a signal on M8, the fence edge under
a bump column and a die 20 um wider, and a final DEF with a cell whose VSS
pin reaches into the keep-out) and passes only when the check rejects each
with the expected message. The pdn stage runs check_power_grid on VDD,
VDD_SW and VSS, and the tap rule is judged by the early sign-off run on the
placed DEF.

The released layout gives the figures below. Utilization after routing is
the sign-off command's measure, cells and macros over the bounding box of the
rows. The domain figures are those of scripts/domain_utilization.py, whose
always-on area is the core less the fence and the keep-out, with fill and
decap cells counted as free area.

==============================  ==============================================
Result                          Value (run r08)
==============================  ==============================================
Utilization at the floorplan    52.9 %
Global placement overflow       0.099
Utilization after routing       65.0 %
Always-on core                  27.4 % cells, 57.3 % with macros
Fence PD_BANKHI                 3.9 % cells, 54.7 % with macros
Router violations               0 in the router's own report; 1 by its
                                separate rule check (M2 end-of-line keep-out
                                of the VSS rail end at the fence top)
Floorplan check                 passed
==============================  ==============================================

9 The 4-Bank Derivative
=======================

9.1 Outline
-----------

oec_top_b4 is built by the same stages into build/b4, with the settings of
flow/b4/settings.tcl read after those of oec_top and its own floorplan and
pin scripts (flow/b4/floorplan.tcl and flow/b4/pins.tcl). Its outline was
derived from release 4.0's netlist by the rule that sized release 1.0: cells
of the scan netlist plus macros over the core at 53 %, and a core 1.2 times
as tall as it is wide, the width rounded up to a site and the height to a
rail pitch of 0.54 um. The first synthesis gave the figures below. From
release 5.0 on the core is a setting (core_size), so that the outline and
pins stay those of 4.1. Release 5.0's netlist would have sized the die at
144.83 x 173.34 um, and at 4.1's core it fills 53.1 % at the floorplan
(5,524.8 um2 of scan cells, run r27).

==================================  ==============================================
Quantity                            Value (run r22)
==================================  ==============================================
Cells, synthesis                    33,431, 4,735.5 um2 (11,757.9 um2 with macros)
Cells of the scan netlist           5,473.3 um2
Macros                              4 x 16.72 x 84 + 2 x 16.72 x 42 = 7,022.4 um2
Core at 53 %                        23,577 um2, 140.17 x 168.20 um
Core, rounded                       140.184 x 168.480 um
Die, 2.16 um margin                 144.504 x 172.800 um, 24,970 um2
Utilization at the floorplan        52.9 %
==================================  ==============================================

9.2 Macros
----------

Each column holds one bank. The west pair (banks 0 and 1) and the east pair
(banks 2 and 3) each face their pins across a 16 um lane channel, as in
oec_top, and a pair with halos is 2 x 16.72 + 16 + 8 = 57.44 um wide. Between
the pairs the centre strip is 140.18 - 2 x 57.44 = 25.30 um wide, which holds
the pipeline's north to south run but not the symbol pair (49.44 um with
halos). The symbol macros therefore stand in a south band 42 + 8 = 50 um tall,
centred on the die and facing each other across the 8 um symbol channel, near
the TX builder and the TX and RX pins. The bank columns stand on that band and
reach 50 + 84 + 8 = 142.00 um. The keep-out's lower edge lies on the last rail
pitch below 168.48 - 25 = 143.48 um, at 143.10 um, so the east outer column
clears it by 1.10 um.

============  ============  =========================  ===========  ============================
Column        Macros        x of outline (um)          Orientation  Pins face
============  ============  =========================  ===========  ============================
west outer    bank 0        4.00 to 20.72              MY           east, into the west channel
west inner    bank 1        36.72 to 53.44             R0           west, into the west channel
symbol lo     u_ram_lo      49.36 to 66.08             MY           east, into the symbol channel
symbol hi     u_ram_hi      74.08 to 90.80             R0           west, into the symbol channel
east inner    bank 2        W - 53.44 to W - 36.72     MY           east, into the east channel
east outer    bank 3        W - 20.72 to W - 4.00      R0           west, into the east channel
============  ============  =========================  ===========  ============================

The banks stand at y = 54 um and the symbol macros at y = 4 um, from the south
core edge.

9.3 Pins and Keep-out
---------------------

Every edge keeps oec_top's pins, shapes, layers and spacing, and its group is
moved along the edge by whole tracks of 0.048 um. The north group ends 1 um
short of the keep-out (moved 28.368 um west), the south group is centred on
the die (4.944 um west), and the west group keeps its distance from the top
edge (40.752 um south). Each edge therefore holds oec_top's pin order, which
make GRADE=b4 check-pin-order compares with the 8-bank final DEF. The
keep-out is 25.002 um wide from the east core edge and reaches from 143.10 um
to the die's north-east corner, with a placement blockage and obstructions on
M1 to M7. Rows end at it as in oec_top.

The M2 rail on the keep-out's lower edge is pulled back 31 nm from the
keep-out, as in oec_top. In this outline the follow-pin via array under that
rail spanned the whole rail (3,199 cuts at 36 nm), so its M2 enclosure still
reached 25 nm from the keep-out, which the rule check reports as an M2
end-of-line keep-out violation. The rail-end step now also drops the cuts
beyond a pulled-back end (3,198 cuts here). oec_top's array already ended
short, so its layout is unchanged.

9.4 Power Grid and Bumps
------------------------

The grid is oec_top's core grid on VDD and VSS alone: follow-pin rails on M1
and M2, M5 straps under the M9 straps, and M8 and M9 at 5.376 um. The macro
rings are sized from the derivative's limits, 3.0 mW a bank and 1.5 mW a
symbol macro, by the rule of section 6.3. A bank side carries 1.071 mA, and
two conductors of 0.312 um on M5 and 0.416 um on M6 carry 1.248 and 1.664 mA.
A symbol side carries 0.536 mA, and one conductor of each carries 0.624 and
0.832 mA. The pdn stage reads these powers from the limits file that the
sign-off reads.

The 40 um checkerboard from (20, 20) um leaves 12 whole pads on the die, six
on VDD and six on VSS, with 36 feed points on the M9 straps under them
(signoff/oec_top_b4.bumps.toml, generated by scripts/bump_map.py
--no-region).

9.5 Scan
--------

Eight chains of SDFH flops, all on VDD. Chain 6 holds the 1,006 ring_clk
flops, and chains 0 to 5 and 7 the clk flops, 1,021 to 1,022 each, cut by
location from one snake. Spare flops and the reset synchronizers stay off the
chains. 29 spare groups at a pitch of 24 um hold 14 cells and a tie each.
