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

=========================================================
Runs S10, S11 and S13: Tile Sign-off on Layouts T5 and T6
=========================================================

Run S10 was the whole run on layout T5 (commit 33afe0d), the tile drawn 0.72
wide to high with its setup repair at placement. It failed only its drop
check:

::

   FAIL  ir           1 of 2 items passed, 597 s
         fail drop/VSS: 0.59943 % (at most 0.5), 4.2 mV at clkbuf_leaf_5_core_clk (19.332, 51.84)
   SIGNOFF FAIL gsf_tile (not signed off): 25 passed; failed: ir

The tile's M5 straps were then laid at 2.7 um, half the M6 pitch (layout T6,
commit 619db63, run record ``tile_shape_and_top_region.rst``). Run S11 on T6
passed. Run S13 repeated it after the RTL checks' arming was changed (commit
1da1d5b), because the top's levels check wants a tile run on the same RTL;
the tile's netlist and layout were identical, and so were the figures:

::

   PASS  slack        30 of 30 items passed
         setup/func/SS 0.025546 ns (at least 0), u_child.u_o1.y[3] to u_child.u_o1.g_piece[0].g_low.piece_product[21]
         hold/func/SS 0.024151 ns (at least 0), child_a[17] to u_merge.u_first_context.value[1]
   PASS  ir           2 of 2 items passed
         drop/VDD: 0.31371 % (at most 0.5), 2.2 mV at clkbuf_leaf_36_core_clk (59.292, 80.19)
         drop/VSS: 0.30171 % (at most 0.5), 2.11 mV at clkbuf_leaf_36_core_clk (59.292, 79.92)
   PASS  mutants      2 of 2 items passed
         all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         control 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
   SIGNOFF PASS gsf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The recorded figures (``runs/signoff.csv``) are: setup +25.5 ps, hold
+10.1 ps at FF, 12.8 mW on the workload at TT, cell area 6,138 um2.

The mutants that survived in S11 and S13 are the same seven, and the same
kinds as in run F4: rounding guards of ``gsf_tile_round.sv`` (survivors 1
and 21), bit 6 of ``chi_scaled_q`` stuck at 1 (26), bit 18 of
``b_quotient_q`` stuck at 0 (30), ``merge_last`` loaded on every first beat
(90), and the loads of ``p_q`` and ``b_round_q`` not held by the stall (98,
104). No new test was written for them in these runs.

=============================================
Run S15: Tile Sign-off on the Extended Bench
=============================================

The bench's stalls and rings runs were then extended, and the survivors were
answered (record ``bench_mutants.rst``, runs F6 and F7). Run S15 was the whole
run on layout T6 with the bench of commit ff52b8b, at 8 cores in 21 minutes,
with its figures recorded. It passed every check, with the same slack, drop
and power figures as S13:

::

   PASS  bench        15 of 15 items passed, 102 s
   PASS  gatesim      24 of 24 items passed, 609 s
   PASS  mutants      2 of 2 items passed, 635 s
         all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         control 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
   SIGNOFF PASS gsf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The survivors of S15 are the rounding guards (numbers 1 and 20 in this draw),
bit 6 of ``chi_scaled_q`` (25), bit 18 of ``b_quotient_q`` (29) and the load
of ``p_q`` in stalled cycles (97). Each is shown to change no output by
``tests/mutant_survivors.py``, which CI runs. The ``b_round_q`` mutant is now
caught by the stalls run.

=================================================
Run S18: Tile Sign-off with Two Broadcast Lanes
=================================================

Run S18 was the whole run on layout T7, the tile with its column's two
broadcast lanes and the routing ECO (record ``top_column_lanes.rst``), at
commit fb28fd8, at 8 cores in 14 minutes, with its figures recorded. It
passed every check:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 107 s
         setup/func/SS 0.028255 ns (at least 0), u_merge.u_m1.y[3] to u_merge.u_m1.g_piece[0].g_low.piece_product[23]
         hold/func/FF 0.010371 ns (at least 0), u_child.u_o2.g_piece[2].g_top.piece_product[1] to ...piece_product[2] (SI)
   PASS  ir           2 of 2 items passed
         drop/VDD 0.19929 % (at most 0.5), 1.39 mV
         drop/VSS 0.22086 % (at most 0.5), 1.55 mV
   PASS  gatesim      24 of 24 items passed, 587 s
   PASS  mutants      2 of 2 items passed, 622 s
         all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         control 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
   SIGNOFF PASS gsf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures are compared with those of S15 in the following table.

=================================  ===================  ===================
Figure                             S15 (T6)             S18 (T7)
=================================  ===================  ===================
Setup slack, func SS               +25.5 ps             +28.3 ps
Hold slack, func FF                +10.1 ps             +10.4 ps
Static drop                        0.314%               0.221%
Power in the workload              12.8 mW              11.6 mW
Synthesized cells                  33,503               32,600
Outline                            78.300 x 108.810 um  77.382 x 107.460 um
=================================  ===================  ===================

The survivors of S18 are the rounding guards (numbers 1 and 21 in this
draw), bit 6 of ``chi_scaled_q`` (26), bit 18 of ``b_quotient_q`` (30), and
the loads of ``merge_last`` and ``p_q`` in stalled cycles (90 and 98), which
``tests/mutant_survivors.py`` shows to change no output. A provisional run
of the same configuration on the same layout before its routing ECO stage
had been rewritten, outside the checkout and so without the locked limits,
numbered its mutants otherwise, and its only control survivor was the load
of ``p_q``.

=================================================
Run S21: Tile Sign-off on T7 Rebuilt
=================================================

The scan stitch change of commit 8ba25f4 is an input of the tile's
placement, so the tile's flow ran again from placement. Its final DEF and
netlist came out byte-identical to those of T7 (SHA-256 5289863f... and
545e57dc...), but the GDS was written again, and the top's check of the
levels then found no tile run that had judged that GDS (top run S20, record
``signoff_top.rst``). Run S21 was the whole run on the rebuilt T7 at commit
8ba25f4, at 8 cores in 10 minutes, with its figures recorded. It passed
every check, with the figures of S18: setup +28.3 ps at SS, hold +10.4 ps at
FF, drop 0.221% (1.55 mV), 11.58 mW in the workload.

::

   PASS  slack        30 of 30 items passed, 152 s
   PASS  ir           2 of 2 items passed, 543 s
   PASS  mutants      2 of 2 items passed, 574 s
         all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         control 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
   SIGNOFF PASS gsf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its draw numbered the survivors 1, 20, 25, 29, 90 and 98, one lower than
S18's 21, 26 and 30 from the second on; the report describes them as the
same kinds that S18's record lists: the rounding guards of ``u_merge.u_uk`` and ``u_child.u_t``,
bit 6 of ``chi_scaled_q``, bit 18 of ``b_quotient_q``, and the loads of
``merge_last`` and ``p_q`` in stalled cycles, which
``tests/mutant_survivors.py`` shows to change no output.
