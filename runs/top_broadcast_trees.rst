.. ===========================================================================
.. top_broadcast_trees.rst : broadcast trees and the top's overflow
.. ===========================================================================

===================================================
Runs P22a to P22k: Broadcast Trees and Top Overflow
===================================================

1 Cause
=======

The first global route of layout P21 ends 12 tracks over the adjusted
capacity, on gcell edges at x 87.2 and 130.5 um beside the middle tiles'
broadcast pins (y 162 to 171 um) and one in the crossing gap. The drivers of
the tiles' broadcast pins were traced back from each pin through its buffer
chain on the global-routed database of P21. Every chain of the 450 broadcast
bits starts on the spine's west edge, and the trunk runs up that edge for all
six tiles, as the following excerpt shows (driver positions in um, nearest
the pin first).

::

   tile 1 bcast_child[101]: 85,142 85,128 86,127 85,128
   tile 4 bcast_child[101]: 86,171 85,142 85,128 86,127
   tile 3 bcast_child[101]: 82,277 82,202 85,142 85,128

The branches to tile 4 therefore cross the whole spine at the height of the
middle tiles' pins, next to the wires into tile 1. A broadcast register
drives the same pins of all six tiles, so its wire length does not change
with its x position between the two columns, and global placement had left
the registers at the west edge.

2 Trials
========

Two fixes were tried from the committed flow of P21 through global routing:
each tile column driven from a copy of the broadcast registers, and the
registers held to an inclusive placement region at the spine's centre,
between the result SRAMs and the input SRAM block (y 130.35 to 176.85 um).
A power-grid change was tried as well, because every overflowing edge of
these runs lies at an M5 strap column, and in P21 the two hot columns are
also the outermost ones with an M7 strap 0.7 um away. The runs are compared
in the following table, with the placed setup slack in ps and the overflow in
tracks over the adjusted capacity.

=====  ============================================  ==============  ========  ========  ===========
Run    Change from P21                               Placed (before  First     After     Wirelength
                                                     repair)         route     repair    (um)
=====  ============================================  ==============  ========  ========  ===========
P21    reference (commit fc74abf)                    +54.1 (-8.4)    12        56        791,428
P22a   broadcast registers kept once for each tile   +39.7 (-16.8)   79        100       906,101
       column (RTL)
P22b   registers in a region 12 um wide              +55.9 (-36.4)   7         94        803,086
P22c   region 20 um wide                             +54.9 (-23.5)   9         53        800,798
P22d   region 30 um wide                             +50.5 (-21.8)   13        104       805,316
P22e   region 6 um wide                              +37.8 (-20.3)   51        63        803,720
P22f   P22b with the frame and stall registers       +50.3 (-50.5)   7         72        803,157
P22g   M7 straps at an offset of 2.7 um, clear of    +44.8 (-4.1)    41        93        787,156
       the M5 straps
P22h   P22b and P22g                                 +52.4 (-38.6)   5         81        801,836
P22i   soft keep-outs 9 um wide beside each tile's    +47.6 (-39.6)   17        36        781,121
       broadcast pins
P22j   P22b and P22i                                 +57.5 (-15.6)   7         96        800,841
P22k   M5 VSS straps half a pitch from the VDD        +52.2 (-27.6)   16        37        780,504
       straps
=====  ============================================  ==============  ========  ========  ===========

With a copy for each column (P22a), the middle band had no overflow, but each
copy was placed near its own column, and the trees to the north tiles ran up
both strips beside the input SRAM block. The strips then overflowed at the
SRAMs' pin edges (y 178 to 254 um), and the wire grew by 14%. With the region
(P22b), the trees start at the spine's centre, and the branches to tile 4 no
longer come from the west trunk:

::

   tile 4 bcast_child[101]: 125,173 101,172 101,153 101,144

The region's first route ended 5 to 13 tracks over, depending on its width,
and a narrow region crowded its own edges (P22e). Moving the M7 straps alone
(P22g) left the overflow at the same M5 columns, so the M7 straps are not the
cause. Soft keep-outs 9 um wide beside the tiles' broadcast pins (P22i and
P22j) kept the cells off the M5 columns at x 82.38 and 87.78 um there, and the
overflow moved inward to the next columns with cells beside them (x 98.58,
103.98 and 120.18 um). With each M5 strap column holding one net's via stacks
in place of two (P22k), the overflow stayed at the strap columns beside the
pins (x 84.48 and 87.78 um).

P22b was taken through detailed routing. It routed with no violation, and its
hold slack was +5.9 ps, but its setup slack was +21.7 ps against +43.1 ps in
P21, on the seed and hit ingress registers, whose placement had changed. Its
repair on global routes also ended with 94 tracks over, against 56. P22h, the
same region with the M7 straps moved, also routed with no violation, at
+50.4 ps of setup and +3.9 ps of hold. The two runs differ by 29 ps of setup,
so one placement of each change does not show how a change moves the final
slack.

3 Result
========

No trial reached a first global route without overflow, and none was taken.
P22b lowered the first route's overflow from 12 to 7 tracks, but it halved the
final setup margin and raised the overflow after the repair. P22h gave the
best figures of all, but its grid change has no reason of its own (P22g), and
taking it for one good placement would be a choice of draw. The signed-off
layout P21 stands. The remaining overflow lies where the tiles' broadcast
wires enter the spine, and in every run but P22a at an M5 strap column where
cells stand beside the wires. In P21 every 12 um of an M5 strap column holds
45 via stacks from the straps down to the M2 rails, with 90 landing shapes on
M4 and 90 on M3, and the columns between the straps hold none, as a count of
the grid's vias in the database showed (x 87.78, 93.18 and 98.58 um against 90
um, y 160 to 172 um). The router's own capacity per edge was not read out. No
grid without those stacks was tried, since the rails' drop rests on them (tile
run S10). The missed target stays listed in the README and in the list of open
items (signoff/pending) with the figure of P21.
