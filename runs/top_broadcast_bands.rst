.. ===========================================================================
.. top_broadcast_bands.rst : cell density in the broadcast crossings
.. ===========================================================================

=================================================
Runs P23a to P23f: Cell Density in the Crossings
=================================================

1 Cause
=======

The nets that reach the overflowing gcell edges of layout P21 (section 1 of
``top_broadcast_trees.rst``) were traced to their drivers on the global-routed
database. The last buffers before tile 4's broadcast pins stood at x 82 to
98 um, beside tile 1, and those before tile 1's pins at x 116 to 136 um,
beside tile 4, as the following excerpt shows (driver, its place in um, and
the pin it drives).

::

   rebuffer6892  BUFx2 at 85,169   tile 4 bcast_child[202]
   rebuffer6944  BUFx3 at 84,167   tile 4 bcast_child[209]
   rebuffer6491  BUFx6f at 120,169 tile 1 bcast_child[168]
   rebuffer6502  BUFx12f at 135,171 tile 1 bcast_child[169]

A broadcast net has a pin on both tiles of a row, at the same height in the
tile's frame, since the east tiles are mirrored copies. Wherever its driver
stands, each of the 450 nets therefore crosses every vertical cut of the
spine between the two tiles once, within the band of their broadcast pins
(21 um high). That is 450 / 21 x 0.57 = 12.2 wires for each 0.57 um gcell
row. In layout P23d the route guides crossing the cut at x 131.1 um, after
the repair on global routes, held M4 at 6 to 7 tracks and M6 at 6 tracks in
every gcell row of the north band (y 277 to 292 um), so that the crossing
fills M4 and M6 after their reserve, and the cells' own wires share M2. The
same holds for the middle and south rows. In P21 the three bands held cells
on 58 to 60% of their area, by a count of the placed cells over the spine's
width.

2 Trials
========

Partial blockages over the spine in the bands of the tile rows' broadcast
pins were tried, so that global placement keeps the cells there at a lower
density. The blockages hold for global placement only and are taken out
before legalization. The bands are given by the floorplan script: for each
row, from the lower of the two tiles' broadcast bands to the higher (north
y 271.077 to 292.077 um, middle 150.309 to 173.613 um, south 33.957 to
54.957 um). The runs are compared in the following table, with the slack in
ps after the repair on global routes, the overflow in tracks over the
adjusted capacity, and the placer's target density.

=====  ==================================  ==============  ========  ========  ========  ===========
Run    Change from P21                     Slack setup /   First     After     Target    Wirelength
                                           hold (ps)       route     repair    density   (um)
=====  ==================================  ==============  ========  ========  ========  ===========
P21    reference (commit fc74abf)          +39.5 / +6.2    12        56        0.626     791,428
P23a   middle band, 50%                    +34.6 / +5.5    8         38        0.655     791,408
P23b   all three bands, 50%                -7.9 / +4.6     47        102       0.732     821,849
P23c   middle and south bands, 50%         +34.3 / +5.5    4         106       0.693     780,833
P23d   all three bands, 70%                +37.2 / +5.6    4         22        0.684     794,902
P23e   middle and south bands, 70%         +30.9 / +5.1    6         42        0.664     783,816
P23f   P23d with the tile's broadcast      +31.5 / +5.1    7         22        \-        782,773
       band 24 um high
=====  ==================================  ==============  ========  ========  ========  ===========

The flow sets the placer's target from the cells' area over the free area,
and a partial blockage takes part of the free area, so the target rises over
the whole spine. At 50% in all three bands (P23b) it rose to 0.73, the
strips beside the SRAM block filled, and the overflow moved to the SRAM
block's edges (x 88.9 to 89.5 um and 128.3 to 128.8 um, y 186 to 266 um). At
50% a band held its cells on 33 to 38% of its area, which is the blockage's
share of the placer's target, so a blockage of 70% under a target of about
0.68 aims at the half density that leaves M2 to the cells. In P23d the bands
held 46 to 48% of their area, and the middle band, where all of P21's
overflow lay, had none. Its four tracks over were at the M5 strap column
x 130.98 um in the north band (y 280 to 285 um), where the north tiles'
trunk arrives up the east strip, and at x 119.7 um, y 50.2 um in the south
band. Without the north band (P23a, P23c and P23e), the north crossing
overflowed in each run.

P23f also widened the tile's broadcast pin band from 21 to 24 um, the most
that the top's height allows: the crossing gap must reach 2 um below the
north tiles' broadcast pins, and the SRAM block's halo must stay above the
middle tiles' broadcast pins, which leaves at most 24.3 um for the band. The
floorplan script now stops when the second condition fails; it stopped on a
band of 25 um. The top's first route ended 7 tracks over, in the middle
band at x 130.5 um, and its routed hold slack was +0.1 ps. The tile's own
flow ended at +18.6 ps of setup slack against +16.9 ps (layout T6), with its
first route 8 tracks over against 19. Since the top gained nothing and the
change needs a new tile, it was not taken.

3 Placements compared
=====================

Since each trial is one placement, the flows of P21 and P23d were also run
with the global placer's seeds 1 to 5 (seed 1 is the flow's own), through the
first global route. The first route's overflow in tracks is given in the
following table.

=========  ======  ======  ======  ======  ======  ======
Flow       Seed 1  Seed 2  Seed 3  Seed 4  Seed 5  Median
=========  ======  ======  ======  ======  ======  ======
P21        12      8       5       35      12      12
P23d       4       7       4       6       27      6
=========  ======  ======  ======  ======  ======  ======

With P23d's settings, seed 3 gave the same placement as seed 1, by the
placed DEF's checksum; the table counts it as drawn. The band blockages
halved the median overflow and lowered it in four of the five draws, but no
draw of either flow reached a first route without overflow, and the spread
between draws is larger than the gain.

4 Result
========

P23d is taken with the flow's own seed (commit cf55589): first route 4
tracks over on 4 gcell edges, 22 after the repair on global routes against
56, detailed routing with no violation, routed setup slack +39.0 ps and hold
slack +1.1 ps in the flow's reports against +43.1 ps and +3.1 ps in P21. Its
whole sign-off is run S17 (``signoff_top.rst``). The target of no overflow
stays missed: with two columns of tiles and the SRAM block in the spine, the
450 broadcast nets of each tile row cross the spine in a band that the
top's height holds to at most 24.3 um, where M4 and M6 together hold about
12 tracks a gcell row, so any cells in the band compete for the last
tracks.

5 Correction
============

The figure of 12.2 wires for each gcell row in section 1 took the broadcast
pins as spread over the whole 21 um band. The pin placer had filled only the
band's upper 15.1 um (tile y 38.656 to 53.792 um), so the crossing met 17.0
nets a gcell row next to the tiles (run record ``top_crossing_capacity.rst``,
section 1.2).
