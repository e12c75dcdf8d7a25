.. ===========================================================================
.. signoff_top.rst : first whole sign-off run of the top
.. ===========================================================================

=================================
Run S2: Top Sign-off
=================================

Run S2 is the first whole sign-off run of the top, on the layout of run P5 and the
configuration of commit 40696f0, at 6 cores in 64 minutes, with its figures
recorded in runs/signoff.csv. It passed 26 checks and failed three:

::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  structure    5 of 6 items passed
         fail unread_input: 15 unread inputs not listed under [[allow]]
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 73 crossings with no [[crossing]] entry
   FAIL  levels       0 of 1 items passed
         fail gsf_tile: build/signoff/gsf_tile/report.json says FAIL, but changed since
   SIGNOFF FAIL gsf_fitter (not signed off): 26 passed; failed: structure, crossings, levels

The unread inputs are the upper 14 bits of ``ahb_hwdata``, since no register holds
more than 18 bits, and ``ahb_htrans[0]``, since NONSEQ and SEQ transfers are
handled alike. The crossings are the two reset pins into their synchronizers, the
three handshake lines of the register bus into theirs, and the request and
response words, which the handshake holds stable. Both were listed with their
reasons in the configuration after the run, and a run of only these two checks
then passed them (7 of 7 items each). The levels check needs a passing run of the
tile on the same RTL and GDS, and the tile's run S1 had failed and its RTL had
changed since.

The figures of the run are listed in the following table.

=================================  ===================
Figure                             S2
=================================  ===================
Setup slack, func SS               +27.3 ps
Hold slack, func SS                +3.1 ps
Clock latency and skew             328 ps and 52 ps
Port register skew                 34.7 ps
Power in the workload              160.2 mW
Power of the six tiles             146.8 mW
Static drop                        8.9 mV (1.27%)
Mutants caught                     93.3% and 95%
Placed cells, top region           51,245
Cells in all levels                236,438
=================================  ===================

The top's slack is timed with the tile's Liberty views as given, not flat. The
project's own flat timing on the same layout gave +13.3 ps of setup at SS and
+3.3 ps of hold at FF. Paths that touch the SRAMs are estimates, because their
timing views are typical only.

Runs S6 and S7: Top Sign-off on Layout P9
=========================================

Run S6 was the whole run on the top layout of run P9 (commit b0b2ee2), after
the tile's whole run S5 had passed on the same tile layout and RTL, at 7 cores
in 32 minutes, with its figures recorded. Every check passed but one: the
levels check passed the tile's run and then failed its own open row, since
nothing failed under it any more:

