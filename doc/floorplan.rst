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
columns of N/2 to its west and east. The design has N = 6 tiles, three in each
column. Every tile has its pin edge, with the clock pin at its centre, towards
the spine. The tile is drawn for the west column, and the east column holds
copies mirrored about the vertical axis (``MY``). Tile j takes place j of the
west column from north to south for j < N/2, and place j - N/2 of the east
column otherwise, which matches the order of the tile scan chains.

From north to south the spine holds the 11 input SRAMs from the core's top,
with the stream ingress beside them and a crossing gap under their north row,
then the scheduler, the collapse, the result unit with its two SRAMs, and the
register bus. The input streams cross the west column
in the gap between tiles nearest the input SRAMs, and the result stream
crosses the east column in the gap nearest the result unit.

The layout scripts take every position from ``flow/gsf_fitter/floorplan.py``,
which derives them from the tile outline that the tile flow writes, from the
tile count and from the top region's cell area. A new tile outline or a new
cell area therefore moves the whole top. The figures below are those of the
tile as now drawn, 77.382 um wide and 107.460 um high, at N = 6. The layouts of
runs P25 and P26 were made on this floorplan; P26 differs only in the M7
offset (section 7.1).

2 Outline
=========

2.1 Top region
--------------

The top region holds the top's own cells and the 13 SRAMs at 62%
utilization. Its cell area is taken as 7,719 um2, the area of the top's cells
after placement in run P17, with scan flops, taps and the buffers and sizes of
the placement's setup repair. The plan had estimated the area from the units
below, with 0.3645 um2 for each scan flop (``SDFHx1``) and 0.08 um2 for every
other cell. A floorplan drawn from that estimate (run P5) left the region
67.3% full once placed, and one drawn from the placed area of run P5
(7,290 um2) left it 63.8% full in run P16, after the placement's repair had
been added. The units keep the plan's shares, scaled to the placed area,
because the bands of section 4.1 are drawn from them.

=============================  =======  ======  ===========  ============
Unit                           Cells    Flops   Plan (um2)   Scaled (um2)
=============================  =======  ======  ===========  ============
Seed and hit ingress           2,500    800     428          522
Scheduler                      3,000    800     468          571
Collapse                       17,000   6,800   3,295        4,021
Result unit                    5,000    1,600   855          1,044
CSR, AHB slave and stall       6,500    2,670   1,280        1,562
Top cells                      34,000   12,670  6,325        7,719
SRAMs (10 + 1 + 2)                              4,936        4,936
Top region at 62%                               18,162       20,411
=============================  =======  ======  ===========  ============

2.2 Spine and die
-----------------

With tile width w, core margin m = 1.08 um and spine width s, the die is
2w + s + 2m wide and 1.6 times that high. The spine runs the core's height,
and its width by area follows from

   s (1.6 (2w + s + 2m) - 2m) = top region area.

Three further widths bound the spine. The least is that of the SRAM block and
its two strips, 47.816 um (section 4.2). The narrowest for the column is the
width at which N/2 tiles, the wider of the two stream channels and one step
of the tile grid for each gap fit the core's height. The widest is the width
at which the column's gaps reach the 12 um limit, less one row height and one
step of the tile grid, because snapping the core to rows and the tiles to
their grid can add as much to a gap. The spine is then

   s = max(min(by area, widest), least, narrowest)

and the core's width is rounded up to whole sites. A spine widened by the
column leaves the region under its utilization, and the script then prints
the tile heights that fit at the tile's width and the outline of the same
area that fits best.

The tile's outline is drawn 0.72 times as wide as it is high, so that the
spine can take the width that the region's area asks for. The tile drawn
earlier at 0.74 (79.434 x 107.19 um) capped the spine at 56.01 um by the gap
limit, under the 56.90 um that its region needed, and left the region 63.2%
full at the floorplan. With the present tile the spine takes its width by
area, and the figures are given in the following table.

