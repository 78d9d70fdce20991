.. ============================================================================
.. r16_release_2_0_rebuild.rst  Release 2.0 rebuilt at its pinned thread count
.. ============================================================================

=========================================
R16 Release 2.0 Rebuilt
=========================================

1 Run
=====

Release 2.0 was built in run r15 at 8 layout threads, while make used 4
unless told otherwise, so a plain ``make GRADE=g900`` did not repeat it. The
grade now pins 8 layout threads in the Makefile, and
releases/release-2.0.sha256 holds the digests of run r15's date-free GDS,
final DEF, final netlist and synthesis netlist. ``make GRADE=g900
release-2.0`` builds the grade and compares its outputs with those digests.

A clean clone of commit 0ab02f4 with an empty build folder ran
``make GRADE=g900 release-2.0`` in 2.5 minutes (wall clock), synthesis
included. The four digests equal those of run r15:

::

  f220747af494e399e11e1cd7466d90f9183a4965e8ae62481d8ba834bf6db3fd  g900/final/oec_top.gds
  507b22f5538b07b7eccf91a445e44eebc3555edbf7a966c69f450f2853a8fe75  g900/final/oec_top.def
  4d7ff1b6c3b44482185deaa7e91b03fd897bc569e764173662dbd9379185732c  g900/final/oec_top.v
  90171391cbda08c5c9408c716946431569c48744a72067e88f4d6ed843c3e73f  g900/synth/oec_top.v
  releases.mk: the layout of this tree is release 2.0, the layout of run r15

The finish stage printed the figures of run r15 (setup WNS +33.8 ps at SS,
hold WNS +17.0 ps at FF by the flow's own timing, 45,514 cells without fill
and taps, SLVT 4.1 %). The metal-only ECO of release 2.1 starts from this
database, and its make checks the digests first.
