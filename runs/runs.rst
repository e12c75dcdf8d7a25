.. ===========================================================================
.. runs.rst : table of layout and sign-off runs
.. ===========================================================================

=====================
Hornbeam-GSF Run Log
=====================

1 Runs
======

Each run that decided something is listed below, with its record. Timing is at
the slow corner with 5% derates, in ps; hold at the fast corner. Overflow is the
global router's total, and DRC the detailed router's violation count. Area is
the standard-cell area in um2 from the stage's own report. A dash means that the
stage did not report the figure. The pictures layout_top.png (run P29),
layout_tile.png (run T7) and layout_top_n12.png (run N19) are written by
scripts/layout_picture.tcl from the final DEF of each level.

=====  ===========================  =========  ======  =======  =====  ========  ====  =======  ==========================
Run    Level and change             Stage      WNS     TNS      Hold   Overflow  DRC   Area     Record
=====  ===========================  =========  ======  =======  =====  ========  ====  =======  ==========================
T1     tile, first netlist          final      -6.9    -29.6    \-     0         0     4,900    tile_first_layout.rst
T2     tile, test-control budget    final      +21.9   0        +10.6  0         0     5,038    tile_first_layout.rst
T3     tile, broadcast pins below   final      +24.5   0        \-     6         0     \-       top_pins_and_ingress.rst
       the clock
P1     top, tile pins on M4 only    grt        \-      \-       \-     48,277    \-    \-       top_first_route.rst
P2     top, tile pins on M4 and M6  grt        \-      \-       \-     4,401     \-    \-       top_first_route.rst
P3     top, no repair on global     grt        -32.7   -295.4   -14.0  0         \-    \-       top_first_route.rst
       routes
P4     top, routed repair           route      +5.8    \-       +5.1   0         0     \-       top_first_route.rst
P5     top, clock structure,        final      +23.3   0        +5.2   3,853     0     8,380    top_closure.rst
       repair where limits break
P6     top, spine 56.05 um          grt        \-      \-       \-     3,054     \-    \-       top_pins_and_ingress.rst
P7a    top, tile broadcast pins     grt        \-      \-       \-     3,191     \-    \-       top_pins_and_ingress.rst
       at the south end
P7     top, tile broadcast pins     place      -44.4   \-       \-     292       \-    \-       top_pins_and_ingress.rst
       below the clock
P8     top, ready decision          grt        +29.5   0        +5.6   204       \-    \-       top_pins_and_ingress.rst
       registered
P9     top, beat selects compares   final      +21.7   0        \-     472       0     \-       top_pins_and_ingress.rst
       (commit b0b2ee2)
P10    top, 100 congestion          grt        \-      \-       \-     375       \-    \-       top_overflow_trials.rst
       iterations
P11    top, 10% reserve on M5, M7   grt        \-      \-       \-     198       \-    \-       top_overflow_trials.rst
P12    P11, region reserve on M6    grt        \-      \-       \-     1,209     \-    \-       top_overflow_trials.rst
P13    P11, 15% reserve on M6       grt        \-      \-       \-     91        \-    \-       top_overflow_trials.rst
P14    top on tile T4 (spread       place      -9.7    -18.5    \-     1,999     \-    \-       top_overflow_trials.rst
       broadcast pins)
T4     tile, broadcast pins spread  final      +23.1   0        +10.7  \-        0     \-       top_overflow_trials.rst
P15a   top, crossing gap            place      -92.7   -697.5   \-     77        \-    \-       top_overflow_trials.rst
P15b   P15a, repair at placement    place      +32.0   0        \-     70        \-    \-       top_overflow_trials.rst
P15c   P15b, scheduler fenced       place      +24.6   \-       \-     12,078    \-    \-       top_overflow_trials.rst
P15d   P15b, reserve of P11         grt        +37.0   \-       +6.4   19        \-    \-       top_overflow_trials.rst
P15e   P15d, 20% reserve on M6      grt        +30.1   \-       +5.2   12        \-    \-       top_overflow_trials.rst
P15    top, committed crossing gap  final      +33.1   0        +5.8   83        0     64,721   top_overflow_trials.rst
       (commit 14d44ba)
P16    P15, clock tree bound 35 ps  final      +22.5   0        +6.5   40        0     \-       top_overflow_trials.rst
       (commit 7bc466f)
T5     tile, outline 0.72, repair   final      +23.0   0        +10.4  13        0     \-       tile_shape_and_top_region.rst
       at placement
