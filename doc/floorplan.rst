.. ===========================================================================
.. floorplan.rst : top outline, macros, pins and power grid
.. ===========================================================================

=================================
Hornbeam-GSF Top Floorplan
=================================

1 Floorplan
===========

The top ``gsf_fitter`` is a rectangle 1.6 times as high as it is wide. A
vertical spine down its middle is the top region, and the N tiles stand in two
columns of N/2 to its west and east. Every tile has its pin edge, with the
clock pin at its centre, towards the spine. The tile is drawn for the west
column, so the east column holds copies mirrored about the vertical axis
(``MY``). Tile j takes place j of the west column from north to south for
j < N/2, and place j - N/2 of the east column otherwise, which matches the
order of the tile scan chains.

From north to south the spine holds the core clock entry, the stream ingress
beside the 11 input SRAMs, the scheduler, the collapse, the result unit with
its two SRAMs, and the register bus. The input streams cross the west column
in a channel at the height of the input SRAMs, and the result stream crosses
the east column in a channel at the result unit's height.

The layout scripts take every position from ``flow/gsf_fitter/floorplan.py``,
which derives them from the tile outline that the tile flow writes and from
the top region's area. A new tile outline or a measured top area therefore
moves the whole top. Figures are given for the planned tile of 85 x 55 um,
and section 2.4 gives those of the tile as now drawn.

2 Outline
=========

2.1 Top region
--------------

The top region holds the top's own cells and the 13 SRAMs at 62%
utilization. Until the top is synthesized its cell area is estimated from the
units below, with 0.3645 um2 for each scan flop (``SDFHx1``) and 0.08 um2 for
every other cell. ``floorplan.py --top-cell-area`` replaces the total by the
measured one and scales the units with it.

===============================  =======  ======  ==========
Unit                             Cells    Flops   Area (um2)
===============================  =======  ======  ==========
Seed and hit ingress             2,500    800     428
Scheduler                        3,000    800     468
Collapse                         17,000   6,800   3,295
Result unit                      5,000    1,600   855
CSR, AHB slave and stall         6,500    2,670   1,280
Top cells                        34,000   12,670  6,325
SRAMs (10 + 1 + 2)                                4,936
Top region at 62%                                 18,162
===============================  =======  ======  ==========

2.2 Spine and die
-----------------

With tile width w, core margin m = 1.08 um and spine width s, the die is
2w + s + 2m wide and 1.6 times that high. The spine runs the core's height,
so s follows from

   s (1.6 (2w + s + 2m) - 2m) = top region area.

Two bounds can widen the spine, and one caps it. The SRAM block with its two
strips needs 47.816 um (section 4.2). The column of N/2 tiles, with its
widest stream channel and one step of the tile grid for each gap, must fit
the core's height. The tiles of a column may stand at most 12 um apart, which
caps the spine. A spine widened by the column leaves the region under its
utilization, and the script then says which tile heights fit at the tile's
width and which outline of the same area fits best.

The figures for the planned tile follow.

==================================  ===========================
Quantity                            Value
==================================  ===========================
Tile (width x height)               85 x 55 um
Spine by area                       51.14 um
Spine, after snapping to sites      51.184 um (x 86.080 to 137.264)
Die                                 223.344 x 357.480 um (1.6006)
Core                                (1.080, 1.080) to (222.264, 356.400)
Spine utilization                   61.9%
Tile heights that fit at 85 um      49.41 to 56.97 um
==================================  ===========================

2.3 Tile orientation
--------------------

The tile is 85 um wide and 55 um high, with its pin edge on a 55 um side. Two
columns of six such tiles and a 51 um spine make a die 223 um wide and 357 um
high, in which six tiles take 330 um and leave 25 um for the gaps. Turned to
55 wide and 85 high, the tiles make a die 177 um wide and 283 um high, in
which a column of six needs 510 um. Only the first fits a 1.6:1 outline, so
the tile's pin edge is its 55 um side.

2.4 Measured tile outline
-------------------------

