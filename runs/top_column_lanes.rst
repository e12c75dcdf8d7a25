.. ===========================================================================
.. top_column_lanes.rst : broadcast lanes by tile column
.. ===========================================================================

==================================================
Runs T7 and P25: Broadcast Lanes by Tile Column
==================================================

1 Cause
=======

Up to layout P24 every tile took all four lanes of the re-broadcast, 450
nets, and each net had a pin on both tiles of every row. The two tiles of a
row face each other across the spine, so each net crossed the spine in every
row's broadcast band, next to the tiles at 17 nets for each gcell row. The
band blockages, the grid, pin and region trials of runs P23 and P24 left the
first global route 4 to 32 tracks over (run records
``top_broadcast_bands.rst`` and ``top_crossing_capacity.rst``).

A tile needs only its own two children, ranks 2j and 2j + 1. The collapse
now forms every rank before it sends the first beat, and sends the children
in rank order by tile row: beat b carries ranks 2b and 2b + 1, for tile b of
the west column, on lanes 0 and 1, and ranks N + 2b and N + 2b + 1, for tile
N/2 + b of the east column, on lanes 2 and 3 (specification, section 4.3).
Each tile has two lanes, 212 child bits and 10 rank bits in place of 424 and
20. The west column's tiles take lanes 0 and 1, the east column's lanes 2
and 3, so no broadcast net joins the two columns, and the nets of each
column run from the collapse to their own side of the spine and along the
column. The rank compares run while child 0 is aligned, the counts while
child 1 is aligned, and the child of each rank is found beside the sum, so
the first beat leaves the collapse in the same cycle as before: the
collapse bench reports 7 cycles from child 1 to the first beat, and 29 from
capture to result, before and after the change.

The tile's rank check now holds each tag on its two lanes to one arrival a
track-layer, and its own two ranks to have come by the merge's start. The
collapse and tile unit benches write their beats in the new order.

2 Checks on the RTL
===================

The following runs were made on the changed RTL before layout.

========================================  ===================================
Run                                       Result
========================================  ===================================
Collapse unit bench, N = 6, 8, 10, 12     8 of 8 BENCH PASS, bit-exact with the
                                          model, latency unchanged
Tile unit bench                           10 of 10 BENCH PASS
Top testbench, 12 runs                    12 passed, 23.507 M tracks/s
Model tests                               27 passed in CI; the model has no
                                          beat order
========================================  ===================================

The tile unit bench's lint had failed before this change too: Verilator
5.046 reports the checks' arming registers, which take an initial value and
a procedural write on purpose, as PROCASSINIT. The lint now leaves that
warning out, and the bench script makes its build folder, which a clean
build lacked.

3 Tile, run T7
==============

The tile with two lanes synthesized to 32,600 cells against 33,503, and its
outline at 68% came to 77.382 x 107.460 um against 78.300 x 108.810 um. Its
pins came to 423 against 645, and the pin placer put the broadcast pins at
tile y 32.128 to 40.248 um, the lower part of their band. The tile's flow
ended with two violations of the M2 end-of-line keep-out rule, at one flop
pin hemmed in by its neighbour and the rails, which the router gave up on:

::

   Violations left: 2 Lef58EolKeepOut on M2.
     2 at ( 39.08 22.52 ) - ( 39.11 22.54 ): pins or wires hemmed in by
     obstructions or supply wires

A placement ECO now ends the detailed routing step at both levels
(``flow/common/route_eco.tcl``): for each spot left, it moves one cell under
it along its row to the nearest free sites, takes out the wires of its nets,
and routes those nets again. In T7 it moved one flop by one site, and the
route ended with no violation. The tile's figures are compared in the
following table.

===============================  ====================  ====================
Figure                           T6 (S15)              T7
===============================  ====================  ====================
Synthesized cells                33,503                32,600
Placed cells                     40,733                35,632
Outline (um)                     78.300 x 108.810      77.382 x 107.460
Placed setup slack (ps)          +18.1 (-10.3 before   +41.0 (-10.2 before
                                 repair)               repair)