==================================  ====================================
Quantity                            Value
==================================  ====================================
Tile (width x height)               77.382 x 107.460 um
Spine by area                       59.35 um
Widest spine                        60.62 um
Spine, after snapping to sites      59.400 um (x 78.462 to 137.862)
Die                                 216.324 x 346.140 um (1.6001)
Core                                (1.080, 1.080) to (215.244, 345.060)
Spine utilization                   61.9%
Tile heights that fit at 77.382 um  102.87 to 110.43 um
==================================  ====================================

Run P5 was drawn from the plan's cell estimate (``--top-cell-area 0``) and the
earlier tile, with a spine of 53.298 um and a die of 214.326 x 342.900 um.

2.3 Tile orientation
--------------------

The plan sized the tile at 85 um wide and 55 um high for N = 12, with its pin
edge on a 55 um side. Two columns of six such tiles and a 51 um spine make a
die 223 um wide and 357 um high, in which six tiles take 330 um and leave
25 um for the gaps. Turned to 55 um wide and 85 um high, the tiles make a die
177 um wide and 283 um high, in which a column of six needs 510 um. Only the
first fits a 1.6:1 outline.

At N = 6 a column holds three tiles, and the tile is drawn tall, with its pin
edge on its 107.46 um side. Turned to 107.46 um wide and 77.38 um high, three
tiles would leave gaps of more than 12 um in a 1.6:1 die.

3 Tile columns
==============

The tiles stand flush with the core's west and east edges, so no short rows
form between a tile and the core edge. Their y positions lie on a 0.192 um
grid, where the M4 and M6 tracks of the tile and of the top coincide, and the
tile's pins therefore fall on the top's tracks in both orientations. The rows
are counted in steps of that grid from the core's north edge, and the south
row ends flush with the core. The tile places are given in the following
table.

====  ==============  ==============  ======
Tile  x (um)          y (um)          Orient
====  ==============  ==============  ======
0     1.080           237.504         R0
1     1.080           118.080         R0
2     1.080           1.152           R0
3     137.862         237.504         MY
4     137.862         119.232         MY
5     137.862         1.152           MY
====  ==============  ==============  ======

Three tiles leave 21.60 um of each column for two gaps. Each column has one
gap for its stream channel, and the other gap takes what is left. A channel
must give each port two free track slots, on M4 at 0.048 um and on M6 at
0.064 um less the power straps, with 0.5 um to spare. The west channel needs
12.05 um by this rule and is held to the 12 um limit. The east channel needs
8.18 um, which is less than an even share, and both east gaps are then
nearly alike. Snapping to the tile grid gives the widths in the following
table.

=================  =====  =====  ===================  =====================  =========
Channel            Ports  Gap    Between tiles        y (um)                 Width
=================  =====  =====  ===================  =====================  =========
West (streams in)  197    gap 0  0 and 1              225.540 to 237.504     11.964 um
East (results)     131    gap 1  4 and 5              108.612 to 119.232     10.620 um
=================  =====  =====  ===================  =====================  =========

The west channel is the gap nearest the SRAM block's middle, and lies beside
the south end of its middle row. The east channel is the gap nearest the
result band's middle, and with three tiles a column it lies in the collapse
band, 33.4 um above the result band. The other gaps are 9.468 um (west gap 1)
and 10.812 um (east gap 0).

4 Spine
=======

4.1 Bands
---------

The bands below the input SRAMs share the spine's length in proportion to
their units' scaled area (section 2.1), the result band including its two
SRAMs. The result band's middle sets the east channel, and the SRAM block's
middle sets the west channel. The result SRAMs stand above the result band,
clear of the tiles' pins (section 4.3). The units' logic
is placed by the placer. The bands are listed in the following table.

=============================  ==================  ===============================
Band                           y (um)              Contents
=============================  ==================  ===============================
Input SRAMs and ingress        177.40 to 345.06    11 SRAMs, ingress in the strips,
                                                   crossing gap
Scheduler                      164.69 to 177.40
Collapse                       75.17 to 164.69     south of the die's centre (173.07)
Result unit                    35.85 to 75.17      result logic
Register bus                   1.08 to 35.85       AHB slave, CSR, stall
=============================  ==================  ===============================