The tile flow now draws the tile 108.108 um wide and 73.170 um high (7,910
um2). At that shape the column of six tiles, not the top region, sets the
die at 283.878 x 454.140 um, the spine widens to 65.502 um and the top region
falls to 38% utilization. Apart from the two stream channels, the gaps close
to 0.17 um. A tile of the same area drawn 114.3 um wide and 69.2 um
high, or any height from 60.75 to 68.31 um at the present width, keeps the
spine at its SRAM-block width of 47.8 um instead.

3 Tile columns
==============

The tiles stand flush with the core's west and east edges, so no short rows
form between a tile and the core edge. Their y positions lie on a 0.192 um
grid, where the M4 and M6 tracks of the tile and of the top coincide, so the
tile's pins fall on the top's tracks in both orientations.

Each column has one wide gap for its stream channel, and the others share
what is left. A channel must give each port two free track slots, on M4 at
0.048 um and on M6 at 0.064 um less the power straps.

=================  =======  ======  ==============================  ==============
Channel            Ports    Gap     Place                           Width (85 x 55)
=================  =======  ======  ==============================  ==============
West (streams in)  197      gap 0   gap nearest the SRAM block's    11.816 um
                                    middle
East (results)     131      gap 4   gap nearest the result band's   8.168 um
                                    middle
=================  =======  ======  ==============================  ==============

The other gaps of the planned floorplan are 3.176 to 3.368 um in the west
column and 4.136 to 4.328 um in the east column.

4 Spine
=======

4.1 Bands
---------

The bands below the input SRAMs share the spine's length in proportion to
their units' area, the result band including its two SRAMs. The result band
sets the height of the result SRAMs and of the east channel, and the SRAM
block's middle sets the west channel. Other units are placed by the placer.

=============================  ==================  =========================
Band                           y (um), 85 x 55     Contents
=============================  ==================  =========================
North band                     347.76 to 356.40    clock entry, reset synchronizer
Input SRAMs and ingress        209.38 to 347.76    11 SRAMs, ingress in the strips
Scheduler                      194.66 to 209.38
Collapse                       90.99 to 194.66     across the die's centre
Result unit                    41.35 to 90.99      two result SRAMs
Register bus                   1.08 to 41.35       AHB slave, CSR, stall
=============================  ==================  =========================

4.2 Input SRAM block
--------------------

The input SRAMs stand in four columns and three rows in the middle of the
spine. All fakeram pins are on one edge, on M4, which is the west edge in
``R0``. The columns alternate ``R0``, ``MY``, ``R0``, ``MY``, so the outer
columns face the strips of logic beside the block, the two inner columns
face a shared middle channel, and the backs of each pair abut. The seed
buffer takes both places of the first pair in the north row, in ``R0``, with
its pins towards the ingress.

======  ================================  ==================================
Row     West pair (x + 0, x + 8.36)       East pair (x + 19.096, x + 27.456)
======  ================================  ==================================
North   seed buffer ``fakeram_256x64``    hit layers 0 and 1
Middle  hit layers 2 and 3                hit layers 4 and 5
South   hit layers 6 and 7                hit layers 8 and 9
======  ================================  ==================================

Hit buffers take their places in the order of their instance names, which is
the layer order. The block's figures follow.

=======================  ==========  =========================================
Item                     Value       Derivation
=======================  ==========  =========================================
Middle channel           2.376 um    75 pins of each facing SRAM, half
                                     escaping at each end on M3 and M5 at 70%
                                     of the tracks, rounded up to 4 sites
Gap between SRAM rows    6.192 um    2 um row halo on each side and 8 rows
Block                    35.816 x    four 8.36 um columns and the channel,
                         138.384 um  three 42 um rows and two gaps
Strips                   7.664 and   the spine less the block, at least two
                         7.704 um    2 um row halos and 2 um of rows
=======================  ==========  =========================================

The SRAM inputs need about 50 ps of hold at every corner, about five
``BUFx2`` cells (0.0729 um2) each, or 180 um2 for the 494 inputs. The
ingress adds 428 um2. The strips, the row gaps and the north band give about
1,540 um2 of rows beside the block, so these cells fill about 40% of them.
The block's x position moves by whole sites until no M5 strap lies across an
SRAM edge, where it would meet too little of a supply pin for a via.

4.3 Result SRAMs
----------------

