.. ===========================================================================
.. integration.rst : notes for placing the fitter on the chip
.. ===========================================================================

====================================
Hornbeam-GSF Integration Notes
====================================

1 Block
=======

``gsf_fitter`` is a hard macro with six hardened ``gsf_tile`` instances and 13
SRAM macros inside. The chip carries four fitters, one per sector quadrant. Each
fitter takes seeds and hit packets from the west, sends results to the east, and is
configured over an AHB-Lite slave at its south edge. The ports, registers and
packet formats are given in the interface document, and the function in the
specification. Figures below name the run that gave them. Runs S33 (tile) and
S34 (top) are the sign-off runs of one ``make signoff`` from a clean
checkout on layouts T7 and P29, and C11 its own checks (run record
``error_response_reset.rst``). Runs S23, S24, C8 and A2 judged layout P26, the
top before the reset repairs, which differs from P29 in the AHB slave and the
reset synchronizers alone.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is given in the following table. The macro is placed in orientation
R0 (north up), with the west edge facing the matcher and hit router.

=====================  ======================  =========================
Item                   Top ``gsf_fitter``      Tile ``gsf_tile``
=====================  ======================  =========================
Size                   216.324 x 346.140 um    77.382 x 107.460 um
Area                   74,878 um2              8,315.5 um2
Signal layers          M1 to M7                M1 to M6
Power layers           M8 and M9 mesh, pins    M6 pins
                       on M9
Placed cells           52,537                  35,632
=====================  ======================  =========================

The chip must not route over the fitter. M1 to M7 carry its signals and grid,
and M8 and M9 its power mesh, whose M9 straps are the supply pins. The chip
keeps a 2 um halo around the outline free of its own cells, as the fitter does
around its own macros.

2.2 Pin map
-----------

Every port has a fixed place on its edge, and every pin shape lies inside the
outline and reaches its edge, in the final DEF and in the LEF abstract (floorplan
check, item ``pin shapes``). The bands are given in the following table, in die
coordinates from the lower left corner.

==============================  =====  ======  =================================  ======
Ports                           Count  Edge    Band                               Layers
==============================  =====  ======  =================================  ======
``s_seed_*``, then ``s_hit_*``  197    west    y 225.540 to 237.504 um, north     M4, M6
                                               first
``m_res_*``                     131    east    y 108.612 to 119.232 um            M4, M6
``core_clk``                    1      north   midpoint, x 108.162 um             M5
``core_rst_n``                  1      north   1 um east of the clock             M5
``scan_in``, ``scan_en``,       108    south   x 80.462 to 135.862 um, west to    M5
``test_mode``, ``ahb_*``,                      east in that order
``fab_clk``, ``fab_rst_n``,
``scan_out``
==============================  =====  ======  =================================  ======

The tile's 423 pins stand on its east edge (floorplan, section 5.2). The tiles
of the east column are mirrored (MY), so that their pins face the spine.

3 Power
=======

The fitter runs from one supply pair, VDD at 0.7 V and VSS. Each rail is taken
from bumps of 16 um on a 20 um grid over the whole die, VDD and VSS alternating
along rows and columns: 11 columns and 17 rows, 94 bumps of VDD and 93 of VSS,
including bumps over the input SRAM block (floorplan, section 7.3). The chip's
bump plan must give the fitter this pattern, or one at least as dense, on its M9
straps.

The power and static drop are given in the following table. Power is that of the
bench's sustained workload at the typical corner, with the parasitics of the
final layout. The SRAMs are counted at the fixed figures of the specification,
because their views are typical-only and hold no power, so the top's power and
drop are estimates in that part.

===============================  =============  ===========  ===========
Figure                           Tile (S33)     Top (S34)    Limit
===============================  =============  ===========  ===========
Power in the workload, TT        11.58 mW       155.2 mW     \-
Static drop, VDD                 0.199%         1.102%       0.5%, 2.5%
Static drop, VSS                 0.221%         1.103%       0.5%, 2.5%
===============================  =============  ===========  ===========