The collapse band faces most of the broadcast pins of the middle tiles
(section 5.2), and the scheduler band the rest.

4.2 Input SRAM block
--------------------

The input SRAMs stand in four columns and three rows in the middle of the
spine. All fakeram pins are on one edge, on M4, which is the west edge in
``R0``. The columns alternate ``R0``, ``MY``, ``R0``, ``MY``. The outer
columns face the strips of logic beside the block, the two inner columns
face a shared middle channel, and the backs of each pair abut. The seed
buffer takes both places of the first pair in the north row, in ``R0``, with
its pins towards the ingress. The block's west edge is at x = 88.290 um, and
the places are given in the following table.

======  =========  ================================  ==================================
Row     y (um)     West pair (x + 0, x + 8.36)       East pair (x + 22.984, x + 31.344)
======  =========  ================================  ==================================
North   303.024    seed buffer ``fakeram_256x64``    hit layers 0 and 1
Middle  225.552    hit layers 2 and 3                hit layers 4 and 5
South   177.360    hit layers 6 and 7                hit layers 8 and 9
======  =========  ================================  ==================================

Hit buffers take their places in the order of their instance names, which is
the layer order. The block's figures follow.

=======================  ==============  =========================================
Item                     Value           Derivation
=======================  ==============  =========================================
Middle channel           6.264 um        75 pins of each facing SRAM, half
                                         escaping at each end on M3 and M5 at 70%
                                         of the tracks, and a 2 um row halo on
                                         each side, rounded up to 4 sites
Gap between the middle   6.192 um        2 um row halo on each side and 8 rows
and south rows
Crossing gap, under the  35.472 um       from the north row down to 2 um under
north row                                the north tiles' broadcast pins, at
                                         least 29 um, rounded up to the M4 grid
                                         (y 267.552 to 303.024)
Block                    39.704 x        four 8.36 um columns and the channel,
                         167.664 um      three 42 um rows and the two gaps
                                         (x 88.290 to 127.994,
                                         y 177.360 to 345.024)
Strips                   9.828 um west   the spine less the block, at least two
                         9.868 um east   2 um row halos and 2 um of rows
=======================  ==============  =========================================

The strips hold the ingress and the hold buffers of the outer columns' SRAM
inputs. The middle channel has rows between its halos for the hold and repair
buffers of the inner columns' inputs. With a channel of 2.376 um and no rows,
those buffers stood in the strips and reached their pins over an outer column
on M6 alone (run record ``tile_shape_and_top_region.rst``). The block's x
position moves by whole sites until no M5 strap lies across an SRAM edge,
where it would meet too little of a supply pin for a via.

The north row stands at the core's top, and the crossing gap under it lies
at the height of the north tiles' pins (tile 0 and tile 3, y 237.504 +
32.130 to 75.130 um, section 5.2). Over an SRAM only M5 to M7 are free, and
M6 is then the only horizontal layer, so the broadcast and frame buses to the
two north tiles, whose trees join them across the spine, crossed the middle
SRAM row on M6 alone in the earlier floorplan, with the rows 6.192 um apart
and a clock entry band above them. In the gap every horizontal layer is free
(run record ``top_overflow_trials.rst``). A gap of 29 um left the lowest
5 um of the broadcast band beside the middle row, and the gap now reaches
2 um below it (run record ``tile_shape_and_top_region.rst``). The 9 um of
the other signals' band above the gap still face the north row. The core
clock and reset pins at the north edge stand over the middle channel.

4.3 Result SRAMs
----------------

The two ``fakeram7_128x64`` stand one above the other at x = 99.792 um, in the
middle of the spine, at y = 106.080 um and 78.288 um. They are placed in ``MY``
with their pins towards the egress and the east channel, and are 6.192 um
apart, as the input rows are. The stack stands 2 um above the south tiles'
pins (up to y 76.282 um) and below the middle tiles' broadcast (from
y 150.210 um), so that no tile's buses cross the spine over them. Centred on
the result band, as they were drawn first, they stood at the height of the
south tiles' broadcast pins, and the broadcast to tiles 2 and 5 crossed them
on M6 alone. The east channel (y 108.612 to 119.232 um) lies beside the upper
SRAM.