The two ``fakeram7_128x64`` stand one above the other in the middle of the
spine, centred on the result band, in ``MY`` with their pins towards the
egress and the east channel. They are 6.192 um apart, as the input rows are.

5 Pins
======

Every port has a fixed place, spread evenly over the free tracks of its
stretch of edge. Tracks within two pitches of a power strap that will run
along them are left out, so that each pin's wire leaves on its own layer. A
port that matches no group stops the floorplan.

==============================  =====  ======  ==============================  ======
Ports                           Count  Edge    Stretch                         Layers
==============================  =====  ======  ==============================  ======
``s_seed_*``, then ``s_hit_*``  197    west    west channel, north first       M4, M6
``m_res_*``                     131    east    east channel                    M4, M6
``core_clk``                    1      north   free track nearest the middle   M5
``core_rst_n``                  1      north   1 um east of the clock          M5
``scan_in``, ``scan_en``,       108    south   spine less 2 um each side,      M5
``test_mode``, ``ahb_*``,                      west to east in that order
``fab_clk``, ``fab_rst_n``,
``scan_out``
==============================  =====  ======  ==============================  ======

6 Halos and keep-outs
=====================

The placement keep-outs around the macros and in the channels are listed
below. Soft blockages keep the global placer's cells out but let the repair
steps place buffers, and a partial blockage would fail the placement check
on the taps under it.

==========================  ===================  ===================================
Place                       Keep-out             Reason
==========================  ===================  ===================================
Rows around every macro     2 um                 row cut (``MACRO_ROWS_HALO_X``, ``_Y``)
Tile pin edge               3 um, soft           vias for the 645 tile pins on M4
Other tile sides, SRAMs     2 um, soft           no more than the rows' halo, so
                                                 hold buffers stand at SRAM pins
Stream channels             whole gap, soft      the streams' wires and repeaters
Gaps between SRAM rows      spine width, soft    the middle channel's wires and the
                                                 SRAMs' hold buffers
Grid around macros          2 um                 followpins stop short of the macro
==========================  ===================  ===================================

7 Power grid
============

7.1 Straps
----------

ASAP7's M1 and M2 rails feed the rows. M5 and M6 straps cover the spine, the
channels and the SRAMs, and stop at the tiles, whose own grid ends in M6
supply pins. M7 straps run over the spine and the tiles alike and land on
those pins. M8 and M9 carry only power, and the M9 straps are the top's
supply pins. Offsets run from the core's lower left corner to the centre of
the first VDD strap, and each VSS strap follows its VDD strap at the width
plus the spacing.

=====  ====  ==========  ============  ==========  ===========  ================
Layer  Dir   Width (um)  Spacing (um)  Pitch (um)  Offset (um)  Extent
=====  ====  ==========  ============  ==========  ===========  ================
M1     H     0.018                     0.54        rails        rows
M2     H     0.018                     0.54        rails        rows
M5     V     0.120       0.072         5.40        0.300        off the tiles
M6     H     0.288       0.096         5.40        0.513        off the tiles
M7     V     0.544       0.128         10.80       1.000        whole core
M8     H     1.600       2.400         8.00        2.000        whole core
M9     V     1.600       2.400         8.00        from bumps   whole core, pins
=====  ====  ==========  ============  ==========  ===========  ================

7.2 Vias
--------

The router's default via arrays break the ASAP7 deck's V6 spacing and its
rules between M8 and M9, so the connections above M6 take wider cut
pitches.

=====================  ===========================  ===============
Layers                 Grid                         Cut pitch (um)
=====================  ===========================  ===============
M1-M2, M2-M5, M5-M6    core                         default
M6-M7                  core, and tiles' M6 pins     0.078
M7-M8                  core                         0.114
M8-M9                  core                         0.114
M4-M5                  SRAMs' M4 pins               default
=====================  ===========================  ===============

7.3 Bumps
---------

The drop analysis feeds the grid at bumps of 16 um on a 20 um grid that fills
the die, centred, with VDD and VSS alternating along rows and columns. The
bumps therefore also stand over the input SRAM block, whose 17.5 mW is the
densest load of the top. Neighbouring bump columns are half an M9 pitch
apart modulo the pitch, and the M9 straps sit a quarter pitch off the first
column, so that every pad covers two straps of each net. Each bump feeds the
grid at four points along each of those straps, 4 um apart. The planned die
has 99 bumps of each net.

