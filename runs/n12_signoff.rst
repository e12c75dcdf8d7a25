.. ===========================================================================
.. n12_signoff.rst : derivative sign-off, own checks and CI
.. ===========================================================================

==========================================================
Runs SN2 to SN4, CN1 and CI1: Derivative Sign-off and CI
==========================================================

1 Whole sign-off
================

Run SN2 was ``make signoff12`` in the working checkout at commit e232595, on
layouts TN1 and N5e. It was stopped after the tile's mutant check had failed
for a reason outside the design: bench cases written at N = 12 were
committed into the same checkout while the run was under way, and the bench
that the run had built read them.

::

   ERROR mutants      0 of 1 items passed, 809 s
           error run: run test=stalls of gsf_fitter_tb passed once and then did not
   ERROR 0.000 ns: case files larger than the bench's tables

``make signoff12`` was then run again in a clone of commit 7b2ba57, whose
layouts were copied from the working build and which ``make views12`` in the
clone found up to date at every stage (the stage stamps hash the content of
the inputs, not their paths or dates). Run SN3 is its tile and SN4 its top,
each with ``--record``.

::

   SIGNOFF PASS gsf_tile_n12: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=32600 die_area_um2=8335.2 power_mw=11.226 setup_slack_ns=0.022112 hold_slack_ns=0.010339

The top's run SN4 was still under way when this record was first written.
Its lock, design, bench, size, structure, coverage, grid, crossings, equiv,
electrical, parasitics, slack (42 items), corners, macros, power and lvs
checks had passed.

2 Own checks
============

The own checks of ``make signoff12`` (scan shift through every chain, the
four-state run, flat timing and clock insertion at N = 12) run after SN4 and
had not run yet.

3 CI
====

Run CI1 was ``.ci/run`` in a fresh clone of commit e232595, with an empty
build folder and no home folder. Both lanes passed every step, 12 of 12 for
release 1.0 and 10 of 10 for the derivative, in 4,892 s (81.5 minutes). The
whole sign-off runs SN2 to SN4 used 8 threads beside it for the whole time,
so the cores were oversubscribed and the times are longer than on an idle
machine. The steps and their times are listed in the following table.

==========================  =======  ==========================  =======
Release 1.0 lane            Seconds  Derivative lane             Seconds
==========================  =======  ==========================  =======
ci-model                    9        ci-flow12                   1,659
ci-survivors                9        ci-gate-tile12              0
ci-bench                    151      ci-gate-top12               1
ci-function-tile            406      ci-early-tile12             190
ci-function-top             978      ci-early-top12              370
ci-flow                     751      ci-floorplan12              30
ci-gate-tile, ci-gate-top   1        ci-equiv12                  122
ci-early-tile               206      ci-bench12                  242
ci-early-top                284      ci-function-tile12          509
ci-floorplan                15       ci-function-top12           1,769
ci-equiv                    109
Lane total                  2,919    Lane total                  4,892
==========================  =======  ==========================  =======

The aim of 30 minutes is missed by the derivative lane alone. Its flow
(the tile and the top from synthesis through detailed routing and views, 28
minutes) and the top's function run (mutants at N = 12, 29 minutes) each
take about the whole aim. The first global route's overflow of 6 tracks is
listed in ``signoff/pending``, so its gate reports it as open. The bench
changes of commits 1a6fd23 to ccd7743, which came after e232595, and the
survivor check at N = 12 have not yet been through a CI run.
