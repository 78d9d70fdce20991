.. ============================================================================
.. r07_release_attempt.rst  First release run and the clamp pin swap
.. ============================================================================

=========================================
R07 First Release Run
=========================================

1 Run
=====

Commit 1ff7980 holds the synthesis margin, the input drivers in a file of
their own, the hand-off views of every mode and the config run with its MBIST
fault. A clean clone with an empty build folder ran ``make layout-final`` (2.5
minutes), then ``make signoff RECORD=--record`` and, beside it, ``signoff run
signoff/oec_top.toml --release`` with its own output folder. Both sign-off
runs gave SIGNOFF PASS, the release with 28 of 30 and 19 of 20 mutants caught
and 99.54 % of lines and 97.73 % of branches covered.

One own check failed. The netlist isolation check stopped before its first
simulation.

::

  region_forces: clamp u_read_mux.g_bank[0].g_bit[29].u_clamp.u_and input net6150 is not driven from the region

2 Cause and Fix
===============

Timing repair swapped the inputs of 86 cells, and on some clamps the enable,
behind a chain of repair buffers from u_region_seq.clamp_n_q, now drives pin A
and the region's read data pin B. An AND2 is symmetric, so the clamp still
holds its output at 0 while the enable is 0. The check had taken pin A as the
data pin and pin B as the enable. It now takes as the data pin the one input
that the region drives through buffers and fails when none or both are, and
it forces and probes the pins by that choice. On the netlist of this run the
fixed check passed its three cases, 513 clamps and 9,821 always-on bits, and
the netlist with one clamp enable tied high failed on that clamp as it must.
The scan, skew and floorplan checks, the SLVT share and the domain figures
passed on the same layout. The design is unchanged, and the release is made
again from a clean clone of the fixed commit (run r08).

3 Figures Moved from r06
========================

The synthesis margin changed the netlist, and with it the layout.

==============================  ===========  ===========
Figure                          r06          r07
==============================  ===========  ===========
Cells after synthesis           36,722       36,885
Cells placed                    45,796       44,162
Cell area                       6,798 um2    6,679 um2
Die                             36,801 um2   36,824 um2
Setup slack, func SS            +23.7 ps     +53.6 ps
Hold slack, func FF             +16.8 ps     +15.9 ps
Clock skew, port skew           32, 19.5 ps  22, 13.0 ps
Power at the workload           59.8 mW      60.2 mW
IR drop VDD, VDD_SW, VSS        0.80, 0.81,  0.84, 0.79,
                                1.05 %       1.59 %
==============================  ===========  ===========

The scan netlist grew by 13 um2 of cells, so the floorplan script widened the
core by two sites, 0.108 um, and the die stays below the goal of 37,000 um2.
The block placed 1,634 fewer cells, because repair had less to do once
synthesis built the late adders wider. The worst VSS drop moved from a leaf clock buffer (7.3 mV at y = 167.4
um) to the level-4 clock buffer clkbuf_4_7__f_clk (11.1 mV at y = 150.7 um).
Both sit at x = 60.5 um, at the west end of row segments that start beside
the west bank column at x = 59.7 um. A strong clock buffer there draws its
current from a rail end. The drop is 1.59 % against the limit of 2.4 %. A
VSS via stack at those row ends would be the next step if margin were needed.