7.4 Drop estimate
-----------------

The drop was estimated for the measured tile outline of section 2.4 on the
placed grid, with the kit's resistances a square and a cut, M8 and M9 taken
as M7 (0.401 ohm a square). The tiles' power was put on their M6 pins, the
SRAMs' on theirs, and the top's logic spread over the spine's tap cells, so
every figure is an estimate. The limit is 2.5% (17.5 mV of 0.7 V) in the
top's grid.

=========  ===========  =======  =======  ===========  ===========
Tile       Top logic    SRAMs    Total    VDD drop     VSS drop
=========  ===========  =======  =======  ===========  ===========
15 mW      60 mW        21.5 mW  261 mW   8.8 mV       7.8 mV
50 mW      60 mW        21.5 mW  682 mW   8.9 mV       7.9 mV
100 mW     60 mW        21.5 mW  1.28 W   14.4 mV      13.7 mV
=========  ===========  =======  =======  ===========  ===========

Up to 50 mW a tile the worst point is in the spine, where the top's logic
was lumped on the taps. A vectorless power estimate of the placed tile, at
the typical corner and 10% input activity, gave 96 mW. The workload's
activity will set the real figure. The flow's own drop analysis stops on M8
and M9 until they are given a resistance (``set_layer_rc`` before the final
report).

8 Scripts and generated files
=============================

``floorplan.py`` takes the path of a make include, writes the files below
into its folder, and prints the figures above. The tile outline is read from
``build/tile_outline.txt`` (width and height in um), and the plan's tile
estimate stands in until that file exists.

==========================  ==================================================
File                        Use
==========================  ==================================================
``floorplan.mk``            ``DIE_AREA``, ``CORE_AREA`` and
                            ``FLOORPLAN_NUMBERS`` for the flow
``numbers.tcl``             positions, channels, straps and cut pitches, in
                            the namespace ``::floorplan``
``power_sources.toml``      the bump feed points, as the sign-off
                            configuration's power sources
==========================  ==================================================

The layout scripts read ``numbers.tcl`` at ``FLOORPLAN_NUMBERS``, so they
always take the numbers that go with the die, and find objects by master
name and port prefix. They run at these points of the flow.

=================  ==================================  ===============================
Script             Flow variable                       Work
=================  ==================================  ===============================
``floorplan.tcl``  ``POST_FLOORPLAN_TCL``, through      outline check, stream channels,
                   the level's floorplan hook           then ``pins.tcl``
``pins.tcl``       sourced by ``floorplan.tcl``, and    every port fixed, the same
                   again as ``PRE_IO_PLACEMENT_TCL``    places each time
``macros.tcl``     ``MACRO_PLACEMENT_TCL``              tiles and SRAMs locked, halos,
                                                        row-gap keep-outs
``pdn.tcl``        ``PDN_TCL``                          the grid of section 7
=================  ==================================  ===============================

``floorplan.py`` stops when a column of tiles does not fit or its gaps would
pass 12 um. The hooks stop the flow when the die differs from the numbers,
when the tile master differs from the outline they were derived for, when
the netlist has another count of any macro, or when a port has no place in
the pin map.

9 Checks
========

Until the top is synthesized, the scripts have been run through floorplan,
macro placement, taps, power grid and placement on a netlist that holds the
12 tile macros, the 13 SRAMs and the top's ports, with about 3,500
registers in place of the top's logic. They were run for the planned tile,
for an earlier 60.048 x 38.88 um outline and for the present one. In every
run each supply net was connected, no pin lay on a strap of its layer, and
detailed placement was legal. With the present outline each tile had 247 to
260 M6-M7 via arrays, and global routing of the tiles' 7,740 pins, with the
re-broadcast, frame and gather buses in full, ended with one track of
overflow on M6. Its tightest place was the east strip beside the SRAM
block's middle row (97% of what detailed routing can fill). Detailed routing,
the grid's DRC above M6, the drop with the workload's power and congestion
with the top's own logic remain to be judged on the synthesized top.
