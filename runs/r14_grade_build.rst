.. ============================================================================
.. r14_grade_build.rst  Full build and sign-off of the 0.9 GHz speed grade
.. ============================================================================

=============================================
R14 Full Build of the 0.9 GHz Speed Grade
=============================================

1 Run
=====

Run r14 built the grade in full in the development checkout (build/g900, 8
layout threads, 4 sign-off jobs) and ran ``make GRADE=g900 signoff
RECORD=--record``, whose figures were committed in bb7ee72. Three builds
were needed, and each stop had one cause that was fixed in the repository
before the next.

=====  ====================================  ==============================================
Try    Stopped at                            Cause and fix
=====  ====================================  ==============================================
1      sign-off rtl, structure, crossings,   Each spare group's tie cell and its net had
       equiv (netlist reader)                one name, which the netlist reader can't hold.
                                             The net is now spare_*_low (3a2546d).
2      sign-off frozen: 557 pins moved,      The flow placed pins from its own placement.
       540 out of order                      Every build now puts each pin on its shape in
                                             release 1.1 from a list generated out of its
                                             final DEF (9e05123).
3      own checks: check-bad-inputs and the  Two recipes still named the folders of the
       floorplan bad inputs                  full flow at 1.25 ns (e100d76).
=====  ====================================  ==============================================

The third build's sign-off gave SIGNOFF PASS and its own checks passed when
run again after the fix of their recipes:

::

  PASS  frozen       3 of 3 items passed, 135 s
          pins 0 changes, pin_order 0 changes, outline 0 changes
  PASS  slack        54 of 54 items passed, 789 s
  PASS  ir           3 of 3 items passed, 1428 s
  PASS  drc          3 of 3 items passed, 1934 s
  PASS  mutants      2 of 2 items passed, 2066 s
  PASS  faults       8 of 8 items passed, 221 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS oec_top_g900: 30 passed; not applicable: antenna, rebuilt, levels, record

The power and IR runs of func_off and scan_shift passed. ``make GRADE=g900
views check-views`` passed: every view built, 9 SDC sessions within 3.0 ps of
the sign-off slack, the bad views and the bad SDC rejected, and the ring
exception checks passed. The grade's LEF was equal to release 1.1's byte for
byte.

2 Stages
========

The flow's own slack of the third build (ps, flow extraction after routing):

======================  ===========  ===========  ==========
Stage                   SS setup     FF hold      Failing
======================  ===========  ===========  ==========
Tree, before repair     -19.9        -30.2        11 and 366
Tree, after repair      +46.5        +14.7        0
Routed, after repair    +33.8        +17.0        0
Finish                  +33.8        +17.0        0
======================  ===========  ===========  ==========

The sign-off slack is 14.5 ps better at SS (+48.3 ps), and 0.6 ps worse at FF
(+16.4 ps). The rule check found no violation after detailed routing and at
the finish stage. Release 1.1 was rebuilt from e6d73d9 in the same checkout
and equalled its committed digests, and the ECO stages of this tree, run on
the present flow files, gave the same four digests.
