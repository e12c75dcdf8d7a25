.. ===========================================================================
.. top_m7_straps.rst : the last track of the top's first global route
.. ===========================================================================

==============================================
Runs P26a to P26: M7 Straps off the Pin Edges
==============================================

1 Starting point
================

Layout P25 (run record ``top_column_lanes.rst``) ended its first global route
1 track over the router's adjusted capacity, on the gcell edge at x 81.51 to
82.08 um, y 237.12 to 237.69 um, where the west stream channel meets the
spine under tile 0. The router's report named it vertical congestion with 31
nets on 30 tracks, summed over M3, M5 and M7. The runs of this record read
the cause from the database of P25 and tried the fixes below, each judged at
the first global route.

2 What crosses the strip
========================

The west strip is the part of the spine between the west tiles' pin edge
(x 78.462 um) and the input SRAM block (x 88.290 um). The global router's
gcell usage in P25 was summed over M3, M5 and M7 across it, and across the
parts of the spine beside it, at several heights. The following table gives
usage against capacity, both in tracks, where a blocked track counts as
used.

========  ===========  ==============  ==============  ==============  ===========
y (um)    West strip   West SRAM pair  Middle channel  East SRAM pair  East strip
========  ===========  ==============  ==============  ==============  ===========
200.0     527 / 587    635 / 1,062     234 / 367       642 / 1,024     538 / 586
237.4     589 / 587    715 / 1,062     301 / 367       673 / 1,024     558 / 586
250.0     555 / 587    722 / 1,062     288 / 367       667 / 1,024     553 / 586
285.0     387 / 587    572 / 1,062     244 / 367       523 / 1,024     345 / 586
========  ===========  ==============  ==============  ==============  ===========

Over the SRAMs M3 is blocked, and M5 and M7 held about 350 free tracks a
pair, which the router did not take. The 510 nets whose guides cross y =
237.4 um in the west strip were traced through buffers to their ends: 200 of
the west broadcast lanes to tile 0, 97 of tile 0's gather bus, 50 of the seed
stream and about 100 of the hit stream and the input SRAMs' write data, and
frame, scan and control nets.

The M7 straps of the top grid stood in pairs every 10.8 um from the core's
west edge. One pair lay at x 77.408 to 78.624 um, over the west tiles' pin
edge, where the tiles' M6 pins and the broadcast trunks are; on the east
side the pin edge (x 137.862 um) fell between the pairs at 131.408 and
142.208 um. At the pin edge of the west column M7 was therefore closed. The edge
that overflowed in P25, and the six that overflowed in trial P26a below, lay
within 3.5 um of a tile pin edge, all but one of them on the west.

3 Trials
========

The following changes were tried and not taken. The first four were global
routes of P25's clock-tree database alone (about 2 s each); the others were
layouts from the floorplan on, with 3 or 4 layout threads a run.

==================================================  ==========================================
Change                                              First global route (tracks over)
==================================================  ==========================================
More rounds against congestion (50, 100, 200)       1; the router stops after 17 rounds
M5 and M7 capacity cut by 30% or 50% in both        3 to 105
strips, to push the trunks over the SRAMs
M5 and M7 cut by 50% in the west strip only         3
Routing without timing weights                      1; 6 and 9 under the reserves below
Hold and repeater buffers taken out of the west     0 or 1 at the flow's reserves; under
strip (probe only: 813 hold buffers, 833            reserves raised to 28 and 30% (13 and
repeaters), and all 3,049 hold buffers              15% on M5 and M7), 5 to 12 against 10
                                                    and 11 for P25
P26a: the kit's hold delay cells (HB1xp67 to        2 at each of seeds 1, 2 and 3
HB4xp67) freed for hold repair
==================================================  ==========================================

The probe shows that the strip's cells are not the cause: without any hold
buffer the route under raised reserves overflowed about as much as P25. In
P26a hold repair took HB1xp67 for most of its cells, the hold cells fell
only from 3,043 to 2,224 at the clock tree, and the setup repair there added
2,688 buffers against 371.

Detailed routing of P25 had used, where the strip crosses y = 237.4 um, 199
of its 273 M3 tracks, 163 of 204 on M5 and 130 of 153 on M7 (vertical wires
counted in the final DEF). The routing reserves were left as they are.

4 Change
========