5 Pins
======

5.1 Top ports
-------------

Every port has a fixed place, spread evenly over the free tracks of its
stretch of edge. Tracks within two pitches of a power strap that will run
along them are left out, so that each pin's wire leaves on its own layer. A
port that matches no group stops the floorplan, as does a stretch with fewer
free tracks than ports. The groups are listed in the following table.

==============================  =====  ======  ================================  ======
Ports                           Count  Edge    Stretch (um)                      Layers
==============================  =====  ======  ================================  ======
``s_seed_*``, then ``s_hit_*``  197    west    west channel, y 225.540 to        M4, M6
                                               237.504, north first
``m_res_*``                     131    east    east channel, y 108.612 to        M4, M6
                                               119.232
``core_clk``                    1      north   free track nearest x = 108.162    M5
``core_rst_n``                  1      north   1 um east of the clock            M5
``scan_in``, ``scan_en``,       108    south   x 80.462 to 135.862 (the spine    M5
``test_mode``, ``ahb_*``,                      less 2 um each side), west to
``fab_clk``, ``fab_rst_n``,                    east in that order
``scan_out``
==============================  =====  ======  ================================  ======

5.2 Tile pins
-------------

The tile's 423 pins stand on its east edge, on M4 and M6, two M6 tracks clear
of the tile's own M6 straps. The clock pin is at the edge's centre on M4. The
broadcast bus (``bcast_*``, 228 pins, the two lanes of the tile's column) is
held to a 21 um band just below the clock pin, and the other 194 signals to a
20.5 um band just above it. The pin placer fills only part of each band, on
the free M4 and M6 tracks nearest the cells behind the pins. The bands in the
tile's frame, and the part that the pins take in layout T7, are given in the
following table.

==================  =====  ========================  ========================
Pins                Count  Band, tile y (um)         Placed in T7, tile y (um)
==================  =====  ========================  ========================
``core_clk``        1      53.730                    53.712 to 53.736
``bcast_*``         228    32.130 to 53.130          32.128 to 40.248
Other signals       194    54.630 to 75.130          54.624 to 75.104
==================  =====  ========================  ========================

In the top the broadcast bands lie as follows.

============  ======================  ===============================
Tiles         Broadcast y (um)        Spine band beside them
============  ======================  ===============================
0 and 3       269.634 to 290.634      crossing gap
1             150.210 to 171.210      collapse and scheduler
4             151.362 to 172.362      collapse and scheduler
2 and 5       33.282 to 54.282        register bus and result unit
============  ======================  ===============================

The middle tiles thus meet the collapse near the die's centre, and the
broadcast to the north tiles leaves the spine beside the SRAM block only
within the short distance to the tile's centre. The pin placer's own choice
had put the broadcast at the tile's north end (tile y 87.7 to 106.4 um), which
for the middle tiles is beside the south SRAM row. The broadcast's buffer
trees then crossed the spine over the SRAM block, where only M5 to M7 are free,
and the top's global route overflowed there (section 9).

The tiles of the west column take broadcast lanes 0 and 1, and those of the
east column lanes 2 and 3 (interface, section 3.3), so that no broadcast net
joins the two columns: each of a column's 228 broadcast nets runs from the
collapse to its own side of the spine and along the column. While all tiles
shared one bus of four lanes (layouts up to P24), each of its 450 nets
crossed the spine in every tile row's band, next to the tiles 17 nets for
each 0.57 um gcell row, and the top's first global route overflowed there
(run records ``top_broadcast_bands.rst``, ``top_crossing_capacity.rst`` and
``top_column_lanes.rst``).

The band's height is bounded by the top's height. The crossing gap reaches
2 um below the north tiles' broadcast band, and the SRAM block's halo must
stay above the middle tiles' broadcast band, which leaves at most about 24 um
for the band with the tiles where they stand; the floorplan script stops
when the SRAM block's halo reaches the middle tiles' broadcast band.

6 Halos and keep-outs
=====================

The placement keep-outs around the macros and between the tiles are listed
below. Soft blockages keep the global placer's cells out but let the repair
steps place buffers.

==========================  ===================  ===================================
Place                       Keep-out             Reason
==========================  ===================  ===================================
Rows around every macro     2 um                 row cut (``MACRO_ROWS_HALO_X``, ``_Y``)
Tile pin edge               3 um, soft           vias for the 423 tile pins
Other tile sides, SRAMs     2 um, soft           no more than the rows' halo, so
                                                 hold buffers stand at SRAM pins
Every gap between tiles     whole gap, soft      keeps the top's logic in the spine
                                                 beside its buses, and the stream
                                                 channels for their wires and
                                                 repeaters; cells other than
                                                 buffers found there before
                                                 legalization are moved to the
                                                 spine
Gap between the middle and  spine width, soft    the middle channel's wires and the
south SRAM rows                                  SRAMs' hold buffers
Grid around macros          2 um                 followpins stop short of the macro
==========================  ===================  ===================================

7 Power grid
============

7.1 Straps
----------

ASAP7's M1 and M2 rails feed the rows. M5 and M6 straps cover the spine, the
channels and the SRAMs, and stop at the tiles, whose own grid ends in M6
supply pins. M7 straps run over the spine and the tiles alike and land on
those pins. Their pairs are centred on the spine's middle line, so that each
strip beside the SRAM block has one pair by the SRAM halo and no pair covers
a tile's pin edge, where the broadcast trunks and the tiles' M6 pins need
M7's vertical tracks (run record ``top_m7_straps.rst``). M8 and M9 carry
only power, and the M9 straps are the top's supply pins. Offsets run from
the core's lower left corner to the centre of the first VDD strap, and each
VSS strap follows its VDD strap at the width plus the spacing. The straps
are listed in the following table.

=====  ====  ==========  ============  ==========  ===========  ================
Layer  Dir   Width (um)  Spacing (um)  Pitch (um)  Offset (um)  Extent
=====  ====  ==========  ============  ==========  ===========  ================
M1     H     0.018                     0.54        rails        rows
M2     H     0.018                     0.54        rails        rows
M5     V     0.120       0.072         5.40        0.300        off the tiles
M6     H     0.288       0.096         5.40        0.513        off the tiles
M7     V     0.544       0.128         10.80       9.546        whole core
M8     H     1.600       2.400         8.00        2.000        whole core
M9     V     1.600       2.400         8.00        5.082        whole core, pins
=====  ====  ==========  ============  ==========  ===========  ================

The M7 offset follows from the spine's middle line, and the M9 offset from
the bumps (section 7.3).

7.2 Vias
--------

The router's default via arrays break the ASAP7 deck's V6 spacing and its
rules between M8 and M9, and the connections above M6 therefore take wider
cut pitches, as listed in the following table.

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
grid at four points along each of those straps, 4 um apart. The die has 11
columns and 17 rows of bumps, 94 of VDD and 93 of VSS.

7.4 Static drop
---------------

The limit is 2.5% (17.5 mV of 0.7 V) in the top's grid and 0.5% inside a
tile. Sign-off measures the drop on the routed layout at the workload's
power, with each tile loaded with the power of its own sign-off run. The
release's configuration names no sources, so sign-off feeds each rail over
the whole of its M9 straps. Run A2 fed the same layout at the bump feed points
of section 7.3 instead, which is the harder case. The SRAMs' power comes from their
typical-only views, so the top's figures are estimates in that part. The
drop of the present layouts is given in the following table.

=========  ==============  =========  ==========  ==========  ==========
Level      Layout          Sign-off   Power       VDD drop    VSS drop
=========  ==============  =========  ==========  ==========  ==========
tile       T7              S21        11.58 mW    0.199%      0.221%
top        P26             S22        154.7 mW    1.146%      1.112%
top        P26, at bumps   A2         154.7 mW    1.315%      1.280%
=========  ==============  =========  ==========  ==========  ==========

At the top the worst point lies at clock buffers of the spine, with the
tiles at 11.6 mW each from run S21. The drop of earlier layouts (1.12% to
1.33% on layouts P21 to P25, runs S14 to S19) is kept in the run log. The
flow's parasitics give M8 and M9 the extraction rules' resistances, which
its own drop analysis needs.

8 Scripts and generated files
=============================

``floorplan.py`` takes the path of a make include, writes the files below
into its folder, and prints the figures above. Its options are listed in the
following table.

======================  ==========================================  ========================================
Option                  Default                                     Use
======================  ==========================================  ========================================
``--tile-outline``      ``build/tile_outline.txt``                  tile width and height in um, written by
                                                                    the tile's floorplan stage. The plan's
                                                                    tile estimate stands in until it exists
``--top-cell-area``     7719 (the top's cells placed in run P17)    cell area of the top's own logic in um2.
                                                                    0 takes the plan's estimate
``--tiles``             12                                          tile count, even, 6 to 12. The make
                                                                    passes ``N_TILES`` of the RTL (6)
======================  ==========================================  ========================================

The generated files are listed in the following table.

==========================  ==================================================
File                        Use
==========================  ==================================================
``floorplan.mk``            ``DIE_AREA``, ``CORE_AREA`` and
                            ``FLOORPLAN_NUMBERS`` for the flow
``numbers.tcl``             positions, channels, straps and cut pitches, in
                            the namespace ``::floorplan``
``power_sources.toml``      the bump feed points, which the derivative's
                            sign-off configuration includes (run A2 for
                            the release)
==========================  ==================================================

The layout scripts read ``numbers.tcl`` at ``FLOORPLAN_NUMBERS``, and always
take the numbers that go with the die. They find objects by master name and
port prefix, and run at the points of the flow listed in the following table.

======================  ======================================  ===============================
Script                  Flow variable                           Work
======================  ======================================  ===============================
``floorplan.tcl``       ``LEVEL_FLOORPLAN_TCL``, sourced by     outline check, soft blockages
                        the common ``POST_FLOORPLAN_TCL`` hook  in every gap between tiles,
                        before the scan flops are swapped       then ``pins.tcl``
``pins.tcl``            sourced by ``floorplan.tcl``            every port fixed
``macros.tcl``          ``MACRO_PLACEMENT_TCL``                 tiles and SRAMs locked, halos,
                                                                row-gap keep-outs
``pdn.tcl``             ``PDN_TCL``                             the grid of section 7
``place_channels.tcl``  ``PRE_DETAIL_PLACE_TCL``                cells other than buffers moved
                                                                from the tile gaps to the
                                                                spine, then the setup repair
======================  ======================================  ===============================

The tile's pin bands of section 5.2 are set by the tile's own pin script, run
as the tile's ``PRE_IO_PLACEMENT_TCL`` after a first global placement of its
cells.

``floorplan.py`` stops when the tile count is not one it accepts, when a
column of tiles does not fit, when its gaps would pass 12 um, or when the
strips beside the SRAM block fall under 6 um. The hooks stop the flow when
the die differs from the numbers, when the tile master differs from the
outline they were derived for, when the netlist has another count of any
macro, or when a port has no place in the pin map.

9 Checks
========

The top has been taken through the layout flow with six tiles (section
"Runs" of the run log). Runs P1 to P5 used the floorplan drawn from the plan's
cell estimate (section 2.2) with soft blockages in the two stream channels
only. Run P5 reached the final stage with no router violations, but its first
global route ended 3,853 tracks over the router's adjusted capacity, beside
the input SRAM block, and the top region was 67.3% full once placed. The
first global routes of the runs that followed are compared in the following
table.

=====  ==============================================  ========
Run    Change                                          Overflow
=====  ==============================================  ========
P5     reference                                       3,853
P6     spine widened to 56.05 um alone                 3,054
P7a    tile broadcast pins at the tile's south end     3,191
P7     tile broadcast pins below the clock             292
P8     P7 and the ready decision registered            204
P9     P8 with the beat selecting two compares         472
=====  ==============================================  ========

Run P9 was the layout of the floorplan before the crossing gap. Its first
global route ended 472 tracks over on 454 gcell edges, each with free tracks,
and the tightest area was at tile 0's pins in the west strip (107% at x 84.4 um,
y 247.4 um). The causes and the trials that followed are recorded in the run
record ``top_overflow_trials.rst``: the north tiles' broadcast trees crossed the
middle SRAM row on M6 alone, and the strips carried most of the spine's
vertical routes on M3. Both levels were signed off on the layout of P9 (runs
S5 and S7).

Run P16 was the layout of the crossing gap's first form, with 10% routing
reserve on M5 and M7, a setup repair before legalization, and the clock tree
of commit 7bc466f. Its first global route ended 40 tracks over on 40 gcell
edges, each with free tracks, and the top region was 63.8% full once placed.

Run P21 was the layout of the floorplan drawn as now: the tile at 0.72, the
region sized from the placed area of run P17, the crossing gap down to the
north tiles' broadcast, rows in the middle channel and the result SRAMs
clear of the tiles' pins (run record ``tile_shape_and_top_region.rst``). Its
first global route ends 12 tracks over on 12 gcell edges, each with free
tracks, beside the middle tiles' broadcast pins in the strips and in the
crossing gap. The placed setup slack is +54.1 ps after the placement's repair
(-8.4 ps before it), and the floorplan check passes with the region 60.4%
full once placed. Detailed routing left no router violations, and the flow's
final setup slack is +43.1 ps. The overflow is not zero.

Run P23d was the layout of the flow before the lanes by column: P21's
floorplan with partial blockages of 70% over the broadcast bands in global
placement (run record ``top_broadcast_bands.rst``). Its first global route
ends 4 tracks over on 4 gcell edges, each with free tracks, in the north and
south bands, and 22 after the repair on global routes against 56 in P21. The
placed setup slack is +49.9 ps after the placement's repair (-66.3 ps before
it, at the result unit's rounding register), and the floorplan check passes
with the region 60.4% full once placed. Detailed routing left no router
violations, and the flow's final setup slack is +39.0 ps. The overflow is
still not zero.

Run P25 was the layout with the tiles of each column on broadcast lanes of
their own (section 5.2), on the tile of run T7, and the band blockages gone
(run record ``top_column_lanes.rst``). Its first global route ended 1 track
over on one gcell edge, on M3 at the west stream channel's north end, and 9
tracks over on 8 edges after the repair on global routes. Over the placer's seeds 1 to 5 the first route ended 0 to 5 tracks
over, median 1, against 4 to 27, median 7, for P23d. The placed setup slack
is +33.6 ps after the placement's repair (-22.3 ps before it), and the
floorplan check passes with the region 61.4% full once placed. Detailed
routing left no router violations, and the flow's final setup slack was
+19.6 ps. The overflow was not zero by that one track.

Run P26 is the layout of the present design: P25 with the M7 strap pairs
centred on the spine's middle line (section 7.1), which opens M7 at the west
tiles' pin edge, and with the scan stitch mended so that no chain ends on a
synchronizer's first stage (run record ``top_m7_straps.rst``). Its first
global route ends with no overflow, and 11 tracks over on 9 edges, each
with free tracks, after the repair on global routes. Over the placer's seeds
1 to 5 the first route of the same floorplan ended 0, 0, 2, 0 and 0 tracks
over, median 0. The floorplan check passes with the region 61.5% full once
placed. Detailed routing left no router violations, and the flow's final
setup slack is +27.1 ps.

10 Twelve-component derivative
==============================

The derivative ``gsf_fitter_n12`` holds twelve tiles in two columns of six
beside the spine (Hornbeam-GSF Twelve-Component Derivative, section 3). Its
floorplan script, ``flow/gsf_fitter_n12/floorplan.py``, derives every position
from the derivative tile's outline, N = 12 and the top region's cell area as
placed in run N1 (11,738 um2), with the release's methods of sections 2 to 7.
The released hooks draw the pins, macros and grid. The level's own hooks add
the port cells at the channels' outer ends, take the gap keep-outs off the
two stream channels once those cells stand there (the legalizer moved cells
that had to move out of a soft keep-out into the spine), place the stall
copies among their tiles, and add keep-outs over the strips and the SRAM
block's middle channel.

10.1 Outline
------------

The tile of the derivative keeps the release's area and takes a wide, low
shape with its pin edge on a short side, so that six tiles and five gaps fill
a column of a 1.6:1 die. The outline was fixed by runs TN1 (tile) and N5
(top), whose figures are given in the following table.

==============================  ============================================
Item                            Twelve-component derivative (N5)
==============================  ============================================
Tile outline                    117.828 x 70.740 um, 8,335.2 um2, pin edge
                                70.74 um (run TN1)
Tile core                       116.100 x 68.580 um at 68.0%
Die                             295.056 x 471.960 um, 139,255 um2, ratio
                                1.600
Core                            1.080 1.080 293.976 470.880
Spine                           118.908 to 176.148 um, 57.240 um wide
Top region                      62.0% at the floorplan, 63.4% placed
West gaps                       11.820, 8.364, 8.364, 8.364, 8.364 um
East gaps                       9.132, 9.132, 9.132, 8.940, 8.940 um
West stream channel             gap 0, y 388.308 to 400.128 um
East stream channel             gap 4, y 71.892 to 80.832 um
Input SRAM block                127.656 295.920 167.360 470.880 (39.70 x
                                174.96 um)
Crossing gap                    y 386.112 to 428.880 um, down past the west
                                channel
Strips beside the block         8.75 and 8.79 um, beside tiles 0 to 2 and 6
                                to 8
Result SRAMs                    stacked on the east channel, x 139.158 um, y
                                51.648 and 79.440 um
Bumps                           161 VDD and 161 VSS, 16 um on a 20 um grid
==============================  ============================================

The two outlines are compared in the following table.

==================================  ==================  ==================
Figure                              Release 1.0         Derivative
==================================  ==================  ==================
Tiles                               6                   12
Tile outline (um)                   77.382 x 107.460    117.828 x 70.740
Die (um)                            216.32 x 346.14     295.056 x 471.960
Die area (um2)                      74,878              139,255
Spine width (um)                    56.05               57.24
Widest gap (um)                     11.96               11.82
==================================  ==================  ==================

10.2 North end and strips
-------------------------

The input SRAM block keeps its released arrangement and faces tiles 0 to 2
and 6 to 8 across strips of about 8.8 um. The crossing gap under its north
row reaches down past the west stream channel, so that the ingress crosses
the spine with every horizontal layer free. Each strip is sized from the
vertical nets that it carries: the nets that every tile of a column shares,
those of the tiles beside the block and the outer SRAM columns' pins, held to
the strip's M3, M5 and M7 tracks and half the block's M5 and M7, less straps
and the router's reserve. Nets to tile pins on M4 must stay in the strip. The
floorplan check holds both counts at cuts 2 um apart (section 9). On N5 the
worst cut of the west strip carries 792 nets for 1,042 tracks, and 171 nets to
M4 pins for the strip's 442. The item failed when the SRAMs of the same
placement were moved 7 um west (174 nets to M4 pins for 100 tracks).

10.3 Stream ports and stall copies
----------------------------------

The first registers of the west streams and the east stream's ready and
output registers stand at the outer end of the channel that each stream
crosses, with the cells between them and the port, and each stream end has
its own port reset register. Each of the four stall copies stands at the
middle of its three tiles' stall pins. The first global route of N5 ends 6
tracks over beside the spine at the gather pins of tiles 4 and 10, an open
item (``signoff/pending``).
