.. ===========================================================================
.. signoff_tile.rst : first whole sign-off run of the tile
.. ===========================================================================

=================================
Run S1: Tile Sign-off
=================================

Run S1 is the first whole sign-off run of the tile, on the layout of run T2 and the
configuration of commit 573317d, at 4 cores in 41 minutes. It passed 24 checks
and failed three. The tile is tested where it stands, by the top's bench, as six
instances. The verdict and the main figures were:

::

   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=smoke: fails from seed1, seed2, seed3: %Error: gsf_fitter.sv:402:
         Assertion failed in gsf_fitter_tb.dut.hold_follows_stall
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for gsf_tile
   SIGNOFF FAIL gsf_tile (not signed off): 24 passed; failed: mutants, gatesim, record

The gate-level failure came from the RTL checks of the top, which the tile's
gate-level runs simulate as RTL around the tile netlist. From a random power-up
state the domain reset read 0 at the first clock edge, before the reset
synchronizer had driven it, so the checks judged random registers. Each check now
judges the cycle after its attempt starts (commit 812d33a), and an attempt begun
in the first cycle is disabled by the reset in the next. The mutant miss stands in
signoff/pending: four of the five survivors change no output for any input, shown
exhaustively by tests/mutant_survivors.py, and the fifth changes a tile output that
the top never reads.

The figures of the run are listed in the following table.

=================================  ===================
Figure                             S1
=================================  ===================
Setup slack, func SS               +25.6 ps
Hold slack, func FF                +10.2 ps
Clock latency and skew             163 ps and 18 ps
Clock slew at typical              28.8 ps
Port register skew                 8.9 ps
Power in the workload              12.4 mW
Static drop                        3.0 mV (0.43%)
Placed cells                       40,837
Utilization                        76.0%
Cells in synthesis                 33,503
=================================  ===================

Run S3: Tile Sign-off Again
===========================

Run S3 repeated the whole run on the same layout with the RTL of commit 0951f7e and
its figures recorded, at 12 cores in 23 minutes. The gate-level runs passed 24 of
24, and the verdict was open on the listed mutant miss alone:

::

   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN gsf_tile (not signed off): 25 passed; open: mutants

Run S4: Tile Sign-off on Layout T3
==================================

Run S4 was the whole run on the tile layout of run T3 (broadcast pins below
the clock) with the RTL of commit 5b75105, at 6 cores in 31 minutes, with its
figures recorded. It passed every check:

::

   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS gsf_tile: 26 passed

The mutant check now passes at its limit; survivors 1, 21, 26 and 30 change no
output for any input (tests/mutant_survivors.py), and the tool said that
nothing failed under the pending row of the tile's mutants, which was then
removed. The figures of the run are listed in the following table.

=================================  ===================
Figure                             S4
=================================  ===================
Setup slack, func SS               +29.3 ps
Hold slack, func FF                +10.1 ps
Clock latency, SS and FF           169 ps and 98 ps
Clock skew                         18.4 ps
Clock slew                         27.0 ps
Port register skew                 8.6 ps
Power in the workload              12.75 mW
Static drop, VDD and VSS           0.406% (2.84 mV) and 0.369%
Cell area                          6,148 um2
Cells in synthesis                 33,503
=================================  ===================

The run's logs were on a build machine that was later replaced, so only this
excerpt and the recorded figures in signoff.csv remain.

Run S5: Tile Sign-off on the Rebuilt Layout
===========================================

The build machine was replaced after run S4, and the tile was rebuilt from the
committed files (commit b0b2ee2) with the same thread count. Run S5 was the
whole run on that layout, at 6 cores in 31 minutes, with its figures recorded.
Its figures equal those of S4 to the last digit:

::

   SIGNOFF PASS gsf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top's levels check reads this run.
