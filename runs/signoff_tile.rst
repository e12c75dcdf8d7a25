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