T6     T5, M5 straps at 2.7 um      final      +16.9   0        +10.3  19        0     \-       tile_shape_and_top_region.rst
P17    top on T5, region from P16   final      -22.9   -221.2   +6.9   42        0     \-       tile_shape_and_top_region.rst
P18    P17, region from P17, cells  final      +20.5   0        +1.7   19        0     \-       tile_shape_and_top_region.rst
       out of the tile channels
P18a   P18, crossing gap soft-      grt        \-      \-       \-     48        \-    \-       tile_shape_and_top_region.rst
       blocked
P19    P18 on tile T6               final      +20.4   0        +7.2   86        0     \-       tile_shape_and_top_region.rst
P20    P19, crossing gap 36.14 um   final      +20.6   0        +5.2   40        0     \-       tile_shape_and_top_region.rst
       (commit 8a3226c)
P20d   P20, middle channel rows     grt        +29.2   0        +6.0   28        \-    \-       tile_shape_and_top_region.rst
P20e   P20d, result SRAMs clear of  grt        +39.5   0        +6.2   12        \-    \-       tile_shape_and_top_region.rst
       the tile pins
P20f   P20e, tile broadcast pins    grt        \-      \-       \-     64        \-    \-       tile_shape_and_top_region.rst
       over 30 um
P21    P20e on the committed flow   final      +43.1   0        +3.1   12        0     \-       tile_shape_and_top_region.rst
       (commit fc74abf)
P21g   P21, one-column branch       grt        +36.4   0        +5.6   34        \-    \-       tile_shape_and_top_region.rst
       buffers moved to its side
P22a   P21, broadcast registers     grt        +22.3   0        +5.8   79        \-    \-       top_broadcast_trees.rst
       once for each column (RTL)
P22b   P21, broadcast registers in  final      +21.7   0        +5.9   7         0     \-       top_broadcast_trees.rst
       a region 12 um wide
P22c   P22b, region 20 um wide      grt        +26.0   0        +5.2   9         \-    \-       top_broadcast_trees.rst
P22d   P22b, region 30 um wide      grt        +20.4   0        +5.6   13        \-    \-       top_broadcast_trees.rst
P22e   P22b, region 6 um wide       grt        +31.7   0        +5.5   51        \-    \-       top_broadcast_trees.rst
P22f   P22b, frame and stall        grt        +25.8   0        +5.5   7         \-    \-       top_broadcast_trees.rst
       registers in the region
P22g   P21, M7 straps clear of      grt        +30.3   0        +5.8   41        \-    \-       top_broadcast_trees.rst
       the M5 straps
P22h   P22b and P22g                final      +50.4   0        +3.9   5         0     \-       top_broadcast_trees.rst
P22i   P21, soft keep-outs beside   grt        +25.7   0        +5.9   17        \-    \-       top_broadcast_trees.rst
       the tiles' broadcast pins
P22j   P22b and P22i                grt        +32.7   0        +5.3   7         \-    \-       top_broadcast_trees.rst
P22k   P21, M5 VSS straps half a    grt        +28.8   0        +6.0   16        \-    \-       top_broadcast_trees.rst
       pitch from the VDD straps
P23a   P21, middle broadcast band   grt        +34.6   0        +5.5   8         \-    \-       top_broadcast_bands.rst
       held to 50% in placement
P23b   P21, all three broadcast     grt        -7.9    \-       +4.6   47        \-    \-       top_broadcast_bands.rst
       bands at 50%
P23c   P21, middle and south bands  grt        +34.3   0        +5.5   4         \-    \-       top_broadcast_bands.rst
       at 50%
P23d   P21, all three broadcast     final      +39.0   0        +1.1   4         0     \-       top_broadcast_bands.rst
       bands at 70% (commit
       cf55589)
P23e   P21, middle and south bands  grt        +30.9   0        +5.1   6         \-    \-       top_broadcast_bands.rst
       at 70%
P23f   P23d, tile broadcast band    final      +35.0   0        +0.1   7         0     \-       top_broadcast_bands.rst
       24 um high
P24a   P23d, band via stacks on     grt        +30.8   0        +5.1   5         \-    \-       top_crossing_capacity.rst
       every second strap pair
P24b   P23d, every third M5 strap   grt        +41.6   0        +5.3   16        \-    \-       top_crossing_capacity.rst
       pair in the bands
P24c   P23d, tile broadcast pins    grt        +33.4   0        +5.8   0         \-    \-       top_crossing_capacity.rst
       spread (abstract only)
