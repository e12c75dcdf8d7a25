.. ===========================================================================
.. top_crossing_capacity.rst : grid, pins and logic in the broadcast crossings
.. ===========================================================================

===========================================================
Runs P24a to P24d: Grid, Pins and Logic in the Crossings
===========================================================

1 Reading of layout P23d
========================

The first global route of layout P23d (commit cf55589) ends 4 tracks over on
4 gcell edges. The database after the clock tree was read again and its
first route taken apart, as below. These readings route the placed design
alone, without timing, and the same placement ended 5 tracks over in them
against 4 in the flow.

1.1 The crossing by layer
-------------------------

The route guides were counted at each vertical gcell cut across the north
tiles' broadcast band (y 271.077 to 292.077 um, 36 gcell rows), by layer and
by the kind of net. The following table gives the tracks that cross three
of the cuts.

========  ================  ================  ==========  =====
Cut x     Broadcast         Other nets        Clock nets  Total
(um)      M2 / M4 / M6      M2 / M4 / M6      M4 / M6
========  ================  ================  ==========  =====
94.05     106 / 157 / 118   102 / 92 / 40     15 / 6      636
109.44    112 / 138 / 105   120 / 63 / 51     10 / 5      604
131.67    121 / 174 / 122   97 / 55 / 31      11 / 6      617
========  ================  ================  ==========  =====

Of the other nets, those that reach the register bus's layer table took 30
to 90 tracks of each cut in the spine's middle. The table (80 registers of
16 bits, which the scheduler's layer multiplexer reads) stood mostly between
y 250 and 305 um, 653 of its 1,280 registers within the band, beside 164 of
the scheduler's cells and 1,266 cells without a unit's name. Other nets here
include the nets of the tile's other pins.

1.2 The tile's broadcast pins
-----------------------------

The tile's pin script gives the broadcast bus a band of 21 um (tile y 32.805
to 53.805 um), but the pin placer, with a least spacing of one track, filled
only its upper 15.1 um (tile y 38.656 to 53.792 um): 256 pins on M4 and 194
on M6, on every track clear of the tile's M6 straps there. Next to the
tiles the crossing therefore meets 450 / 15.1 x 0.57 = 17.0 nets for each
gcell row, and not the 12.2 that the record ``top_broadcast_bands.rst``
reckoned from the whole band.

1.3 Where the route overflows
-----------------------------

The overflow of P23d's first route lies on M2 and M4 (one and three tracks
in the router's report by layer), and the three gcells of its congestion
report, one of them two tracks over, lie in gcell columns that hold an M5
VDD strap (x 130.98 um twice, and 120.18 um). The router's
reserve was then changed for these readings only: with 24, 22, 20, 15 and 5%
on M2 to M4 and M6 in place of 25%, the same placement ended 5, 3, 2, 2 and
1 tracks over, the last on M4 in the strap column at x 120.18 um. The
residue is thus held by M4 in a few strap columns, not by the band's
capacity as a whole. The flow's reserve was not changed.

Grid shapes were also taken out of the same database, for these readings
only (the grid is then open, and no such database was kept). Each figure is
one route of one placement, in tracks over the adjusted capacity.

=====================================================  ========
Grid shapes taken out                                  Overflow
=====================================================  ========
none                                                   5
M2 to M5 via stacks in the bands, every second pair    3
M2 to M5 via stacks in the bands, all                  6
M5 straps in the spine between y 265 and 300 um        1
M6 straps and their vias in the bands                  10
M2 rails in the bands                                  27
M2 rails in the spine                                  14
=====================================================  ========

The figures move by more than any trend between them, since a change of
capacity in one place moves routes in many others. The trials of section 2
were therefore each judged over five placer seeds.

2 Trials
========

Each trial ran the top's flow from the floorplan to the first global route
with the global placer's seeds 1 to 5 (seed 1 is the flow's own), and P23d
was run again alike as the reference; its seed 3 now gave a placement of its
own, where the earlier record's run of it had repeated seed 1's. The runs took 3 layout threads each,
except seeds 1 to 3 of P24a (4 threads) and of P24c (5 threads); the thread
count can change the placement. The overflow of each first route, in tracks
over the adjusted capacity, is given in the following table.

=====  ============================================  ======  ======  ======  ======  ======  ======
Run    Change from P23d                              Seed 1  Seed 2  Seed 3  Seed 4  Seed 5  Median
=====  ============================================  ======  ======  ======  ======  ======  ======
P23d   none (reference)                              4       7       14      6       27      7
P24a   in the bands, the M2 to M5 via stacks of      5       29      13      23      7       13
       every second M5 strap pair only
P24b   in the bands, every third M5 strap pair       16      22      6       20      23      20
       only, the others cut with their vias
P24c   the tile's 450 broadcast pins spread evenly   0       22      32      6       28      22
       over the whole 21 um band
=====  ============================================  ======  ======  ======  ======  ======  ======

P24a and P24b feed each rail in the bands every 10.8 and 16.2 um in place of
5.4 um, an added rail drop estimated at about 1.2 and 2.8 mV from the
platform's M1 and M2 resistances and the top's mean power density; neither
was taken to the drop analysis. The placement's repair moves cells off the rails that sag
most, so the grid also moved the placement.

P24c was tried on the top alone: the tile's abstract was rewritten with the
pins in their placed order on 450 of the 628 M4 and M6 tracks of the band,
picked at even steps (293 on M4, 157 on M6), and the top's flow ran from its
first database on it. The tile itself was not laid out again. Its flow's own
seed gave a first route with no overflow, and its other four seeds ended 6
to 32 tracks over.

A fourth trial, P24d, was to hold the layer table's 1,280 registers in a
placement region of the spine outside the three bands. Global placement
stopped at its start: a region keeps all other cells out, and the flow's
target density for the rest passed 1.0 (FLW-0024). A region small enough to
leave the other cells room, beside the north SRAM row, where P23d holds
almost no cells, has about 440 um2 of rows, less than the table's 467 um2 of
scan registers.

3 Result
========

No trial was taken, and layout P23d stays the top's layout, with the flow
unchanged. No draw of P23d's own settings reached a first route without
overflow, and the changes to the grid in the crossings and to the tile's pin
spread raised the median of the five draws from 7 to between 13 and 22 tracks.
The one draw without overflow (P24c, seed 1) is not a property of the
change, since the other four draws of the same change ended higher than
P23d's own.

The target of no overflow at the top's first global route stays missed at 4
tracks over (P23d), after the band blockages of runs P23 and the grid,
pin and region trials above. The cause, as far as these readings go: the
450 broadcast nets of each tile row cross the spine next to the tiles at 17
nets a gcell row, on M2, M4 and M6, beside the spine's own logic, and the
first route leaves a few tracks over on M4 in the M5 strap columns. Zero
would need fewer broadcast wires crossing per row, a taller band than the
top's height allows, or fewer cells in the crossing than the spine's area
allows; each is a change of the plan.
