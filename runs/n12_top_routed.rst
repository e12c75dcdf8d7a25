.. ===========================================================================
.. n12_top_routed.rst : derivative top, runs N2 to N6 and the routed ECO
.. ===========================================================================

==============================================
Runs N2 to N6: Derivative Top to Routing
==============================================

1 Port Reset and Constraints (N2)
=================================

N2 is the first run on the RTL with the egress's own port reset register
(``GSF_EGRESS_RESET_COPY`` = 1) and on the derivative's layout constraints.
The stream port hook finds both reset registers by the fanin of the ready and
valid outputs, so ``u_core_reset_sync.port_reset`` went with the west port
registers (15.4, 390.4 um) and ``g_egress_copy.egress_reset_q`` with the east
ones (283.8, 74.2 um). No worst path starts at a reset register any more, and
setup after the repair on global routes went from -76.6 ps (N1) to +29.1 ps.

The paths from ``scan_en`` and ``test_mode`` now fall under the shift-period
bound of the layout constraints and keep about 8.6 ns, so the 53 ps miss
against the crossing bound is gone.

2 Stream Port Registers Moved Back (N2)
=======================================

In N2, as in N1, the data registers of the streams did not stay at the
channels' outer ends. ``place_ports.tcl`` put them there after global
placement, but ``place_channels.tcl`` then moved every cell of a bus bit back
to the spine's edge before legalization:

::

   3_3_place_gp   u_hit_in.beat_data_q[61]   5.5, 393.0 um
   3_5_place_dp   u_hit_in.beat_data_q[61]   119.8, 392.0 um
   3_5_place_dp   u_result.out_q[73]         167.9, 74.8 um

The hooks kept the port cells by the timer's names (``beat_data_q[61]``)
and compared them with the database's (``beat_data_q\[61\]``), so only cells
without brackets in their names were kept, and no clock gate was found for
the port registers. ``port_cells.tcl`` now keys every cell by its database
name. In N3 the channels hold 200 and 133 registers with 29 and 19 clock
gates, where N2 had 0 gates.

3 West Strip Overflow (N2 to N3)
================================