P24d   P23d, layer table in a       place      \-      \-       \-     \-        \-    \-       top_crossing_capacity.rst
       placement region (stopped)
T7     tile, two broadcast lanes,   final      +23.6   0        +10.6  3         0     5,746    top_column_lanes.rst
       routing ECO
P25a   top on T7, lanes by column,  grt        +28.2   0        +5.8   1         \-    \-       top_column_lanes.rst
       band blockages kept
P25    top on T7, lanes by column,  final      +19.6   0        +7.5   1         0     \-       top_column_lanes.rst
       no band blockages
P26a   P25, hold delay cells freed  grt        \-      \-       \-     2         \-    \-       top_m7_straps.rst
P26b   P25, M7 pairs centred on     final      +20.7   0        +7.1   0         0     \-       top_m7_straps.rst
       the spine (scan check
       failed)
P26    P26b, scan stitch mended     final      +27.1   0        +7.1   0         0     \-       top_m7_straps.rst
TN1    derivative tile, aspect      final      +17.2   0        +10.6  \-        0     5,412    n12_tile_layout.rst
       1.70 (117.8 x 70.7 um)
N0a    derivative top, trial RTL,   grt        \-      \-       \-     641       \-    \-       n12_top_first_layout.rst
       result SRAMs side by side
N0b    N0a, result SRAMs stacked    grt        \-      \-       \-     106       \-    \-       n12_top_first_layout.rst
N0c    N0b, crossing gap past the   grt        -57     -896     +4.9   29        \-    \-       n12_top_first_layout.rst
       west channel
N1     derivative top at N = 12     grt        -76.6   -3,594   +2.2   12        \-    11,738   n12_top_first_layout.rst
       (commit becd5fc)
N2     derivative top, egress       grt        +29.1   0        +5.1   18        \-    \-       n12_top_routed.rst
       reset register, layout SDC
N3     N2, port cells kept, SRAM    grt        -14.0   -59.0    +5.1   6         \-    \-       n12_top_routed.rst
       block strips kept free
N4     N3, lane registers at the    grt        -22.4   -101.6   +4.2   63        \-    \-       n12_top_routed.rst
       column middle (taken back)
N5     N3, M6 reserve 15%           final      -9.1    -25.1    +5.2   6         0     13,475   n12_top_routed.rst
N5e    N5, setup ECO in routing     final      +1.2    0        +5.2   6         0     13,475   n12_top_routed.rst
       (commit 2d99f43)
N6     N5e, far port registers on   final      +20.4   0        +5.2   10        0     13,273   n12_top_routed.rst
       a clock branch (commit
       c7397da)
N7     N6, tile pin bands of 31 um  grt        -46.0   -1,593   +2.1   7         \-    \-       n12_overflow_trials.rst
       (not kept)
N8     N6, keep-outs along the      final      -11.6   -313.4   +1.0   3         0     \-       n12_overflow_trials.rst
       column edges (not kept)
P27    P26 with the register bus    final      +20.5   0        +7.2   1         0     8,511    register_bus_reset.rst
       repair (commit 0d1760e)
N9     N6 with the register bus     final      +20.9   0        +5.1   30        0     13,666   register_bus_reset.rst
       repair (commit 0d1760e)
N10    N9, port registers 40 um     cts        \-      \-       \-     \-        \-    \-       register_bus_reset.rst
       from their gate on the port
       branches (stopped, not
       kept)
P28    P27 with the ERROR response  final      +23.6   0        +7.0   0         0     8,786    error_response_reset.rst
       repair (commit 5d7f6ab)
P29    P28 with the repair of       final      +20.9   0        +7.2   0         0     8,498    error_response_reset.rst
       commit a0db2b9
N11    N9 with 5d7f6ab, port cells  final      +22.3   0        +5.1   8         0     13,181   error_response_reset.rst
       held through the tree
N12    N11, SRAM clock buffers      final      +12.7   0        +5.9   13        0     \-       error_response_reset.rst
       beside their pins
N13    N12, SRAM buffer feeds by    final      +23.0   0        +5.1   9         0     \-       error_response_reset.rst
       arrival
N14    N13 with the repair of       final      -43.9   -3,869   +4.1   3         0     \-       error_response_reset.rst
       commit a0db2b9
N15    N14, routed ECO sizes weak   route      \-      \-       \-     3         1     \-       error_response_reset.rst
       buffers (stopped, not kept)
N16    N15, router ECO before       route      \-      \-       \-     3         1     \-       error_response_reset.rst
       extraction (stopped, not
       kept)
