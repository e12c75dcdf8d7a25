.. ===========================================================================
.. top_overflow_trials.rst : trials on the top's global route overflow
.. ===========================================================================

==========================================================
Runs P10 to P14: Trials on the Top's Global Route Overflow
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

No trial reached zero overflow, so the layout of P9 stands, with the
platform's adjustment of 0.25 on every layer, and the overflow stays listed
as unmet. The settings of P11 and P13 are not taken into the flow: they
lower the overflow by lowering the router's reserve, not the demand, and do
not reach zero. The remaining causes need a floorplan change, which was not
tried: a wider gap between SRAM rows at the height of the north tiles' pin
band (for M2 and M4 crossings), or fewer nets through the spine beside the
SRAM rows.