The top's drop in sign-off (S34) is fed over the whole M9 straps. Fed at the
bumps above, layout P26 dropped 1.315% on VDD and 1.280% on VSS (run A2, not
repeated since), which the chip's own drop must be added to. The top's
155.2 mW hold the six
tiles at 11.58 mW each and the SRAMs at 21.5 mW. The chip must supply about 0.22 A at 0.7 V in the workload at TT, and
keep its own drop to the bumps within the 3% per rail left after the fitter's
3%. Leakage at SS is several times that at TT and is not included.

4 Clocks
========

``core_clk`` enters at the midpoint of the north edge and ``fab_clk`` at the
south edge. The two clocks are asynchronous. The neighbours that exchange data
with the fitter on ``core_clk`` (the matcher and hit router in the west, the
correlator in the east) must balance their own clock trees to the fitter's mean
insertion delay, and the port budgets of section 5 count from that mean
arrival. The insertion delays are given in the following table, from the clock
pin to the clock pins of the top's own registers, from sign-off's timing of
the netlist with its parasitics, as the port registers see them: their mean
and the port register farthest from it. The Liberty
model gives only the least and the greatest of them (section 8.2). The skew is
that of the own clock check over every register and SRAM, tiles included.

============  ======  =========  ========================  ===========  ==========
Clock         Corner  Mean       Farthest port register    Skew         Source
============  ======  =========  ========================  ===========  ==========
``core_clk``  SS      320.9 ps   337.4 ps                  44.8 ps      S34, C11
``core_clk``  FF      192.0 ps   201.4 ps                  31.1 ps      S34, C11
``fab_clk``   SS      145.5 ps   149.4 ps                  \-           S34
``fab_clk``   FF      89.3 ps    92.4 ps                   \-           S34
============  ======  =========  ========================  ===========  ==========

