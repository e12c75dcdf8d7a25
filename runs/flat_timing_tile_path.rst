.. ===========================================================================
.. flat_timing_tile_path.rst : one tile path in flat and single-level timing
.. ===========================================================================

==================================================
Run A1: Tile Path in Flat and Single-Level Timing
==================================================

1 Cause
=======

The flat timing check of run C7 gave +7.27 ps of setup slack at the slow
corner on a path inside tile 1, from ``u_child.e2_product_q[32]`` to
``u_child.xr_q[52]``, while the tile's own sign-off (run S21) gave +28.3 ps
as its worst setup slack. Record C7 put the difference down to the 5%
derate, but the tile's own constraints derate by 5% too. The path was timed
again both ways on the layouts of T7 and P26, rebuilt at commit c47ba51
with the same final DEFs, in mode ``func`` at the slow corner.

2 Runs
======

Four sessions timed the same path. The flat one reads both netlists with the
router's parasitics (``read_spef -path`` for each tile) and the top's
constraints, as the own check does. The single-level one reads the tile's
netlist and parasitics with the tile's constraints. Both ran in the router's
timer, once with its default for gates whose inputs switch together and
once with that turned off. The fourth ran the sign-off timer's own script
(OpenSTA, with sign-off's extraction) on the tile alone, with a report of
this path added. The parts of the path are compared in the following table,
in ps.

==============================  ==========  ============  ==========  ============  ==========
Figure                          Flat        Flat, joint   Tile        Tile, joint   Sign-off,
                                                          alone       inputs off    tile alone
==============================  ==========  ============  ==========  ============  ==========
launch clock at the flop        346.89      346.89        178.96      178.96        179.32
capture clock at the flop       298.51      298.51        150.55      150.55        150.53
clock reconvergence             25.66       25.66         5.69        5.69          5.75
pessimism removed
slew at the tile's clock pin    26.65       26.65         28.85       28.85         29.43
data path, clock pin to D       628.80      596.42        611.52      596.42        589.75
library setup                   29.21       29.21         29.21       29.21         29.11
clock uncertainty               21.00       21.00         21.00       21.00         21.00
slack                           +7.27       +39.65        +24.55      +39.65        +46.10
==============================  ==========  ============  ==========  ============  ==========

The clock arrivals differ by the top's tree, 168 ps ahead of the tile's
pin, and the whole of that common part is removed again as reconvergence
pessimism (25.66 ps flat against 5.69 ps inside the tile alone). Every clock
buffer inside the tile has the same delay to 0.01 ps in both sessions, and
the derates, setup time and uncertainty are the same. Every cell and net of
the data path carries the same load and the same parasitics in both.

3 Result
========

The 21 ps are not the derate. They are made of the following parts.

- 17.28 ps: the router's timer counts the two full adders ``_47161_`` and
  ``_47162_`` of the carry chain as having inputs that switch together in
  the flat session only (46.59 ps against 38.88 ps and 39.28 ps against
  29.71 ps). With that rule turned off, both sessions give +39.65 ps. The
  relative arrival windows of the adders' inputs are the same in both
  sessions (each shifted by 168 ps), and taking the derate off the top's
  clock buffers did not change it. Why the rule judges those inputs
  differently in the flat session was not found.
- 15.10 ps: the same rule, applied in both sessions, on three other gates
  of the path (``_47154_``, ``_47168_``, ``_47170_``).
- 6.67 ps: the sign-off timer models no switching together, and its own
  extraction gives a data path of 589.75 ps against 596.42 ps with the
  router's parasitics.

Sign-off gives this path +46.10 ps in the tile alone. The tile's worst
setup path in sign-off is another one, ``u_merge.u_m1.y[3]`` to
``u_merge.u_m1.g_piece[0].g_low.piece_product[23]``, at +28.26 ps in a
sign-off run of the slack check alone on this build. The tile's constraints miss nothing that the
top imposes on this path. The difference is pessimism of the router's
timer in the flat analysis, which sign-off does not share, and the flat
check keeps it.
