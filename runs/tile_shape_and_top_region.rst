.. ===========================================================================
.. tile_shape_and_top_region.rst : tile outline, top region and overflow
.. ===========================================================================

=====================================================================
Runs T5 to T6 and P17 to P21: Tile Outline, Top Region and Overflow
=====================================================================

1 Cause
=======

Three layout targets were missed on the layouts signed off in runs S5 and
S9 (tile T3, top P16):

- The tile's placed setup slack was -58.2 ps, against about -35 ps. The
  worst path ran from ``u_child.e2_product_q[30]`` to ``u_child.xr_q[52]``
  through nine ``FAx1`` full adders in a ripple carry, 80 ps of slew each.
  The top was read after its own setup repair at placement, the tile was
  not.
- The top region was 63.8% full once placed, against 62%. The gap limit of
  12 um between tiles capped the spine at 56.01 um, under the 56.90 um that
  the region's area asked for, and the area was that of run P5, before the
  placement's repair had been added.
- The top's first global route ended 40 tracks over the adjusted capacity.

2 Tile
======

The tile is now drawn 0.72 times as wide as high (78.300 x 108.810 um, from
79.434 x 107.190 um), which lets the top's spine take its width by area, and
the setup repair before legalization that the top had used runs on the tile
too (``flow/common/place_repair.tcl``). The tile runs are compared in the
following table. Slacks are in ps.

=====  ======================================  ==============  ======  ======  ========  ==========
Run    Change                                  Placed (before  Final   Final   Overflow  Drop
                                               repair)         setup   hold    (first)   (sign-off)
=====  ======================================  ==============  ======  ======  ========  ==========
T3     reference (commit b0b2ee2)              -58.2 (none)    +24.5   \-      6         0.406%
T5     outline 0.72, repair at placement       +16.9 (-9.2)    +23.0   +10.4   13        0.599% (S10)
T6     T5, M5 straps at 2.7 um in place of     +18.1 (-10.3)   +16.9   +10.3   19        0.314% (S11)
       5.4 um
=====  ======================================  ==============  ======  ======  ========  ==========

Sign-off run S10 on T5 failed only its drop check:

::

   FAIL  ir           1 of 2 items passed, 597 s
         fail drop/VSS: 0.59943 % (at most 0.5), 4.2 mV at clkbuf_leaf_5_core_clk (19.332, 51.84)

The average drop was 0.32 mV. The worst points lay on one M1 rail at
y 51.84 um, where two large clock buffers and their neighbours stood between
two VSS straps 5.4 um apart, so the 18 nm M2 rails carried their current
sideways. M5 straps at half the M6 pitch halve that distance. A trial of the
power and drop checks read 0.314% on VDD and 0.302% on VSS, and the whole
run S11 on T6 passed (26 passed), with setup +25.5 ps and hold +10.1 ps.

3 Top Region
============

The top runs on the new tile are compared in the following table. Overflow is
the first global route's total over the adjusted capacity, and the region is
the floorplan check's utilization once placed.

=====  ======================================  ==============  ========  ======  ======  ======
Run    Change                                  Placed (before  Overflow  Final   Final   Region
                                               repair)         (first)   setup   hold
=====  ======================================  ==============  ========  ======  ======  ======
P16    reference (tile T3, commit 7bc466f)     +31.8 (-51.1)   40        +22.5   +6.5    63.8%
P17    tile T5, region from the placed area    +41.5 (-123.1)  42        -22.9   +6.9    63.4%
       of P16 (7,417 um2)
P18    P17, region from the placed area of     +33.7 (-64.1)   19        +20.5   +1.7    60.5%
       P17 (7,719 um2), cells moved out of
       the tile channels
P18a   P18, soft blockage over the crossing    +52.6 (-59.4)   48        \-      \-      \-
       gap (not taken)
P19    P18 on tile T6                          +58.0 (-61.8)   86        +20.4   +7.2    59.9%
P20    P19, crossing gap down to the north     +46.4 (-27.7)   40        +20.6   +5.2    60.5%
       tiles' broadcast pins (commit 8a3226c)
P20d   P20, rows in the middle channel         +36.1 (-44.7)   28        \-      \-      \-
P20e   P20d, result SRAMs clear of the tile    +54.1 (-8.4)    12        \-      \-      \-
       pins
P20f   P20e, tile broadcast pins over 30 um    +36.3 (-47.5)   64        \-      \-      \-
       (not taken)