The insertion of ``core_clk`` to any register or SRAM is at most 650 ps at the
slow corner (344.5 ps at the latest SRAM in the own clock check, which
counts from the input of the port's driving cell), and the skew at most
120 ps. ``fab_clk`` runs at 500 MHz.

5 Port budgets
==============

The port budgets are given in the following table, in mode ``func``. Each counts
from the mean clock arrival inside the fitter, and every early (hold) budget is
0 ps.

=================================  =====  ========  ===========  ============  ==============================
Interface                          Side   Clock     Input delay  Output delay  Reason
=================================  =====  ========  ===========  ============  ==============================
``s_seed_*``, ``s_hit_*``          West   core_clk  390 ps       390 ps        sender across the die (55%)
``m_res_*``                        East   core_clk  284 ps       284 ps        abutting correlator (40%)
``ahb_*``                          South  fab_clk   900 ps       900 ps        register bus (45%)
``scan_in``, ``scan_out``          South  each      50 ps        50 ps         chains idle
``scan_en``, ``test_mode``         South  both      0 ps         \-            static
``core_rst_n``, ``fab_rst_n``      North  both      one period   \-            asynchronous assertion,
                                   and                                         synchronized release
                                   south
=================================  =====  ========  ===========  ============  ==============================

In mode ``shift`` both clocks run at 100 MHz (10 ns) with ``scan_en`` and
``test_mode`` held at 1. The stream and bus budgets stay as above, and the scan
inputs and outputs get 3,000 ps outside, 30% of the period on each side.

6 Resets and start-up
=====================

Each reset is asserted asynchronously and released synchronously inside the
fitter, and a port reacts to a reset only on a clock edge, at the edges that the
interface document gives in section 5. Each reset pin must be held low for at
least one cycle of its clock. The following sequence is expected at power-up:

1. Assert ``core_rst_n`` and ``fab_rst_n`` with both clocks running.
2. Release ``fab_rst_n``, then ``core_rst_n``.
3. Write ``INIT_CPP`` and the ten layer blocks.
4. Write ``CTRL.run`` = 1.

A core reset alone clears the scheduler, the rings, the collapse, the tiles, the
result buffer and every register, including ``run`` and the layer tables, so the
configuration must be written again. While it lasts the west ``tready`` and
``m_res_tvalid`` are low and every register access ends with ERROR. A fab reset
alone resets only the AHB slave; the core keeps running with its configuration,
no transfer is accepted until the reset has ended, and an access that the reset
cuts ends with ERROR. The interface document, section 5, gives the exact
behaviour. An ``ahb_hready`` tied to ``ahb_hreadyout`` meets neither of that
section's conditions on ``ahb_hready``, so after power-up, and after a fab reset
that resets the master and cuts a data phase, the response can be a two-cycle
ERROR response during an idle data phase.

``core_rst_n`` should also reset the seed and hit senders, so that their track
tags restart together. The fitter does not depend on it, because it pairs seeds
with hit packets by tag and discards the older of two unequal heads, but tracks
in flight when the reset asserts are lost.

To change the configuration, clear ``CTRL.run``, wait until ``STATUS.idle`` reads
1, write the registers and set ``run`` again. A configuration write while the
fitter is not idle ends with an AHB ERROR response and changes nothing.

7 Test
======

Full scan uses muxed scan flops, with separate chains for each clock. The top
has nine chains, listed in the following table. Chains 0 to 7 run on
``core_clk`` through one of the four scan chains of each tile in one column
(three tiles) and then through the top's own registers, and chain 8 holds the
``fab_clk`` registers. No chain ends on a synchronizer's first stage. The
lengths are those that the own scan check traced through the signed-off
netlist of layout P29 in run C11.

=========  ==========  ===========================  ===========  =============
Chain      Clock       Through                      Top flops    Total length
=========  ==========  ===========================  ===========  =============
0, 2       core_clk    tiles 0, 1 and 2             1,142        5,891
1, 3       core_clk    tiles 0, 1 and 2             1,143        5,895
4, 6       core_clk    tiles 3, 4 and 5             1,142        5,891
5, 7       core_clk    tiles 3, 4 and 5             1,143        5,895
8          fab_clk     register bus                 92           92
=========  ==========  ===========================  ===========  =============

Shift runs at 100 MHz on both clocks. The tester must hold ``scan_en`` and
``test_mode`` at 1 for the whole shift, and both resets released (high). With
``test_mode`` at 1 every clock gate is open. The own scan check shifts a
pattern through every chain of the routed netlists (run C11). Capture at speed
and pattern generation are not part of this release.

8 Physical views
================

8.1 List
--------

``make views`` writes the views below for the tile and the top, under
``build/LEVEL/views/``. None of them is committed. The tile's views are also
what the top reads when it is built.

==========================  =====  ======================  =============================================
File                        Level  Corner or mode          Content
==========================  =====  ======================  =============================================
``gsf_fitter.gds``          top    \-                      layout, with the six tiles merged in
``gsf_fitter.lef``          top    \-                      abstract, pins and obstructions
``gsf_fitter_slow.lib``     top    SS, 0.63 V, 100 C       timing model
``gsf_fitter_fast.lib``     top    FF                      timing model
``gsf_fitter.v``            top    \-                      routed netlist
``gsf_fitter.spef``         top    \-                      parasitics of the routed top
``gsf_fitter.func.sdc``     top    ``func``                constraints, with ``gsf_fitter.common.sdc``
``gsf_fitter.shift.sdc``    top    ``shift``               constraints, with ``gsf_fitter.common.sdc``
``gsf_fitter.views.sdc``    top    views                   constraints the models were written with
``gsf_tile.gds``            tile   \-                      layout
``gsf_tile.lef``            tile   \-                      abstract
``gsf_tile_slow.lib``       tile   SS                      timing model
``gsf_tile_fast.lib``       tile   FF                      timing model
``gsf_tile_typical.lib``    tile   TT                      timing model, for the top's power
``gsf_tile.v``              tile   \-                      routed netlist
``gsf_tile.spef``           tile   \-                      parasitics
``gsf_tile.*.sdc``          tile   ``func``, ``shift``,    constraints of each mode
                                   views
==========================  =====  ======================  =============================================

Each timing model is written in a session of its own, from the views
constraints, which set no driving cell and no derate. The SRAM macros have no
layout in the kit, so the top's GDS holds them as empty cells of the right
names; the chip must merge the SRAMs' own layouts. The make targets
``tile.views`` and ``top.views`` write one level each.

8.2 Model against the netlist
-----------------------------

The Liberty model of the top was compared with sign-off timing of the routed top
in mode ``func``, at the worst port of each interface as sign-off ranks them.
Sign-off slacks come from OpenSTA on the routed netlist with sign-off's own
extraction and 5% derates on cells and nets. Model slacks come from OpenSTA on a
wrapper that instantiates the model with the same port budgets, driving cell and
load, and without derates, as the model carries none. Because the model has no
registers to count from, its budgets were moved by the mean clock insertion that
sign-off measured from the clock source (326.7 ps at SS and 196.4 ps at FF on
``core_clk``, 141.6 ps and 86.6 ps on ``fab_clk``). The model arc is the setup
or hold constraint at an input and the clock-to-output delay at an output, read
from the SS or FF model at the slews and load of the path. The difference is the
model slack less the sign-off slack, and a positive difference means that the
model is optimistic. All values are in ps.

============  ====================  ============  ======  =========  ===========  ==============  ==========
Interface     Worst port            Check         Corner  Model arc  Model slack  Sign-off slack  Difference
============  ====================  ============  ======  =========  ===========  ==============  ==========
``s_seed_*``  ``s_seed_tdata[51]``  input setup   SS      -100.5     80.2         29.9            50.3
``s_seed_*``  ``s_seed_tdata[61]``  input setup   FF      -68.2      175.0        149.1           25.9
``s_seed_*``  ``s_seed_tdata[62]``  input hold    FF      126.8      56.4         21.3            35.1
``s_seed_*``  ``s_seed_tdata[62]``  input hold    SS      201.5      108.4        49.3            59.1
``s_seed_*``  ``s_seed_tready``     output setup  SS      520.5      88.8         82.6            6.2
``s_seed_*``  ``s_seed_tready``     output setup  FF      314.6      172.1        165.7           6.3
``s_seed_*``  ``s_seed_tready``     output hold   FF      261.4      62.4         68.5            -6.1
``s_seed_*``  ``s_seed_tready``     output hold   SS      435.1      113.0        121.2           -8.1
``s_hit_*``   ``s_hit_tdata[61]``   input setup   SS      -102.0     79.7         28.9            50.9
``s_hit_*``   ``s_hit_tdata[61]``   input setup   FF      -73.8      178.4        150.2           28.2
``s_hit_*``   ``s_hit_tdata[81]``   input hold    FF      133.1      48.8         15.1            33.7
``s_hit_*``   ``s_hit_tdata[81]``   input hold    SS      205.2      102.5        44.5            58.0
``s_hit_*``   ``s_hit_tready``      output setup  SS      496.7      112.7        113.9           -1.2
``s_hit_*``   ``s_hit_tready``      output setup  FF      297.0      189.6        188.2           1.4
``s_hit_*``   ``s_hit_tready``      output hold   FF      267.4      68.4         71.3            -2.9
``s_hit_*``   ``s_hit_tready``      output hold   SS      443.1      121.0        125.6           -4.5
``m_res_*``   ``m_res_tready``      input setup   SS      -45.0      123.0        72.9            50.1
``m_res_*``   ``m_res_tready``      input setup   FF      -46.6      254.9        226.4           28.5
``m_res_*``   ``m_res_tready``      input hold    FF      120.3      65.1         33.1            32.0
``m_res_*``   ``m_res_tready``      input hold    SS      183.4      131.6        76.6            55.0
``m_res_*``   ``m_res_tvalid``      output setup  SS      587.8      127.5        122.8           4.7
``m_res_*``   ``m_res_tvalid``      output setup  FF      356.8      235.9        229.8           6.1
``m_res_*``   ``m_res_tdata[120]``  output hold   FF      256.7      57.6         59.9            -2.3
``m_res_*``   ``m_res_tdata[120]``  output hold   SS      437.3      115.2        116.9           -1.7
``ahb_*``     ``ahb_htrans[1]``     input setup   SS      250.2      659.9        626.4           33.4
``ahb_*``     ``ahb_htrans[1]``     input setup   FF      119.7      839.5        819.3           20.2
``ahb_*``     ``ahb_haddr[4]``      input hold    FF      26.0       41.3         29.9            11.5
``ahb_*``     ``ahb_haddr[4]``      input hold    SS      33.4       78.7         58.3            20.4
``ahb_*``     ``ahb_hrdata[15]``    output setup  SS      456.1      702.1        697.9           4.2
``ahb_*``     ``ahb_hrdata[28]``    output setup  FF      244.4      870.9        868.1           2.8
``ahb_*``     ``ahb_hrdata[29]``    output hold   FF      213.5      127.9        118.2           9.7
``ahb_*``     ``ahb_hrdata[29]``    output hold   SS      372.6      243.7        226.2           17.4
============  ====================  ============  ======  =========  ===========  ==============  ==========

The clock-tree arcs of the model are compared with the clock latency of the
top's registers in sign-off in the following table. Both count from the clock
pin, and the sign-off latency of a register is the midpoint of its early and
late arrival. The model gives the least and greatest insertion but not the mean.
All values are in ps.

============  ======  ===========  ==============  ==============  =============  =================
Pin           Corner  Model least  Model greatest  Sign-off least  Sign-off mean  Sign-off greatest
============  ======  ===========  ==============  ==============  =============  =================
``core_clk``  SS      285.1        350.7           292.4           307.6          340.5
``fab_clk``   SS      116.2        125.5           110.3           111.4          112.4
``core_clk``  FF      173.7        210.7           176.5           185.0          202.6
``fab_clk``   FF      73.9         79.8            66.8            68.0           69.1
============  ======  ===========  ==============  ==============  =============  =================

At the inputs the model is 11.5 to 59.1 ps more optimistic than sign-off, and
most of the gap is the 5% derate. Sign-off launches an input from the derated
late (setup) or early (hold) clock arrival at the reference register and checks
it at a derated capture clock and data path, with no reconvergence credit
between the two clock paths, while the model's arcs hold the insertion without
derate and its budgets move by the mean. Without derates sign-off comes within
9.1 ps of the model on input setup and within 23.5 ps on input hold, in part
because the early and late arrivals at the reference register still differ by 20
ps at SS on ``core_clk``. At the outputs the two agree within 22.1 ps over all
166 output ports, because sign-off takes the required time from the same derated
reference register and this offsets the derate on the launch path.

When the chip times against this model it must derate the model's clock-to-
output arcs by 5% early and late like any cell, and with that the model was at
most 0.2 ps less pessimistic than sign-off at every output port. It must not
scale the setup and hold arcs by a percentage. The insertion folded into them
makes the setup arcs on ``core_clk`` negative, and a 5% derate on the check arcs
loosened the ``core_clk`` input checks by up to 10.3 ps at SS. Each input check
must instead keep a fixed margin on top of the 5% derate, which is the largest
difference found over all 233 timed input ports, rounded up to 5 ps, as given in
the following table.

============  ======  ============  ===========
Clock         Corner  Setup margin  Hold margin
============  ======  ============  ===========
``core_clk``  SS      55            65
``fab_clk``   SS      35            30
``core_clk``  FF      30            40
``fab_clk``   FF      20            20
============  ======  ============  ===========

The input slews do not cause the differences, since the wrapper's driving cell
gives clock and data slews within 4 ps of sign-off's at the compared ports. No
compared path passes through an SRAM or a tile, so no figure here rests on a
typical-only view or an abstract. Mode ``shift`` and the typical corner were not
compared.

The sign-off figures come from a run of sign-off's slack check alone on layout
P26 at commit 66990f2, the layout that runs S24 and the release run judged
whole.

The comparison was made once on the layout named above, with a wrapper
netlist and constraints written for it, and is not repeated by any make
target. It was not repeated on P27 or P29.

9 Known limits
==============

The open items of the README's section "Open items and estimates" hold for
every view. The following limits bear on integration.

- The SRAMs have typical-only Liberty views and no layout in the kit. The
  timing of SRAM paths at SS and FF, the SRAMs' share of the power (counted
  at the specification's fixed 21.5 mW) and the drop that rests on it are
  estimates, and the chip must merge the SRAMs' own layouts into the GDS.
- The top times each tile through the tile's Liberty views and LEF
  abstract. The own flat timing, on the tiles' netlists with their
  parasitics, gives +7.3 ps of setup inside tile 1, which is pessimism of
  its timer (run record ``flat_timing_tile_path.rst``).
- Antennas are not checked, because the ASAP7 kit has no antenna rules.
- The top's model is less pessimistic than sign-off at the inputs, by up to
  59.1 ps, and the chip must keep the margins of section 8.2.
- The first global route of the top ends with no overflow at the flow's
  placer seed, but with 2 tracks over at one of five seeds, so a change
  that moves the placement can need routing work.

