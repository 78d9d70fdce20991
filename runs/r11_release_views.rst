.. ============================================================================
.. r11_release_views.rst  Third release run of revision 2
.. ============================================================================

=========================================
R11 Third Release Run of Revision 2
=========================================

A clean clone of commit 148db10 with an empty build folder ran the whole
release. ``make signoff`` gave SIGNOFF PASS (29 passed) with every own check
and the power runs of func_off and scan_shift passing, and the release bars
gave SIGNOFF PASS (30 passed). ``make views`` built every view, and ``make
check-views`` passed the LEF and Liberty checks with their eight bad views,
then stopped in the hand-off SDC check:

::

  FAIL sign-off figures: build/signoff/oec_top/report.json names no digest of
  build/oec_top/final/oec_top.def

The check compares its sessions with the sign-off report only if the report
is of the layout in hand, and it looked the DEF's digest up under the fixed
path of the flow's final DEF. The report of the ECO keys it under
build/eco/final/oec_top.def. The check now uses the path that it is given
(commit e6d73d9). Run on this run's views and report with that fix, the func
sessions at SS and FF agreed with sign-off to 0.0 ps. The release was made
again in run r12, whose layout is byte for byte that of this run.
