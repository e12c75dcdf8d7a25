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

The top's run SN4 failed one check, ``clocks``, on the registers at the
stream ports:

::

   FAIL  clocks       13 of 16 items passed, 2260 s
     fail port_skew/func/SS/core_clk: 0.070919 ns (at most 0.03545), u_hit_in.beat_data_q[2]$_DFFE_PP_/CLK at 0.4723, mean 0.4014; 33 of 341 port registers over
     fail port_skew/func/TT/core_clk: 0.053317 ns (at most 0.03545), ...; 28 of 341 port registers over
     fail port_skew/func/FF/core_clk: 0.042839 ns (at most 0.03545), ...; 23 of 341 port registers over
   PASS  slack        42 of 42 items passed, 1133 s
   PASS  ir           2 of 2 items passed, 2482 s
           note: static, with ideal supplies: VDD at the 1288 points of power.sources; VSS at the 1288 points of power.sources

The late registers are the west streams' first registers, which finding D1
puts at the outer end of the west channel, 100 um west of the spine. The
tree reaches them about 70 ps after the mean of the port registers, because
the released hook that moves port registers onto leaves near the mean finds
no such leaf near the die's edge. Their clock branch is therefore not yet
balanced to them, as the plan asks; the item is listed in
``signoff/pending``. Every port's setup and hold met at every corner. The
drop fed at the 1,288 bump feed points was 1.31% on VDD and 1.29% on VSS
(limit 2.5%). Lock, design, bench (16 items), size, structure, coverage,
grid, crossings, equiv, rtl, electrical, parasitics, corners, macros, power,
lvs, gatesim, exceptions, constrained, sdc and mutants passed as well. The
mutant draw left survivors 6, 12, 29, 96, 97 and 99. Survivor 12 (the
egress's own port reset register stuck at 0) is caught by the third core
reset of commit ccd7743, which came after 7b2ba57; the others are argued in
``tests/mutant_survivors.py --tiles 12``. The DRC check passed in 6,560 s of the
run's 6,600, and ``levels`` read the tile's run SN3:

::

   PASS  drc          3 of 3 items passed, 6560 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=58114 die_area_um2=1.3925e+05 cell_area_um2=13259 power_mw=231.12
   setup_slack_ns=0.00526 hold_slack_ns=0.002359 timed_endpoints=67622
   SIGNOFF FAIL gsf_fitter_n12 (not signed off): 28 passed; failed: clocks

2 Own checks
============

The own checks of the same ``make signoff12`` (run CN1) all passed. The
scan shift ran through the tile's four chains (3 s) and the top's nine
chains through all twelve tiles (26 s), and the four-state run found no
control output unknown after reset. Flat timing linked the twelve tile
netlists with their parasitics to the top's (89,725 registers) and passed in
both modes at both corners. Each session took 26 to 32 s and at most 2.6 GB.
Its sections in functional mode are given in the following table (ps; the
fast corner's setup of the copies was not written down, and every figure is
positive in the logs).

============  ==========  ==========  ==========  ==========
Section       Setup SS    Hold SS     Setup FF    Hold FF
============  ==========  ==========  ==========  ==========
broadcast     +33.3       +114.4      +273.1      +53.4
gather        +69.9       +29.3       +303.8      +12.5
stall_in      +113.3      +216.1      +361.6      +103.7
stall_tile    +132.7      +54.5       +383.8      +20.6
stall_copy0   +113.3      +84.9       \-          +36.5
stall_copy1   +157.9      +49.4       \-          +21.0
stall_copy2   +140.1      +87.0       \-          +35.3
stall_copy3   +161.0      +68.6       \-          +27.8
overall       +1.3        +10.1       +137.3      +5.2
============  ==========  ==========  ==========  ==========

Clock insertion through the tiles was 460.5 ps at SS and 281.3 ps at FF
(limit 650 ps), latest at ``u_hit_in.beat_data_q[2]``, and the skew over all
sinks 101.2 ps and 65.7 ps (limit 120 ps). The floorplan check passed on both
levels. ``make signoff12`` ended with "make signoff12 failed: gsf_fitter_n12"
because of SN4's one failed check.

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

4 Release 1.0 rebuilt
=====================

``make views`` in the working checkout at commit dc1cf6d, after every RTL,
script and bench change of the derivative, rebuilt both release levels from
synthesis, because the RTL files' content had changed. Both final DEFs are
byte-identical to those of release 1.0 (layouts T7 and P26):

::

   8fcce863e9d3174c60afa5c98a0edaa5  build/gsf_tile/results/asap7/gsf_tile/base/6_final.def
   73a066daa040615c5cf39630cd037e1a  build/gsf_fitter/results/asap7/gsf_fitter/base/6_final.def

Release 1.0's whole sign-off was not run again. Its bench changed (a stall
sequence for each later configuration, a third core reset); its recorded
bench figures are unchanged in ``signoff run --only lock,design,bench``, and
its function checks with the final bench ran in no CI yet.