::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  levels       1 of 2 items passed
         fail pending/*: nothing fails under the pending row gsf_fitter:levels: remove the row
   SIGNOFF FAIL gsf_fitter (not signed off): 28 passed; failed: levels

The row was removed from signoff/pending, and run S7 repeated the whole run
on the same layout and inputs, at 7 cores in 31 minutes. It signed the top
off:

::

   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS gsf_fitter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the runs are listed in the following table.

=================================  ===================
Figure                             S6 and S7
=================================  ===================
Setup slack, func SS               +19.3 ps
Hold slack, func FF                +6.0 ps
Clock latency, SS                  362 ps
Clock skew (top's own registers)   45.8 ps
Port register skew                 26.9 ps
Clock slew                         24.5 ps
Power in the workload              163.1 mW
Static drop, VDD and VSS           1.20% (8.40 mV) and 1.21%
Mutants caught                     93.3% and 90%
Router violations, DRC             0 and 0
Placed cells, top region           56,236
Cells in all levels                236,535
=================================  ===================

The top's slack is timed with the tile's Liberty views as given, not flat.
The project's own flat timing on the same layout (run C2) gave +7.8 ps of
setup at SS and +6.1 ps of hold at FF.

Run S8: Top Sign-off on Layout P15
==================================

Run S8 was the whole run on the top layout of run P15 (commit 14d44ba, the
crossing gap), at 7 cores in 35 minutes, with its figures recorded. It
passed 28 checks and failed the clock check:

::

   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.039826 ns (at most 0.03545), u_seed_in.beat_valid_q$_SDFF_PP0_/CLK at 0.3753, mean 0.3355; 4 of 340 port registers over
         fail slew/func/TT: 64.742 ps (at most 60), u_scheduler.retired_tag_q[7][5]$_DFFE_PP_/CLK; 3 of 9097 pins over
         fail slew/shift/TT: 64.742 ps (at most 60), u_scheduler.retired_tag_q[7][5]$_DFFE_PP_/CLK; 3 of 9097 pins over
   SIGNOFF FAIL gsf_fitter (not signed off): 28 passed; failed: clocks

The slew miss was a clock gate that the placer had set 48 um from three of
its four registers, with no buffer after it. The port skew miss was one leaf
of four ingress registers near the north clock pin: the trunk turns at the
spine's middle and comes back north, so those registers were clocked about
40 ps after the mean of the port registers. Setup slack was +29.7 ps, hold
+4.2 ps, the static drop 1.28%, and there were no DRC markers. The top's
clock tree step now moves such a gate to the middle of its registers and
moves a port register that lies more than 12 ps from the mean (on placement
wires) to a nearby leaf near the mean.

Run S9: Top Sign-off on Layout P16
==================================

Run S9 was the whole run on the top layout of run P16 (commit 7bc466f: the
crossing gap and the clock tree fixes of the run record
``top_overflow_trials.rst``), with the tile of run S5, at 7 cores in
35 minutes, with its figures recorded. It signed the top off:

::

   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS gsf_fitter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the run are listed in the following table.

=================================  ===================
Figure                             S9
=================================  ===================
Setup slack, func SS               +28.5 ps
Hold slack, func FF                +5.6 ps
Clock latency, SS                  339 ps
Clock skew (top's own registers)   50.8 ps
Port register skew                 25.4 ps
Clock slew                         25.7 ps
Power in the workload              162.7 mW
Static drop, VDD and VSS           1.28% (8.94 mV) and 1.24%
Mutants caught                     93.3% and 90%
Router violations, DRC             0 and 0
Placed cells, top region           54,669
Cells in all levels                236,535
=================================  ===================

The project's own flat timing on the same layout (run C3) gave +8.8 ps of
setup at SS and +6.5 ps of hold at FF.

===========================================
Runs S12 and S14: Top Sign-off on P20, P21
===========================================

Run S12 was the whole run on the top layout of run P20 (commit 8a3226c), with
the tile of run S11. It was stopped after its gate simulation had failed, on
the top's synthesized netlist from random start 1 only:

::

   FAIL  gatesim      12 of 24 items passed, 879 s
         fail synth/test=smoke: fails from seed1: %Error: gsf_tile_check.sv:117: Assertion failed in
         gsf_fitter_tb.dut.u_g_tile[1].u_tile.u_check.children_first: 'assert' failed.

The assertion fired 2 ns into the run. The RTL checks armed on the first cycle
in which their reset was high, and the reset of a tile passes through three
plain registers (two in ``gsf_reset_sync``, one in the tile), whose random
power-up values can read high for a cycle and then low before the reset
from the port arrives. The checks then judged registers that still held
their power-up values. The checks now arm after four cycles of reset (commit
1da1d5b, assertion code only; the synthesized netlists of both levels were
unchanged). A gate simulation alone on the same netlists then passed 24 of
24, and the bench 16 of 16. The checks that S12 had passed before it was
stopped included slack, clocks, electrical and drop.

Run S14 was the whole run on the top layout of run P21 (commit fc74abf), with
the tile of run S13, at 7 cores in 32 minutes, with its figures recorded. It
signed the top off:

::

   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
         setup/func/SS 0.035472 ns (at least 0), s_seed_tdata[53] to u_seed_in.beat_data_q[53]
         hold/func/SS 0.009935 ns (at least 0), s_hit_tdata[93] to u_hit_in.beat_data_q[93]
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/core_clk 0.017508 ns (at most 0.03545); 0 of 339 port registers over
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 1.1216 % (at most 2.5), 7.85 mV at u_hit_in.g_buffer[5].u_buffer.u_macro (124.732, 248.208)
         drop/VSS 1.2001 % (at most 2.5), 8.4 mV at u_hit_in.g_buffer[1].u_buffer.u_macro (124.732, 325.968)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS gsf_fitter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the run are compared with those of S9 in the following table.

=================================  ===================  ===================
Figure                             S9 (P16)             S14 (P21)
=================================  ===================  ===================
Setup slack, func SS               +28.5 ps             +35.5 ps
Hold slack, func FF                +5.6 ps              +4.8 ps
Clock latency, SS                  339 ps               320 ps
Clock skew (top's own registers)   50.8 ps              47.6 ps
Port register skew                 25.4 ps              17.5 ps
Clock slew                         25.7 ps              25.2 ps
Power in the workload              162.7 mW             163.2 mW
Static drop, VDD and VSS           1.28% and 1.24%      1.12% and 1.20%
Mutants caught                     93.3% and 90%        93.3% and 90%
Router violations, DRC             0 and 0              0 and 0
Placed cells, top region           54,669               50,402
Cells in all levels                236,535              236,543
=================================  ===================  ===================

The project's own flat timing on P21 (run C4) gave +16.9 ps of setup at SS
and +1.9 ps of hold at FF.

=============================================
Run S16: Top Sign-off on the Extended Bench
=============================================

Run S16 repeated the whole run on layout P21 with the bench of commit ff52b8b
(record ``bench_mutants.rst``, runs F6 and F7), after tile run S15, at 8 cores
in 30 minutes, with its figures recorded. The layout and netlists were those
of S14, and so were the slack, clock, drop and power figures:

::

   PASS  bench        16 of 16 items passed, 22 s
   PASS  slack        42 of 42 items passed, 180 s
   PASS  ir           2 of 2 items passed, 642 s
   PASS  gatesim      24 of 24 items passed, 709 s
   PASS  mutants      2 of 2 items passed, 1342 s
         all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
         control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1421 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS gsf_fitter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The survivors are tile 5's ``merge_last`` stuck at 1 (2), the result unit's
rounding guard for shifts of 33 and more (29) and the inverted
``access_word`` of the register file (111). Run record ``bench_mutants.rst``
gives the reason why none of them can be seen at the ports. The first is
caught by the RTL's own assertion that every tile's gather control agrees,
which the mutant check leaves out.

=============================================
Run S17: Top Sign-off on Layout P23d
=============================================

Run S17 was the whole run on the top layout of run P23d (commit cf55589,
record ``top_broadcast_bands.rst``), after tile run S15, whose tile is
unchanged, at 8 cores in 27 minutes, with its figures recorded. It signed the
top off:

::

   PASS  slack        42 of 42 items passed, 344 s
         setup/func/SS 0.04128 ns (at least 0), s_hit_tdata[43] to u_hit_in.beat_data_q[43]
         hold/func/FF 0.001639 ns (at least 0), s_seed_tdata[5] to u_seed_in.beat_data_q[5]
   PASS  routing      6 of 6 items passed, 370 s
   PASS  lvs          7 of 7 items passed, 542 s
   PASS  ir           2 of 2 items passed, 709 s
         drop/VDD 1.3347 % (at most 2.5), 9.34 mV at clkbuf_sram_u_hit_in_g_buffer_2_u_buffer_u_macro (86.562, 269.19)
         drop/VSS 1.2834 % (at most 2.5), 8.98 mV at clkbuf_sram_u_hit_in_g_buffer_2_u_buffer_u_macro (86.562, 268.92)
   PASS  clocks       16 of 16 items passed, 726 s
         port_skew/func/SS/core_clk 0.018426 ns (at most 0.03545); 0 of 339 port registers over
   PASS  gatesim      24 of 24 items passed, 774 s
   PASS  mutants      2 of 2 items passed, 1431 s
         all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
         control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1586 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS gsf_fitter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the run are compared with those of S16 in the following table.

=================================  ===================  ===================
Figure                             S16 (P21)            S17 (P23d)
=================================  ===================  ===================
Setup slack, func SS               +35.5 ps             +41.3 ps
Hold slack, func FF                +4.8 ps              +1.6 ps
Clock latency, SS                  320 ps               343 ps
Clock skew (top's own registers)   47.6 ps              49.7 ps
Port register skew                 17.5 ps              18.4 ps
Power in the workload              163.2 mW             162.8 mW
Static drop, VDD and VSS           1.12% and 1.20%      1.33% and 1.28%
Mutants caught                     93.3% and 95%        93.3% and 95%
Router violations, DRC             0 and 0              0 and 0
Placed cells, top region           50,402               50,707
Cells in all levels                236,543              236,543
=================================  ===================  ===================

The worst hold is now the seed stream's input budget at FF, 1.6 ps, where it
was the hit stream's at 4.8 ps. The mutants' survivors are those of S16. The
project's own flat timing on P23d (run C5) gave +16.9 ps of setup at SS and
+0.06 ps of hold at FF, on the same seed input path.

================================================
Run S19: Top Sign-off with Lanes by Tile Column
================================================

Run S19 was the whole run on layout P25, on the tile of run S18, at commit
bab74da, at 8 cores in 26 minutes, with its figures recorded. It passed every
check:

::

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
         setup/func/SS 0.026746 ns (at least 0), u_collapse.bcast_child[329] to g_tile[3].u_tile/bcast_child[117]
         hold/func/FF 0.007188 ns (at least 0), u_scheduler.frame_data_q[37] to u_scheduler.frame_data_q[36] (SI)
   PASS  ir           2 of 2 items passed
         drop/VDD 1.1594 % (at most 2.5), 8.12 mV at u_hit_in.g_buffer[0].u_buffer.u_macro (115.454, 324.192)
         drop/VSS 1.1407 % (at most 2.5), 7.99 mV at u_hit_in.g_buffer[2].u_buffer.u_macro (92.47, 246.336)
   PASS  clocks
         port_skew/func/SS/core_clk 0.020477 ns (at most 0.03545); 0 of 340 port registers over
   PASS  mutants      2 of 2 items passed
         all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
         control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   PASS  levels
   SIGNOFF PASS gsf_fitter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the run are compared with those of S17 in the following table.

=================================  ===================  ===================
Figure                             S17 (P23d)           S19 (P25)
=================================  ===================  ===================
Setup slack, func SS               +41.3 ps             +26.7 ps
Hold slack, func FF                +1.6 ps              +7.2 ps
Port register skew                 18.4 ps              20.5 ps
Power in the workload              162.8 mW             154.7 mW
Static drop, VDD and VSS           1.33% and 1.28%      1.16% and 1.14%
Mutants caught                     93.3% and 95%        96.7% and 95%
Router violations, DRC             0 and 0              0 and 0
Placed cells, top region           50,707               52,662
Placed cells, all levels           295,105              266,454
=================================  ===================  ===================

The worst setup path is now the broadcast from the collapse to the north
tile of the east column, which the lanes of that column reach along the
whole column. The worst hold at FF moved from the seed stream's input budget
to a scan path of the scheduler. The two survivors are mutant 29, the
result rounding guard of S17, and mutant 92, the child-of-rank table loaded
in held cycles, which changes no output at N = 6 (record
``bench_mutants.rst``, section 3).

=================================================
Runs S20 and S22: Top Sign-off on P26
=================================================

Run S20 was the whole run on layout P26 at commit 8ba25f4, at 8 cores in
26 minutes. It passed 28 checks and failed one:

::

   FAIL  levels       0 of 1 items passed
         fail gsf_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL gsf_fitter (not signed off): 28 passed; failed: levels

The scan stitch change had made the tile's flow run again; its DEF and
netlist were byte-identical to T7's, but its GDS was written anew. Without a
judged tile run S20 also counted the tiles at no power of their own
(85.2 mW in all). The tile's run S21 (record ``signoff_tile.rst``) judged
the new GDS, and run S22 repeated the top's whole run on P26, at commit
8ba25f4, at 8 cores in 26 minutes, with its figures recorded. It passed
every check:

::

   PASS  slack        42 of 42 items passed
         setup/func/SS 0.028864 ns (at least 0), s_hit_tdata[61] to u_hit_in.beat_data_q[61]
         hold/func/FF 0.006983 ns (at least 0), u_scheduler.frame_data_q[29] to u_scheduler.frame_data_q[28] (SI)
   PASS  ir           2 of 2 items passed
         drop/VDD 1.146 % (at most 2.5), 8.02 mV at clkbuf_2_0__f_core_clk (97.146, 122.85)
         drop/VSS 1.1121 % (at most 2.5), 7.79 mV at clkbuf_leaf_76_core_clk (85.644, 219.78)
   PASS  clocks
         port_skew/func/SS/core_clk 0.015317 ns (at most 0.03545); 0 of 339 port registers over
   PASS  mutants      2 of 2 items passed
         all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
         control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   PASS  levels
         gsf_tile build/signoff/gsf_tile/report.json says PASS
   PASS  power        total 154.7 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS gsf_fitter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the run are compared with those of S19 in the following table.

=================================  ===================  ===================
Figure                             S19 (P25)            S22 (P26)
=================================  ===================  ===================
Setup slack, func SS               +26.7 ps             +28.9 ps
Hold slack, func FF                +7.2 ps              +7.0 ps
Port register skew                 20.5 ps              15.3 ps
Power in the workload              154.7 mW             154.7 mW
Static drop, VDD and VSS           1.16% and 1.14%      1.15% and 1.11%
Mutants caught                     96.7% and 95%        96.7% and 95%
Router violations, DRC             0 and 0              0 and 0
Top cell area (sign-off)           8,297 um2            8,672 um2
=================================  ===================  ===================

The worst setup path is now the hit stream's input budget; the broadcast to
the east column's north tile, S19's worst, has more than the 28.9 ps. The
survivors are those of S19: mutant 29, the result rounding guard, and mutant
92, the child-of-rank table loaded in held cycles (record
``bench_mutants.rst``, section 3). The top's cell area rose by 375 um2 with
the new placement and its repair; the flow's repair on the routed layout
kept +27.2 ps of setup.
