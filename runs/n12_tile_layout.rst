.. ===========================================================================
.. n12_tile_layout.rst : first layout of the derivative tile
.. ===========================================================================

=========================================
Run TN1: Twelve-Component Tile Layout
=========================================

The derivative tile ``gsf_tile_n12`` is the release's tile RTL and netlist on a
new outline. Its columns hold six tiles, so the tile is wide and low with its pin
edge on a short side. The outline script sized the core at 68% for an aspect of
1.70, and the release's pin, grid and tile scripts ran unchanged on it:

::

   cells 4920.9 um2, scan 461.7, taps 29.6; core 116.100 x 68.580 um (68.0%),
   die 117.828 x 70.740 um

The 423 pins take the two 21 um bands on either side of the clock pin at the
centre of the 70.74 um east edge, as in the release's tile. The layout ran from
synthesis to GDS and views in about five minutes at 8 threads, with no router
violation:

::

   PASS  gsf_tile_n12.flow.drc    router DRC violations 0
   PASS  gsf_tile_n12.flow.setup  worst setup slack, ps 17.2145
   PASS  gsf_tile_n12.flow.hold   worst hold slack, ps 10.6025

1 Placed timing at the ports
============================

The tile's placed timing was read after the clock tree, before the top was
built on it, with the tile's port budgets (450 ps outside the tile on the
frame, re-broadcast and stall inputs and on every output). The worst paths of
each kind are given in the following table.

==============================  ===========  =====================================
Paths                           Setup slack  Worst endpoint
==============================  ===========  =====================================
Inputs to their registers       +76.0 ps     ``bcast_child_q[16]``
Registers to outputs            +100.0 ps    ``scan_out[2]``, ``gather_data[30]``
Register to register            +55.8 ps     ``u_child.e2_product_q[21]``
==============================  ===========  =====================================

The placer keeps the port registers near the pin edge without a region of
their own. Their distance from the pin edge in the final layout is given in
the following table.

=======================  =====  ============  ========
Registers                Count  Mean          Farthest
=======================  =====  ============  ========
Frame and re-broadcast   461    25.9 um       67.1 um
Gather outputs           113    40.6 um       96.0 um
Stall                    4      30.7 um       39.6 um
All others               5,756  57.6 um       116.9 um
=======================  =====  ============  ========

Because the tile meets its port budgets with 76 ps and more in hand, the
118 um depth costs the top nothing beyond those budgets, and no placement
region was added.

2 Sign-off timing
=================

Sign-off's timing and layout groups (``--only`` corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, placement, macros, grid,
routing) passed on this layout, 11 passed and macros not applicable:

::

   figures: die_area_um2=8335.2 core_area_um2=7962.1 cell_area_um2=5811
   setup_slack_ns=0.022112 hold_slack_ns=0.010339 timed_endpoints=27434

The die is 19.7 um2 larger than the release's tile (8,315.5 um2), because the
core height rounds to whole rows at the new aspect. The RTL change that added
the stall copies and the loop assertions (no tile logic) rebuilt the tile from
synthesis; the layout's figures were the same.

3 First whole sign-off
======================

Run SN1 was the first whole sign-off of the derivative tile, on this layout,
started at commit 14621db with the RTL of commit becd5fc in the working tree
(before the egress reset copy, which is not tile logic). Every check passed
but ``record``, which had no row of the new level yet:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for gsf_tile_n12: run once with --record, and commit it
   figures: bench_cycles=4906 bench_mtracks_per_s=23.507 bench_stall_share=0.5327 synth_cells=32600
   die_area_um2=8335.2 power_mw=11.226 setup_slack_ns=0.022112 hold_slack_ns=0.010339
   SIGNOFF FAIL gsf_tile_n12 (not signed off): 26 passed; failed: record

The bench passed 15 items through the top's bench at N = 12 (every tile
instance tested), coverage and mutants passed, and the drop was within the
tile's 0.5%. The mutant draw at N = 12 left survivors 1, 20, 25 and 29 among
all modules and 90 and 98 in control logic. The run with ``--record`` in
``make signoff12`` writes the missing row.