N17    N14's floorplan, estimates   final      +20.3   0        +5.1   5         0     13,480   n12_wire_estimates.rst
       from extraction rules
       (trial, not kept)
N18    estimates from the rules,    cts        \-      \-       \-     \-        \-    \-       n12_wire_estimates.rst
       100 rip-up rounds (stopped)
N19    N18, stream channels         final      +20.7   0        +6.0   0         0     13,467   n12_wire_estimates.rst
       without keep-outs
=====  ===========================  =========  ======  =======  =====  ========  ====  =======  ==========================

The function runs of sign-off are listed in the following table.

=====  ========  =================================  ======================================  ===================
Run    Level     Checks                             Result                                  Record
=====  ========  =================================  ======================================  ===================
F1     top       lock, design, bench                bench 15 of 15, design 13 of 14         bench_mutants.rst
F2     top       design, bench, mutants             25 of 30 and 17 of 20 caught            bench_mutants.rst
F3     top       design, bench, mutants             28 of 30 and 19 of 20 caught            bench_mutants.rst
F4     tile      lock, design, bench, mutants       25 of 30 and 17 of 20 caught            bench_mutants.rst
F5     top       design, bench, coverage            99.8% of lines, 99.3% of branches       bench_mutants.rst
F6     tile      lock, design, bench, mutants       26 of 30 and 19 of 20 caught            bench_mutants.rst
F7     top       lock, design, bench, mutants       29 of 30 and 19 of 20 caught            bench_mutants.rst
=====  ========  =================================  ======================================  ===================

The whole sign-off runs are listed in the following table.

=====  ========  ========  ==============================================  ===================
Run    Level     Commit    Result                                          Record
=====  ========  ========  ==============================================  ===================
S1     tile      573317d   24 passed; failed mutants, gatesim, record      signoff_tile.rst
S2     top       40696f0   26 passed; failed structure, crossings, levels  signoff_top.rst
S3     tile      0951f7e   25 passed; open mutants (listed)                signoff_tile.rst
S4     tile      b0b2ee2   SIGNOFF PASS, 26 passed (layout T3)             signoff_tile.rst
S5     tile      b0b2ee2   SIGNOFF PASS, 26 passed (T3 rebuilt)            signoff_tile.rst
S6     top       b0b2ee2   28 passed; failed levels on its stale open row  signoff_top.rst
S7     top       b0b2ee2   SIGNOFF PASS, 29 passed (layout P9)             signoff_top.rst
S8     top       14d44ba   28 passed; failed clocks (layout P15)           signoff_top.rst
S9     top       7bc466f   SIGNOFF PASS, 29 passed (layout P16)            signoff_top.rst
S10    tile      33afe0d   25 passed; failed ir, 0.60% (layout T5)         signoff_tile.rst
S11    tile      619db63   SIGNOFF PASS, 26 passed (layout T6)             signoff_tile.rst
S12    top       8a3226c   failed gatesim (checks armed too early); the    signoff_top.rst
                           run was stopped (layout P20)
S13    tile      fc74abf   SIGNOFF PASS, 26 passed (layout T6)             signoff_tile.rst
S14    top       fc74abf   SIGNOFF PASS, 29 passed (layout P21)            signoff_top.rst
S15    tile      ff52b8b   SIGNOFF PASS, 26 passed (layout T6, bench of    signoff_tile.rst
                           F6 and F7)
S16    top       ff52b8b   SIGNOFF PASS, 29 passed (layout P21, bench of   signoff_top.rst
                           F6 and F7)
S17    top       cf55589   SIGNOFF PASS, 29 passed (layout P23d)           signoff_top.rst
S18    tile      fb28fd8   SIGNOFF PASS, 26 passed (layout T7)             signoff_tile.rst
S19    top       bab74da   SIGNOFF PASS, 29 passed (layout P25)            signoff_top.rst
S20    top       8ba25f4   28 passed; failed levels: the tile's GDS was    signoff_top.rst
                           written again (layout P26)
S21    tile      8ba25f4   SIGNOFF PASS, 26 passed (layout T7 rebuilt)     signoff_tile.rst
S22    top       8ba25f4   SIGNOFF PASS, 29 passed (layout P26)            signoff_top.rst
S23    tile      12f582e   SIGNOFF PASS, 27 passed, with the die-area      signoff_closure.rst
                           goal (make signoff in a clean clone)
S24    top       12f582e   SIGNOFF PASS, 29 passed (the same make          signoff_closure.rst
                           signoff)