``floorplan.py`` now sets the M7 offset so that a strap pair is centred on
the spine's middle line (x 108.162 um). The pairs then stand at x 75.154 and
85.954 um in the west and at 129.154 and 139.954 um in the east: each strip
has one pair by its SRAM halo, each column has one 2.1 um inside its pin
edge, and no pair covers a pin edge. The pitch, the widths and the count of
straps over the tiles are unchanged. The offset is 9.546 um, from the core's
west edge to the centre of the first VDD strap.

Run P26b was this change alone, with the global placer's seeds 1 to 5 beside
the flow's own, 3 layout threads a run. The first routes are compared with
those of P25 in the following table.

=====  ===================  ==========  ======  ======  ======  ======  ======  ======
Run    Change               Flow seed   Seed 1  Seed 2  Seed 3  Seed 4  Seed 5  Median
=====  ===================  ==========  ======  ======  ======  ======  ======  ======
P25    reference            1           1       1       5       1       0       1
P26b   M7 pairs centred     0           0       0       2       0       0       0
P26    and stitch mended    0           0       0       2       0       0       0
=====  ===================  ==========  ======  ======  ======  ======  ======  ======

The flow passes the global placer no seed of its own, and its placement is
that of seed 1 (the databases are identical), so the first two columns
repeat one run. P26's seeds ran on commit 8ba25f4, 2 or 3 layout threads a
run.

In both, seed 3's 2 tracks lay at tile 2's frame pins and at the west channel's south
end, both at the west pin edge.

P26b's layout reached the final stage with no router violation, but the
floorplan check failed: scan chain 8 (fab_clk, 90 flops) ended on
``u_register_bus.u_ahb_slave.u_status_sync.first_stage[0]``. The scan
stitch had moved a barred flop from the end to the front once, and the
second bit of the same synchronizer then ended the chain. It now moves such
flops until another flop ends the chain (``flow/common/scan_stitch.tcl``).
The tile's flow ran again on that change and gave a final DEF and netlist
byte-identical to T7's, so sign-off run S18 still holds for the tile.

5 Run P26
=========

P26 is the layout of the present design: P26b with the stitch mended, at
the flow's own seed and 8 layout threads. Its figures are compared with
P25's in the following table.

==================================  ====================  ====================
Figure                              P25                   P26
==================================  ====================  ====================
First global route overflow         1 track, 1 edge       0
Total wirelength, first route       715,080 um            715,933 um
After the repair on global routes   9 tracks, 8 edges     11 tracks, 9 edges
Setup / hold at global route (ps)   +28.1 / +5.2          +24.9 / +5.6
Placed setup slack (ps)             +33.6 (-22.3 before   +49.4 (-14.5 before
                                    repair)               repair)
Flow's routed hold slack (ps)       +7.5                  +7.1
Router violations                   0                     0
Flow's final setup slack (ps)       +19.6                 +27.1
==================================  ====================  ====================

The floorplan check passes on P26: 52,537 placed cells, the region 61.5%
full once placed, 23.7% SLVT cells, and scan chains of 1,142 to 1,143 flops
and one of 90 flops.

6 Sign-off and own checks
=========================

Top run S20 on P26 failed only its check of the levels, since the tile's GDS
had been written again; tile run S21 passed on the rebuilt T7, and top run
S22 then passed every check (SIGNOFF PASS, 29 passed, setup +28.9 ps, hold
+7.0 ps, drop 1.15%, 154.7 mW), records ``signoff_tile.rst`` and
``signoff_top.rst``. The project's own checks passed on P26 (run C7, record
``own_checks.rst``), and the top's final netlist was proved equal to the RTL
(``make top.equiv``, verdict EQUIVALENT). The target of no overflow at the
top's first global route is met, and ``signoff/pending`` is removed.

The flow gate of CI (``scripts/flow_gate.py``) now also fails the top on any
overflow at its first global route, read from the total of the stage log's
first congestion report. On P26 it passes (0 tracks); on the log of P26's
seed 3 (2 tracks) it failed, and with no log it fails as unable to read the
figure.

``make ci`` ran in a fresh clone of commit 8c2ab53 with an empty build
folder and an empty HOME, through ``.ci/run``: 12 steps passed and none
failed, in 20 minutes, the top's flow gate with its new overflow item among
them (0 tracks). Its final DEFs of both levels are identical to those that
S21 and S22 signed off.
