.. ============================================================================
.. r10_release_record.rst  Second release run of revision 2
.. ============================================================================

=========================================
R10 Second Release Run of Revision 2
=========================================

Commit a366a55 builds the synthesis of the new RTL in ``make signoff``. A
clean clone with an empty build folder ran ``make layout-final synth``, then
``make signoff RECORD=--record`` and, beside it, the release bars. ``make
signoff`` gave SIGNOFF PASS with 29 checks passed. The release bars failed on
the record check alone:

::

  FAIL  record       22 of 23 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them):
          bench_zero_quantity_rejects
  SIGNOFF FAIL oec_top (not signed off): 29 passed; failed: record

The new figure of the random run has no line in runs/signoff.csv, which the
release bars compare with while the plain run writes it. The other 22 figures
lay within their tolerance, with setup slack 23.2 ps below 1.0's against a
tolerance of 25 ps (2 % of the period). The figures that ``make signoff``
recorded in this run were committed (148db10): setup slack 0.030372 ns, hold
0.01588 ns, 60.2053 mW, cell area 6,681.43 um2, 36,913 synthesized cells and
51 zero-quantity rejections. The run was stopped after the two sign-off runs,
and the release was made again.
