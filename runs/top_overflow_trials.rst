.. ===========================================================================
.. top_overflow_trials.rst : trials on the top's global route overflow
.. ===========================================================================

==========================================================
Runs P10 to P15: Trials on the Top's Global Route Overflow
==========================================================

1 Cause
=======

Run P9 was rebuilt from the committed files on a new build machine with the
same result (first global route 472 tracks over on 454 gcell edges, placed
WNS -40.64 ps), so it is the reference here. Its congestion report and route
guides were read by region and layer:

- The overflow lies in the spine beside the input SRAM rows, at y 240 to
  300 um: vertical in the west strip (x 80.5 to 90.7 um) and horizontal at the
  SRAM block's west and east edges (x 90.7 and 126.5 um).
- Across the line y = 262 um, 1,826 vertical routes pass the spine: 596 in
  the west strip (M3 298, M5 191, M7 107), 589 over the SRAM block (M5 292,
  M7 285) and 641 in the east strip. M3 in the strips is at its raw track
  count.
- 603 nets cross the SRAM block's west edge on M6 between y 240 and 300 um,
  the only horizontal layer free over the SRAMs (their obstructions cover M1
  to M4). 230 of them are broadcast and frame nets whose repair buffer drives
  exactly the pins of tile 0 and tile 3: the tree's trunk rises over the
  SRAM block and its two branches cross the block on M6 in the 15 um band in
  which the tile's 424 ``bcast_child`` pins lie (tile y 37.8 to 53.0 um, top
  y 276.7 to 291.8 um).

The overflow is thus the spine's cross-section beside the SRAM rows, which
carries the north tiles' buses and the SRAMs' own nets, with M6 alone for the
horizontal branches to the north tiles.

2 Trials
========

Each trial started from the database of run P9 at the stage that it changed.
Overflow is the first global route's total over adjusted capacity. The trials
are compared in the following table.

=====  ======================================================  ========  =========
Run    Change against P9                                       Overflow  Placed WNS
=====  ======================================================  ========  =========
P10    100 congestion iterations in place of 30                375 (1)   \-
P11    layer adjustment 0.10 on M5 and M7, which carry no      198       \-
       pins at the top
P12    P11 and a region adjustment on M6 over the SRAM block   1,209     \-
P13    P11 and 0.15 on M6                                      91        \-
P14    tile broadcast pins spread over 46 um, three tracks     1,999     -9.7 ps
       apart (tile run T4)
=====  ======================================================  ========  =========

(1) at iteration 68, where the overflow had stopped falling; the run was
stopped there.

P10 shows that the router had not stopped early: the overflow levels out near
370. P11 removes most of the vertical overflow in the strips. P12 lowers the
capacity over the SRAMs instead of raising it (a region adjustment is a
reduction), and was taken back. P13 leaves 91 tracks over at the SRAM block's
west edge. P14 spread the broadcast pins on the tile's edge so that the
crossings to tile 0 and tile 3 would spread over more M6 tracks; the spread
pins instead crowded the west strip with vertical routes (877 tracks over at
y 240 to 300 um). The tile layout of P14 (T4) met timing at the flow's final
report (+23.1 ps, hold +10.7 ps, no router violations), and the top's placed
WNS came to -9.7 ps, but its overflow was four times that of P9.

3 Result
========

No trial of section 2 reached zero overflow. The settings of P11 and P13
lower the overflow by lowering the router's reserve, not the demand, and the
tile pins of P14 raised it. The remaining causes needed a floorplan change:
more room for horizontal routes at the height of the north tiles' pins, where
the SRAM rows left M6 alone.

4 Crossing Gap
==============

The floorplan change moved the input SRAM block to the core's top and opened a
29.04 um gap under its north row, at y 275.088 to 304.128 um, which holds the
north tiles' broadcast pins (y 276.7 to 291.8 um) and most of their other
pins. The block's bottom moved from y 199.104 to 184.896 um; the gap between
the middle and south rows stays at 6.192 um, and the clock entry band above
the block is gone. The trials on this floorplan are compared in the following
table; each ran from the floorplan to global route.

=====  ======================================================  ========  =================
Run    Change                                                  Overflow  Placed WNS
=====  ======================================================  ========  =================
P15a   crossing gap, the bands and result SRAMs as in P9       77        -92.7 ps
P15b   P15a and a setup repair before legalization             70        +32.0 ps
P15c   P15b and all scheduler registers fenced into the gap    12,078    +24.6 ps
P15d   P15b and the reserve of P11 (10% on M5 and M7)          19        +32.0 ps
P15e   P15d and 20% on M6                                      12        +32.0 ps
P15    P15d from the committed flow (commit 14d44ba), with     83        +31.8 ps
       the bands and result SRAMs recomputed                             (-51.1 before
                                                                         repair)
=====  ======================================================  ========  =================

The gap cut the overflow by a factor of six at once. Without a repair at
placement, the scheduler's frame beat path was 92.7 ps short: the frame beat
register, which drives the frame pins of all six tiles, was drawn towards
them, away from its logic. A setup repair before legalization, as a
place-and-optimize step, mends that path (P15b); the placed WNS is then read
after it, and the slack before it is given beside. Fencing the scheduler's
registers into the gap filled the gap with cells and failed global routing
(P15c, taken back). With 10% reserve on M5 and M7, which carry no pins at
the top, the overflow fell to 19 (P15d). A lower reserve on M6 (P15e) was
not taken, since M6 carries the tiles' pins and lowering it further would
only move the figure, not the demand.

P15 is the committed flow. The bands below the block and the result SRAMs
are now derived from the new block height, which moved the result SRAMs
4.4 um south; its first global route ends 83 tracks over on 83 gcell edges,
each with free tracks, at the SRAM block's east edge (x 124 to 128 um,
y 250 to 290 um). The repair on global routes then leaves 195 over. The
overflow is therefore still not zero, and stays listed. The largest share of
the nets that cross the east SRAM column there join the east strip to the
middle channel and to the west strip, and 136 are broadcast nets to tiles 0
and 3, whose buffers the repair placed beside the middle row, under the gap.

5 Clock Tree on the Crossing Gap
================================

Sign-off run S8 on P15 failed only its clock check: a clock gate 48 um from
three of its registers gave 64.7 ps of clock slew, and four ingress registers
beside the north clock pin were clocked 39.8 ps after the port registers'
mean, against 35.45 ps. The tree's skew bound had been 60 ps, and the top's
registers spread by 88 ps after routing, against 46 ps in P9. The fixes
were tried with sign-off's clock and slack checks alone, on trial builds,
as listed in the following table.

=====  ======================================================  ============================
Run    Change against P15                                      Clock check
=====  ======================================================  ============================
P15f   a buffer after each gate with registers over 40 um      port skew 37.3 ps, slew met
       away; port registers over 12 ps from the mean moved
       to a leaf near it (inputs and result outputs only)
P15g   gates moved to the middle of their registers, no        port skew 38.7 ps
       buffer
P15h   P15g, port registers of every stream port               port skew 38.9 ps
P16    P15h and a skew bound of 35 ps (commit 7bc466f)         passed, 16 of 16
=====  ======================================================  ============================

The buffers of P15f delayed the ingress registers behind their gates by
about 30 ps, which moving the gates instead (P15g) avoids. Moving late port
registers to other leaves, judged on placement wires, did not reach
sign-off's figures: the leaves near the north clock pin came out about 38 ps
late only once routed. The tighter skew bound did (P16). P16's first global
route ends 40 tracks over on 40 gcell edges, each with free tracks, and its
flow's final setup slack is +22.5 ps with no router violations.