First global route overflow      19                    3
Router violations                0                     2, then 0 after the
                                                       ECO
Flow's routed setup / hold (ps)  +16.9 / +10.3         +23.6 / +10.6
===============================  ====================  ====================

4 Top, runs P25a and P25
========================

The top was laid out on T7, first with the band blockages of runs P23
(P25a), and then without them (P25), since no net crosses the spine in the
bands any more and the blockages raised the placer's target over the whole
spine. Each ran with the global placer's seeds 1 to 5 (3 layout threads a
run), and the first route's overflow, in tracks over the adjusted capacity,
is given in the following table beside the reference of run record
``top_crossing_capacity.rst``.

=====  =========================================  ======  ======  ======  ======  ======  ======
Run    Change                                     Seed 1  Seed 2  Seed 3  Seed 4  Seed 5  Median
=====  =========================================  ======  ======  ======  ======  ======  ======
P23d   four lanes to every tile (reference)       4       7       14      6       27      7
P25a   lanes by column, band blockages kept       1       3       5       2       1       2
P25    lanes by column, no band blockages         1       1       5       1       0       1
=====  =========================================  ======  ======  ======  ======  ======  ======

P25a's seeds ran on T7 before the ECO stage. On that tile, P25's seeds gave
0, 1, 2, 2 and 0, so the ECO's one-site move of a tile flop, through the
tile's timing views, changed the top's placement and its route.

The horizontal demand that had overflowed is gone: the first route of P25
uses 19.1% of M2, 31.0% of M4 and 28.6% of M6, against 27.2%, 39.2% and
36.9% in P23d, and its total wirelength is 715,080 um against 794,902 um.
What is left lies on M3, vertically, at one to five gcell edges of the
strips, mostly where a stream channel meets the spine: at the west
channel's north end (x 80.4 to 83.2 um, y 237.1 um), where the west
column's broadcast trunk to tile 0, tile 0's gather bus and the hit
ingress registers and their input buffers meet, and at the east channel's
south end (x 135.1 to 137.9 um, y 108.3 um). Partial blockages of 50% over
both channel mouths in global placement gave 0 and 3 tracks over for seeds
1 and 2, against 1 and 1, and holding the broadcast nets to M4 to M7 gave
4, 4, 1, 1 and 0 (both on T7 with the ECO); neither was taken.

P25 is taken with the flow's own seed: its first route ends 1 track over on
M3 at the west channel's north end (x 81.51 to 82.08 um, y 237.12 to 237.69
um), 9 tracks on 8 gcell edges after the repair on global routes, and detailed routing
ends with no violation. The target of no overflow stays missed by that
track.

5 Sign-off
==========

Both levels passed the whole sign-off on the new layouts: the tile in run
S18 (SIGNOFF PASS, 26 passed, setup +28.3 ps, hold +10.4 ps, drop 0.221%)
and the top in run S19 (SIGNOFF PASS, 29 passed, setup +26.7 ps, hold
+7.2 ps, drop 1.16%, 154.7 mW), records ``signoff_tile.rst`` and
``signoff_top.rst``. The project's own checks passed on them (run C6), with
flat timing at +6.7 ps of setup on the broadcast to tile 3 and +7.5 ps of
hold at FF, and both levels' final netlists were proved equal to the RTL.
The broadcast's setup margin in flat timing fell from 82.1 ps in P23d,
because each lane now runs from the collapse along a whole tile column.

``make ci`` ran in a fresh clone of commit 715b021 with an empty build
folder and an empty HOME, through ``.ci/run``: 12 steps passed and none
failed, in 21 minutes. Its final DEFs of both levels are identical to those
that S18 and S19 signed off, and its first global route of the top ends the
same track over.
