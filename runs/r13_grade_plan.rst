.. ============================================================================
.. r13_grade_plan.rst  Plan run of the 0.9 GHz speed grade
.. ============================================================================

=========================================
R13 Plan Run of the 0.9 GHz Speed Grade
=========================================

1 Run
=====

Run r13 built revision 2 at a core period of 1.111 ns in build/g900, from
synthesis through the clock tree and its repair, to take the grade's plan
from propagated clocks (Irsina-OEC Simulation and Layout Checks, section
11). It ran on the flow of commit 8fac18d, which bounds the macro clock lead
and lets the repair after the tree take SLVT cells, with 8 layout threads.
It went on through routing as a trial, before the spare cells and the power
grid fix of the same section were in. Release 1.1 was rebuilt from e6d73d9
first and committed as the reference of later rebuilds (commit 42098ed).

The first synthesis of the grade built for area and ran the placement to
-1.67 ns: the grade's constraints source the common file from the folder
above, which synthesis may not read unless told, and it gave a warning
only. Synthesis now reads the constraint folder and make stops when a
constraint file was not read or no path is timed.

=============================  ===========  ==========  ==========  =========
Stage                          SS setup     Failing     FF hold     Failing
=============================  ===========  ==========  ==========  =========
Synthesis estimate             -19 ps       -           -           -
Placement, ideal clocks        +62.5 ps     0           -           -
Tree built, before repair      +1.2 ps      0           -17.4 ps    307
After repair (SLVT 3.0 %)      +32.8 ps     0           +14.3 ps    0
Global route, after repair     +26.3 ps     0           +15.0 ps    0
=============================  ===========  ==========  ==========  =========

Synthesis reported 37,202 cells and 17,753.3 um2 with macros, against
36,923 cells and 17,717.2 um2 for the synthesis of the same RTL at 1.25 ns
that release 1.1 signs off with. Its estimate blamed a crossing path
(status_held_q to status_out), which the layout's constraints bound by
the core period and which met after placement.

The detailed route ended with no violation in the router's own report, and
the route stage stopped on the separate rule check:

::

  Error: route.tcl, 127 route: 1 violations by the rule check, listed in build/g900/route/drc_check.rpt

That is the marker of releases 1.0 and 1.1 at the fence top (section 11.6 of
the checks document), which this run showed the new rule stopping on before
the fix of the power grid went in.

2 Endpoints by Class
====================

No endpoint failed at SS after the tree, so the classes count the
endpoints within 60 ps (scripts/path_classes.tcl on the stage's database,
func constraints, placement parasitics).

::

  path_classes: 52 endpoints under 60.0 ps of setup slack at SS
  class                                        failing    near     worst  depth
  ports                                              0       0         -      -
  into and out of the SRAMs                          0       0         -      -
  occupancy counter after the decision               0       5      32.8     19
  action hash                                        0       2      52.8     17
  same-ID compare and newest-record select           0      32      40.4     14
  bank crossbar and clamps across the fence          0       2      40.3     21
  record decision and update                         0       0         -      -
  other                                              0      11      34.3     22

The plan taken from it keeps the RTL and the floorplan of release 1.1 and
relies on synthesis at the grade's period and on threshold voltage in repair.

3 Not Checked
=============

The run had no spare cells, no fill and no sign-off; its figures are the
flow's own. The macro tap lines of the tree stage are the flow's estimate.