14 of the 18 tracks over in N2's first global route lay on M6 at x 127.1 um,
the west strip's edge against the input SRAM block, between y 312 and 374 um
(tile 1's pins and the middle and south SRAM rows). The nets on these edges
ran from cells in the strip to cells in the middle channel, across the SRAMs
on M6, the only horizontal layer free above them: scheduler and register-bus
registers, collapse gather registers and scan links between them. The global
placer had filled the strips to 26% and the middle channel to 31% of their
area. The level's ``macros.tcl`` now puts soft blockages over both strips and
the middle channel, as the released top does over the SRAM row gaps, so that
only repair and hold buffers stand there. N3's first route had no overflow at
the block.

4 Trials N4 and N5
==================

N3 missed setup by 14.0 ps after the repair on global routes, worst from the
west lane's broadcast registers, which the placer spread from y 40 to 408 um:
``u_collapse.bcast_child[193]`` stood by tile 4, 330 um from tile 0's pins.
N4 fixed each column's 222 lane registers at the middle of its broadcast pins
(y 226 um) before global placement. Their inputs then came from the collapse
selects at y 60 um, 170 um away (-21.5 ps to ``bcast_child[195]``), and the
first route rose to 63 tracks over, around the result SRAMs. N4 was taken
back.

N3's six tracks over lay at the result SRAMs' edges on M6 (three) and beside
the spine's edges at tile 4's pins (three). Over the SRAMs M6 carries no pin,
and every M6 overflow of runs N0b to N3 lay at an SRAM's edge. N5 gives M6 a
global-routing reserve of 15% in place of 25% in the level's own
``fastroute.tcl``. The M6 overflow went, and setup after the repair on global
routes went to +22.3 ps. Six vertical tracks remain, beside tile 4's and
tile 10's pins.

=====  ====================================  ========  =========  =========  ======
Run    Change                                Overflow  Setup      Setup      Hold
                                                       before     after      after
=====  ====================================  ========  =========  =========  ======
N1     first layout (commit d618b71)         12        -116.4     -76.6      +2.2
N2     egress reset register, layout SDC     18        -54.6      +29.1      +5.1
N3     port cells by database name, strip    6         -16.3      -14.0      +5.1
       and middle channel keep-outs
N4     N3, lane registers fixed at their     63        -22.4      -22.4      +4.2
       column's middle (taken back)
N5     N3, M6 reserve 15%                    6         -2.9       +22.3      +5.2
=====  ====================================  ========  =========  =========  ======

Setup and hold are in ps on global-route parasitics at the slow corner, before
and after the repair on global routes.

5 Routed N5 and the ECO
=======================

N5 routed with no router violation and no antenna, slew or capacitance fault.
The routed repair undid all three of its rounds (each lost total slack), and
setup ended at -9.14 ps on eight endpoints:

::

   u_hit_in.beat_data_q[117]/D   setup  -9.14   fast hold 47.47   8 padding buffers
   clockgate$_1959/ENA           setup  -8.96   fast hold 67.14
   u_hit_in.beat_data_q[68]/D    setup  -2.51   fast hold 49.50   8 padding buffers

Seven of them are west stream inputs behind seven to nine hold buffers. The
hold repair after the clock tree found them up to 128 ps short of hold on
placement wires (``u_hit_in.beat_data_q[94]``) and padded each by about
240 ps at the slow corner, which the routed clock no longer needs. The level's ``route_eco.tcl``
therefore removes one padding buffer from each failing input path that keeps
15 ps of fast-corner hold above the margin, sizes the remaining misses on the
extracted parasitics, reroutes the touched nets and then runs the router ECO
of the released flow.

The ECO took out seven buffers (``hold34502`` on ``s_hit_tdata[117]`` among
them) and sized six cells on the path into ``clockgate$_1959/ENA``:

::

   route_eco: 7 padding buffers removed
   worst slack max 1.28
   worst slack min 5.20
   route_eco: 0 violations before, 0 after 0 moves

The figures of N5 before and after the ECO are listed below (ps, final
report, extracted parasitics).

=============================  ==========  ==========
Item                           Before ECO  After ECO
=============================  ==========  ==========
Setup, slow corner             -9.14       +1.21
Setup TNS                      -25.1       0
Setup, fast corner             \-          +132.8
Hold, slow corner              \-          +10.1
Hold, fast corner              +5.20       +5.20
Router violations, antennas    0, 0        0, 0
Slew and capacitance faults    0, 0        0, 0
Standard-cell area (um2)       13,474.8    13,474.5
Top region, cells and SRAMs    68.4%       68.4%
=============================  ==========  ==========

The clock reaches the top's core_clk registers at 377 to 469 ps on the routed
parasitics at the slow corner without derates (median 402 ps, latest at the
west stream registers), the SRAMs at 392 to 455 ps and the tiles' clock pins
at 222 to 241 ps, which with the tile's own 176 to 193 ps puts the tiles'
registers at about 398 to 434 ps. The insertion delay is therefore about
470 ps against 650, and the spread over all core_clk registers about 92 ps
against 120. These are estimates from the flow, not the sign-off clock check.

A rebuild of ``top12.views`` from floorplan to views on the committed
scripts (commit 2d99f43, the derivative tile unchanged) gave the same first
route, the same seven removals and the same final figures. The floorplan
check passes on its placement (region 63.4% placed, strips at worst 792 nets
for 1,042 tracks).

6 Port Register Clock Branch (N6)
=================================

Sign-off of N5e failed one item, the arrival of the stream port registers
against the mean of every core_clk register:

::

   port_skew/func/SS/core_clk: 0.070919 ns (at most 0.03545),
     u_hit_in.beat_data_q[2]$_DFFE_PP_/CLK at 0.4723, mean 0.4014;
     33 of 341 port registers over

TT was 53.3 ps over the mean and FF 42.8 ps. The 33 late registers are the
far ends of the port clock gates. A gate of the west stream stands at the
middle of its registers (x 50 to 68 um), which spread from the die's west
edge to x 100 um, and the released clock hook gives each register more than
45 um from its gate a buffer of its own after the gate. That stage clocked
24 west and 9 east registers about 50 ps after their neighbours (SS, on the
clock tree step's database):

::

   clkbuf_leaf_268  377.1 ps   clockgate$_1868  421.8 ps
   clkbuf_gate32671 471.8 ps   u_hit_in.beat_data_q[2]/CLK at x 4.0 um

The level's own ``cts_post.tcl`` sources the released hook and then gives
each port register later than the clock mean by more than 35 ps a copy of
its gate in place of that buffer. The copies of one cluster (20 um) hang on a
buffer at the cluster, fed through a small buffer beside a tree net. The
hook tries the eight tree nets nearest the cluster whose arrival lies 30 to
130 ps before the mean and keeps the one that leaves the smallest worst
distance from the mean over the port registers. Only the new cells are
legalized. A full legalization moved the west channel's gates and leaves
50 um east and clocked them later.

::

   Port branch 0: 20 registers at 8.4 394.5 um under 20 gates, BUFx12f fed from clknet_6_14_0_core_clk
   Port branch 1: 4 registers at 97.6 393.3 um under 4 gates, BUFx4 fed from clknet_5_1_0_core_clk
   Port branch 2: 3 registers at 206.9 75.1 um under 3 gates, BUFx4 fed from clknet_8_29__f_core_clk
   Port branch 3: 6 registers at 287.3 76.1 um under 6 gates, BUFx4 fed from clknet_6_35_0_core_clk

The arrivals on the clock tree step's database (placement parasitics,
without derates) are listed below, in ps, against the mean of all 13,637
core_clk registers.

==============================  ===========  ===========  ===========  ===========
Item                            SS before    SS after     FF before    FF after
==============================  ===========  ===========  ===========  ===========
Mean of core_clk registers      397.5        397.3        246.2        246.1
Port registers, earliest        399.5        376.6        246.2        231.3
Port registers, latest          474.5        428.8        292.8        268.6
Latest against the mean         +77.0        +31.5        +46.6        +22.5
Branch registers, mean          \-           400.8        \-           249.4
==============================  ===========  ===========  ===========  ===========

N6 routed with no router violation or antenna, and the routed repair ended
at +20.4 ps of setup and +5.2 ps of hold, so the level's ECO found nothing to
do. The first global route has 10 tracks over, against 6 in N5. The arrivals
on the routed parasitics of the flow are listed below, in ps, without
derates.

==============================  ===========  ===========  ===========  ===========
Item                            SS N5e       SS N6        FF N5e       FF N6
==============================  ===========  ===========  ===========  ===========
Mean of core_clk registers      392.0        392.7        240.0        241.0
Port registers, earliest        387.5        362.6        236.1        219.3
Port registers, latest          460.5        415.7        281.3        257.9
Farthest from the mean          +68.5        -30.1        +41.2        -21.7
Branch registers                \-           362.6-411.5  \-           219.3-256.5
Branch registers, mean          \-           390.4        \-           240.0
==============================  ===========  ===========  ===========  ===========

The branches' registers average within 3 ps of the mean at both corners, but
spread over 49 ps at SS. The earliest are the four of branch 1 at x 97 um, for
which no tree net near the cluster gave an arrival nearer the mean. The latest
port registers are now the west registers that stay on their gates (up to
+23.0 ps at SS).

7 Open
======

- N6's first global route ends 10 tracks over, at the same two places as
  N5's below, none at the new branches.
- The west registers that stay on their gates are up to +23.0 ps from the
  mean at SS, and branch 1 is -30.1 ps, against 35.45 ps.
- Not run on N6: the equivalence proof of the routed netlist with the
  copied clock gates, the scan shift simulation and the full sign-off.
- The first global route of N5 ends 6 tracks over, all vertical (M3, M5, M7),
  beside the spine's edges at tile 4's pins (x 119.7 to 127.7 um, y 127 um)
  and tile 10's pins (x 168.7 to 169.9 um, y 94 um), so the flow gate's
  overflow item fails. The nets there are tile 4's gather outputs and the
  hold and repair buffers in front of the gather registers. No fix was tried.
- The 5,776 hold buffers of the clock tree step are placed before the first
  global route; 3,600 of them pad scan links between flops on different
  clock branches.
- Not run: sign-off at either level, flat timing, the IR drop and the
  equivalence proof of the routed netlist.