S25    tile      d14f8e7   SIGNOFF PASS, 27 passed (make release in a      release_1_0.rst
                           clean clone)
S26    top       d14f8e7   SIGNOFF PASS, 29 passed (the same run)          release_1_0.rst
S27    tile      d14f8e7   SIGNOFF PASS, 28 passed, release bars           release_1_0.rst
S28    top       d14f8e7   SIGNOFF PASS, 30 passed, release bars           release_1_0.rst
SN1    tile12    14621db   26 passed; failed record (no row yet)           n12_tile_layout.rst
SN2    both      e232595   stopped: cases changed in the checkout under    n12_signoff.rst
                           the run
SN3    tile12    7b2ba57   SIGNOFF PASS, 26 passed (layout TN1, clean      n12_signoff.rst
                           clone)
SN4    top12     7b2ba57   28 passed; failed clocks (port skew 70.9 ps     n12_signoff.rst
                           at SS, layout N5e)
SN5    tile12    d6ad749   SIGNOFF PASS, 26 passed (layout TN1, clean      n12_signoff_n6.rst
                           clone)
SN6    top12     d6ad749   stopped in drc; clocks failed only on its       n12_signoff_n6.rst
                           stale pending row (layout N6)
SN7    tile12    3267e6a   SIGNOFF PASS, 26 passed (layout TN1, clean      n12_signoff_n6.rst
                           clone)
SN8    top12     3267e6a   SIGNOFF PASS, 29 passed (layout N6, the same    n12_signoff_n6.rst
                           make signoff12)
S29    tile      63b7d20   26 passed; failed gatesim (the AHB monitor      register_bus_reset.rst
                           read hresp before the power-up reset had
                           cleared it); the top's run was stopped
S30    tile      5f301cc   SIGNOFF PASS, 27 passed (layout T7 rebuilt,     register_bus_reset.rst
                           make signoff in a clean clone)
S31    top       5f301cc   SIGNOFF PASS, 29 passed (layout P27, the same   register_bus_reset.rst
                           make signoff)
SN9    tile12    5f301cc   SIGNOFF PASS, 26 passed (layout TN1 rebuilt,    register_bus_reset.rst
                           the same clone)
SN10   top12     5f301cc   28 passed; failed clocks: port skew 37.2 ps,    register_bus_reset.rst
                           clock slew 98.1 ps (layout N9); own checks
                           CN3 failed flat setup and clock skew
S32    top       76abbf5   28 passed; failed levels: the tile's run S30    error_response_reset.rst
                           predates the AHB slave repairs (layout P29)
S33    tile      76abbf5   SIGNOFF PASS, 27 passed (layout T7, make        error_response_reset.rst
                           signoff in a clean clone)
S34    top       76abbf5   SIGNOFF PASS, 29 passed (layout P29, the same   error_response_reset.rst
                           make signoff); own checks C11 passed
SN11   tile12    77cd9bf   SIGNOFF PASS, 26 passed (layout TN1, clean      n12_wire_estimates.rst
                           clone)
SN12   tile12    c6f9068   SIGNOFF PASS, 26 passed (layout TN1, clean      n12_wire_estimates.rst
                           clone of layout N19)
SN13   tile12    47b390f   SIGNOFF PASS, 26 passed (layout TN1, make       n12_wire_estimates.rst
                           signoff12 in that clone)
SN14   top12     47b390f   SIGNOFF PASS, 29 passed (layout N19, the same   n12_wire_estimates.rst
                           make signoff12); own checks CN6 passed
=====  ========  ========  ==============================================  ===================

The project's own checks are recorded in own_checks.rst (runs C1 to C7) and
signoff_closure.rst (run C8, the own checks of the same make signoff) and
release_1_0.rst (run C9, those of the release run) and
register_bus_reset.rst (run C10, those of runs S30 and S31) and
error_response_reset.rst (runs C11, those of runs S33 and S34, and CN4, on
layout N14) and n12_wire_estimates.rst (runs CN5 and CN6, on layout N19, and the CI
run CI3), the
runs that made the top's own equivalence proof pass in equivalence_top.rst
(runs E1 to E7), and the timing of one tile path in flat and single-level
sessions in flat_timing_tile_path.rst (run A1). The release top's drop fed
at its bumps is recorded in release_drop_at_bumps.rst (run A2). The
derivative's own checks (run CN1) and its first CI run with both designs
(run CI1) are recorded in n12_signoff.rst, and its own checks on N6 (run CN2)
and the CI run with four lanes (run CI2) in n12_signoff_n6.rst.