P21g   P21, one column's branch buffers        +55.6 (-8.4)    34        \-      \-      \-
       moved to its side (not taken)
=====  ======================================  ==============  ========  ======  ======  ======

P17 missed the clock after routing by 22.9 ps: global placement had drawn the
hit stream's ready register (``u_hit_in.beat_valid_q``) into the west
channel, 7.9 um from the die's edge, where its clock leaf arrived 148 ps
after the port registers' mean. Since then, cells other than buffers that
stand in a tile gap before legalization are moved to the spine
(``flow/gsf_fitter/place_channels.tcl``). The repair at placement had also
added 300 um2 more than in P16, so the region was drawn again from the area
of P17. Sign-off's slack, clock and electrical checks passed on P18 (setup
+28.9 ps, hold +4.1 ps, port skew 26.7 ps).

4 Overflow
==========

The congestion reports of P18 to P20 put every overflowing edge beside an
SRAM, where only M6 is free across it:

- In P19 and P20, 16 to 40 edges at x 125.97 um, along the east column of
  the SRAM block's middle and south rows. The nets across them were mainly
  hold and repair buffers of the inner columns' inputs, which stood in the
  east strip (x 129 um) because the 2.376 um middle channel has no rows, and
  the north tiles' broadcast below the crossing gap: with a gap of 29 um, the
  lowest 5 um of their broadcast band lay beside the middle row.
- In P20, 7 edges at x 116.28 um beside the result SRAMs. The result SRAMs
  stood centred on the result band, at the height of the south tiles'
  broadcast pins, and the broadcast to tiles 2 and 5 crossed them.

P20 takes the crossing gap down to 2 um below the north tiles' broadcast
band, P20d gives the middle channel rows between its halos, and P20e puts
the result SRAMs between the south tiles' pins and the middle tiles'
broadcast. The 12 edges left in P20e (and P21) lie in the strips beside the
middle tiles' broadcast pins (x 87.2 and 130.5 um, y 162 to 171 um), and one
lies in the crossing gap. The nets across the west ones are mostly
broadcast branches whose last buffer stands on the wrong side of the spine:
buffers at x 82 to 86 um that drive only tile 4 (east), and buffers at
x 127 to 136 um that drive only tile 1 (west), so that both branches cross
the whole spine at the pins' height. The repair builds these trees. A trial on P21 (P21g)
moved every buffer that drives only tiles of one column to the spine's edge
on that column's side before legalization (571 buffers): the first global
route then ended 34 tracks over, with the overflow at the same x in the
strips and in the crossing gap, where the moved buffers crowded the band
beside the tile pins. It was not taken. Spreading the tile's broadcast pins over 30 um (P20f) moved the
crossing gap's lower edge and the SRAM block down, so that the middle tiles'
broadcast came beside the south SRAM row, and was not taken. A soft blockage
over the crossing gap (P18a) pushed the register bus and scheduler cells
that stand there into the strips beside the SRAM rows, and was not taken
either.

5 Result
========

P21 is P20e built from the committed flow (commit fc74abf), on tile T6. Its
first global route ends 12 tracks over on 12 gcell edges, each with free
tracks, and 56 over after the repair on global routes. The placed setup slack
is +54.1 ps after repair (-8.4 ps before it), the region is 60.4% full once
placed, and the flow's final setup slack is +43.1 ps with hold +3.1 ps and no
router violations. The routed repair's rounds were all undone, since each
brought new limit misses, so the routed database stands as detailed routing
left it. Sign-off passed on both levels (runs S13 and S14, record
``signoff_top.rst``), with the top's setup at +35.5 ps and hold at +4.8 ps.

The before-and-after figures are given in the following table.

==============================  ===============  ===============
Target                          T3 and P16       T6 and P21
==============================  ===============  ===============
Tile placed setup               -58.2 ps         +18.1 ps
Top placed setup                +31.8 ps         +54.1 ps
Top region, placed              63.8%            60.4%
Top first global route          40 over          12 over
Tile drop (sign-off)            0.406%           0.314%
Top drop (sign-off)             1.28%            1.20%
==============================  ===============  ===============

The top's first global route is still not free of overflow, and stays
listed as missed in the README. The region is drawn at 62% from the placed
area of P17, and is 1.6 points under it once placed, because the repair at
placement added less area in P21 than in P17.
