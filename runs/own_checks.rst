.. ===========================================================================
.. own_checks.rst : scan, four-state, flat timing and clock checks
.. ===========================================================================

=================================
Run C1: Own Checks on P5
=================================

The project's own checks (``make check-own``) were run on the final netlists and
parasitics of layouts T2 and P5, in 2 minutes 43 seconds. Each passed, and each was
seen to fail once on a broken input when it was written (a scan input tied off, a
reset left undriven, a tile's ``stall_in`` tied, a netlist without a clock tree).

Scan shift through every chain, in mode ``shift`` at 100 MHz on both clocks,
passed at both levels. Each tile has four chains of 1,639 flops that invert. The
top's chains 0 to 7 each run through three tile chains and 1,125 or 1,126 of the
top's own flops, and chain 8 holds the 90 ``fab_clk`` flops:

::

   SCAN SHIFT PASS in 4 s        (gsf_tile)
   SCAN SHIFT PASS in 36 s       (gsf_fitter, tiles linked)
   XCHECK PASS in 1 s            (four-state run, no control output unknown)

Flat timing across both levels, with each tile's parasitics read under its
instance path, gave the following worst paths at the slow corner in mode
``func``:

::

   broadcast    setup      13.27 ps  u_collapse.bcast_child[111] -> g_tile[0].u_tile/bcast_child_q[111]
   gather       hold       40.80 ps  g_tile[1].u_tile/gather_data[45] -> u_collapse.gather_q_data[151]
   stall_in     setup     158.81 ps  u_stall.stall_q -> g_tile[0].u_tile/stall_in_q[2]
   stall_tile   setup     151.42 ps  g_tile[5].u_tile/stall_in_q[1] -> g_tile[5].u_tile/clockgate$_821/ENA
   overall      hold        3.95 ps  s_seed_tdata[1] -> u_seed_in.beat_data_q[1]

The worst slack of each mode and corner is listed in the following table.

======  ======  ===========  ==========
Mode    Corner  Setup (ps)   Hold (ps)
======  ======  ===========  ==========
func    SS      +13.27       +3.95
func    FF      +130.55      +3.28
shift   SS      +345.53      +3.95
shift   FF      +495.75      +3.28
======  ======  ===========  ==========

The clock check measured the ``core_clk`` arrival at every register and SRAM
clock pin, through the tiles. At SS the insertion delay is 368.2 ps against 650 ps
and the skew 63.3 ps against 120 ps; at FF they are 216.1 ps and 35.3 ps. The tiles'
own spread is 19.2 ps at SS. The tightest hold paths are the west stream inputs,
at 3.3 ps, which is thin but not negative.

=================================
Run C2: Own Checks on P9
=================================

The same checks (``make check-own``) were run on the final netlists and
parasitics of the tile layout of run T3 and the top layout of run P9, and each
passed:

::

   SCAN SHIFT PASS in 2 s        (gsf_tile)
   SCAN SHIFT PASS in 13 s       (gsf_fitter, tiles linked)
   XCHECK PASS in 0 s            (four-state run, no control output unknown)
   FLAT TIMING func slow PASS
   FLAT TIMING func fast PASS
   FLAT TIMING shift slow PASS
   FLAT TIMING shift fast PASS
   CLOCK INSERTION func slow PASS
   CLOCK INSERTION func fast PASS

Flat timing gave the following worst paths at the slow corner in mode
``func``, and the worst hold at the fast corner:

::

   broadcast    setup       7.84 ps  u_collapse.bcast_child[93] -> g_tile[3].u_tile/bcast_child_q[93]
   gather       setup      40.49 ps  g_tile[0].u_tile/gather_valid -> clockgate$_945/ENA
   stall_in     setup     146.42 ps  u_stall.stall_q -> g_tile[0].u_tile/stall_in_q[2]
   stall_tile   setup     134.44 ps  g_tile[4].u_tile/stall_in_q[2] -> g_tile[4].u_tile/clockgate$_970/ENA
   overall      hold        6.09 ps  u_collapse.bcast_child[272] -> u_collapse.gather_q_data[390]   (fast)

The clock check measured the ``core_clk`` insertion delay at 405.2 ps at SS
and 235.1 ps at FF, against 650 ps, and the skew at 63.8 ps at SS and 39.0 ps
at FF, against 120 ps, over the 48,354 register and SRAM clock pins of both
levels.

=================================
Run C3: Own Checks on P16
=================================

The same checks were run on the tile layout of run T3 and the top layout of
run P16 (commit 7bc466f), and each passed:

::

   SCAN SHIFT PASS in 2 s        (gsf_tile)
   SCAN SHIFT PASS in 6 s        (gsf_fitter, tiles linked)
   XCHECK PASS in 0 s            (four-state run, no control output unknown)
   FLAT TIMING func slow PASS
   FLAT TIMING func fast PASS
   FLAT TIMING shift slow PASS
   FLAT TIMING shift fast PASS
   CLOCK INSERTION func slow PASS
   CLOCK INSERTION func fast PASS

Flat timing gave the following worst paths at the slow corner in mode
``func``, and the worst hold at the fast corner:

::

   broadcast    setup       8.79 ps  u_collapse.bcast_child[94] -> g_tile[0].u_tile/bcast_child_q[94]
   gather       setup      51.71 ps  g_tile[3].u_tile/gather_data[9] -> u_collapse.gather_q_data[327]
   stall_in     setup      51.08 ps  u_stall.stall_q -> g_tile[0].u_tile/stall_in_q[2]
   stall_tile   setup     134.44 ps  g_tile[2].u_tile/stall_in_q[2] -> g_tile[2].u_tile/clockgate$_970/ENA
   overall      hold        6.47 ps  u_result_calc.result_cov_kp[0] -> u_result_calc.result_cov_pp[0]   (fast)

The clock check measured the ``core_clk`` insertion delay at 380.9 ps at SS
and 235.2 ps at FF, against 650 ps, and the skew at 63.4 ps at SS and 44.4 ps
at FF, against 120 ps.

=================================
Run C4: Own Checks on P21
=================================

The same checks were run on the tile layout of run T6 and the top layout of
run P21 (commit fc74abf), and each passed:

::

   SCAN SHIFT PASS in 2 s        (gsf_tile)
   SCAN SHIFT PASS in 6 s        (gsf_fitter, tiles linked)
   XCHECK PASS in 0 s            (four-state run, no control output unknown)
   FLAT TIMING func slow PASS
   FLAT TIMING func fast PASS
   FLAT TIMING shift slow PASS
   FLAT TIMING shift fast PASS
   CLOCK INSERTION func slow PASS
   CLOCK INSERTION func fast PASS

Flat timing gave the following worst paths at the slow corner in mode
``func``, and the worst hold at the fast corner:

::

   broadcast    setup      85.85 ps  u_collapse.bcast_child[138] -> g_tile[3].u_tile/bcast_child_q[138]
   gather       setup     119.42 ps  g_tile[0].u_tile/gather_valid -> clockgate$_946/ENA
   stall_in     setup     168.21 ps  u_stall.stall_q -> g_tile[0].u_tile/stall_in_q[1]
   stall_tile   setup     133.87 ps  g_tile[0].u_tile/stall_in_q[1] -> g_tile[0].u_tile/clockgate$_496/ENA
   overall      setup      16.88 ps  g_tile[2].u_tile/u_child.u_weight.y[8] -> g_tile[2].u_tile/u_child.u_weight.g_piece[1].g_top.piece_product[34]
   overall      hold        1.90 ps  s_hit_tdata[1] -> u_hit_in.beat_data_q[1]   (fast, func and shift)

The worst hold is the hit stream's input budget at the fast corner, 1.9 ps,
and the broadcast, gather and stall paths keep at least 14.4 ps of hold at
FF. The clock check measured the ``core_clk`` insertion delay at 346.4 ps at
SS and 213.2 ps at FF, against 650 ps, and the skew at 52.8 ps at SS and
38.7 ps at FF, against 120 ps.

=================================
Run C5: Own Checks on P23d
=================================

The same checks were run on the tile layout of run T6 and the top layout of
run P23d (commit cf55589), and each passed:

::

   SCAN SHIFT PASS in 2 s        (gsf_tile)
   SCAN SHIFT PASS in 7 s        (gsf_fitter, tiles linked)
   XCHECK PASS in 0 s            (four-state run, no control output unknown)
   FLAT TIMING func slow PASS
   FLAT TIMING func fast PASS
   FLAT TIMING shift slow PASS
   FLAT TIMING shift fast PASS
   CLOCK INSERTION func slow PASS
   CLOCK INSERTION func fast PASS

Flat timing gave the following worst paths at the slow corner in mode
``func``, and the worst hold at the fast corner:

::

   broadcast    setup      82.07 ps  u_scheduler.frame_data_q[59] -> g_tile[5].u_tile/frame_data_q[59]
   gather       setup     151.15 ps  g_tile[0].u_tile/gather_valid -> clockgate$_966/ENA
   stall_in     setup     128.96 ps  u_stall.stall_q -> g_tile[0].u_tile/stall_in_q[1]
   stall_tile   setup     133.88 ps  g_tile[0].u_tile/stall_in_q[1] -> g_tile[0].u_tile/clockgate$_496/ENA
   overall      setup      16.88 ps  g_tile[2].u_tile/u_child.u_weight.y[8] -> g_tile[2].u_tile/u_child.u_weight.g_piece[1].g_top.piece_product[34]
   overall      hold        0.06 ps  s_seed_tdata[5] -> u_seed_in.beat_data_q[5]   (fast, func and shift)

The worst hold is the seed stream's input budget at the fast corner,
0.06 ps, against 1.90 ps on the hit stream in C4, and the broadcast, gather
and stall paths keep at least 14.6 ps of hold at FF. The clock check
measured the ``core_clk`` insertion delay at 378.0 ps at SS and 224.6 ps at
FF, against 650 ps, and the skew at 53.7 ps at SS and 29.0 ps at FF,
against 120 ps.

=================================
Run C6: Own Checks on P25
=================================

The same checks were run on the tile layout of run T7 and the top layout of
run P25, with the broadcast lanes by tile column, and each passed:

::

   SCAN SHIFT PASS in 2 s        (gsf_tile)
   SCAN SHIFT PASS in 7 s        (gsf_fitter, tiles linked)
   XCHECK PASS in 0 s            (four-state run, no control output unknown)
   FLAT TIMING func slow PASS
   FLAT TIMING func fast PASS
   FLAT TIMING shift slow PASS
   FLAT TIMING shift fast PASS
   CLOCK INSERTION func slow PASS
   CLOCK INSERTION func fast PASS

Flat timing gave the following worst paths at the slow corner in mode
``func``, and the worst hold at the fast corner:

::

   broadcast    setup       6.67 ps  u_collapse.bcast_child[329] -> g_tile[3].u_tile/bcast_child_q[117]
   gather       setup      35.74 ps  g_tile[0].u_tile/gather_data[6] -> u_collapse.gather_q_data[6]
   stall_in     setup      75.03 ps  u_stall.stall_q -> g_tile[0].u_tile/stall_in_q[3]
   stall_tile   setup     154.05 ps  g_tile[4].u_tile/stall_in_q[0] -> g_tile[4].u_tile/gather_data[49]
   overall      setup       6.67 ps  the broadcast path above
   overall      hold       19.85 ps  s_seed_tvalid -> u_seed_in.beat_valid_q   (fast, func)
   overall      hold        7.51 ps  u_result_calc.operand_a_q[1][12] -> operand_a_q[1][13] (SI, fast, shift)

The broadcast's setup margin fell from 82.1 ps to 6.7 ps, because each lane
now runs from the collapse along a whole tile column, to the north tile of
the east column in the worst case. The seed stream's hold at FF rose from
0.06 ps to 19.9 ps. The clock check measured the ``core_clk`` insertion delay
at 374.8 ps at SS and 218.6 ps at FF, against 650 ps, and the skew at
66.2 ps at SS and 35.9 ps at FF, against 120 ps.

=================================
Run C7: Own Checks on P26
=================================

The same checks were run on the tile layout of run T7 and the top layout of
run P26, with the M7 strap pairs centred on the spine, and each passed:

::

   SCAN SHIFT PASS in 1 s        (gsf_tile)
   SCAN SHIFT PASS in 6 s        (gsf_fitter, tiles linked)
   XCHECK PASS in 0 s            (four-state run, no control output unknown)
   FLAT TIMING func slow PASS
   FLAT TIMING func fast PASS
   FLAT TIMING shift slow PASS
   FLAT TIMING shift fast PASS
   CLOCK INSERTION func slow PASS
   CLOCK INSERTION func fast PASS

Flat timing gave the following worst paths at the slow corner in mode
``func``, and the worst hold at the fast corner:

::

   broadcast    setup      14.62 ps  u_scheduler.frame_data_q[24] -> g_tile[2].u_tile/frame_data_q[24]
   gather       setup     128.57 ps  g_tile[0].u_tile/gather_valid -> clockgate$_913/ENA
   stall_in     setup      78.85 ps  u_stall.stall_q -> g_tile[0].u_tile/stall_in_q[3]
   stall_tile   setup     154.05 ps  g_tile[2].u_tile/stall_in_q[0] -> g_tile[2].u_tile/gather_data[49]
   overall      setup       7.27 ps  g_tile[1].u_tile/u_child.e2_product_q[32] -> u_child.xr_q[52]
   overall      hold        7.15 ps  u_scheduler.frame_data_q[29] -> frame_data_q[28] (SI, fast, func and shift)

The report lists only the worst path of each section, so the broadcast
lanes' own margin is at least the 14.6 ps of the frame bus, against 6.7 ps
in C6. The worst setup path now lies inside tile 1. The tile's own sign-off
gives its worst path +28.3 ps and this one +46.1 ps; the difference is not
the derate, as first written here, but the router's timer counting gates
whose inputs switch together, which is laid out in record
``flat_timing_tile_path.rst``.
The clock check measured the ``core_clk`` insertion delay at 355.7 ps at SS
and 212.3 ps at FF, against 650 ps, and the skew at 47.8 ps at SS and
28.0 ps at FF, against 120 ps.
