=====================================================
Runs N7 and N8: Derivative Top, First-route Overflow
=====================================================

The derivative top's first global route ends over the adjusted capacity in
runs N5 (6 tracks) and N6 (10 tracks), which the flow gate fails and
``signoff/pending`` lists. This record gives what the N6 route was read for
and two trials, each judged at the first global route. Neither was kept:
the layout of the commit stays N6.

1 Where the tracks run out (N6)
===============================

N6's first route (``5_1_grt.log``) ends with 10 gcell edges, each one track
over its adjusted capacity of 29 to 31 vertical tracks, and all with free
tracks left; 3.7% of the die is above 100% of what detailed routing can
fill. The edges lie beside the spine's edges: east at x 165 to 176 um, y 94
to 96 um (the south end of tile 10's broadcast pins, just north of the
result SRAMs), and west at x 118 to 131 um, y 126 to 129 um and at y 196 um
(tile 4's and tile 3's other pins). Of the 260 nets through them, 128 reach
a tile pin, most of them a broadcast bit's chain of repair buffers
(``rebuffer*``) that runs up and down the column beside the tiles' pins;
most of the others join logic and registers of the collapse
(``bank_data``, ``gather_q_data``) placed beside the same edge.

The route guides were counted across three horizontal cuts, on the vertical
layers M3, M5 and M7, in 4 um bins from the west column's edge (x 118.9 um)
to the east column's (x 176.1 um):

=======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Cut y    120    124    128    132    136    140    144    148    152    156    160    164    168    172
=======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
95.0     226    191    205    201    118    69     47     47     75     204    236    261    211    232
127.5    229    209    213    242    168    166    146    154    206    181    197    204    193    219
196.3    224    191    181    172    159    169    146    169    181    177    184    169    176    205
=======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

A bin holds about 210 tracks after the adjustments. Both edges are full,
while the spine's middle has tracks to spare (at y 95 um the middle is the
result SRAMs, where only M5 and M7 pass). M7 over the tiles is nearly empty
(3 to 7 guides in the first bin over each column), because a wire can reach
it only from the spine: the tiles block M1 to M6, so no horizontal layer
leads over them. Each column's buses to its six tiles (the 229 broadcast
and 65 frame bits, every cycle) therefore take the vertical tracks of the
spine's edge for the whole column, and the cells beside the pins use the
same tracks.

2 Trials
========

Both trials started from N6's floorplan inputs in a scratch checkout, with
8 threads.

N7, tile pin bands of 31 um in place of 21 um. The tile's pins spread over
62 of its 70.7 um edge (a ``TILE_PIN_BAND`` setting read by the tile's pin
script), so that the cells that the pins pull to the spine's edge spread
too. The tile was laid out again (worst setup +23.1 ps in its flow). The
top's first route ended 7 tracks over, now at the east channel's mouth
beside the result SRAMs (x 160.7 um, y 70.7 um), and its wire length fell
from 1,331,886 to 1,289,955 um; but setup on global routes went from
-21.6 ps to -46.5 ps before repair and -46.0 ps after it, worst at tile 6's
broadcast pins. The trial also found a weakness of the limit repair on
global routes (``tools/grt_limits.tcl``): for 9 slew misses it added 28,715
buffers, the incremental route passed, and the trial was kept, with setup
at -472.3 ps. A version that also takes the repair back when the worst
setup slack ends worse was tried in N7 and undid it; it is not committed,
since no committed layout reaches that repair (N6 has no limit miss on
global routes).

N8, keep-outs along the column edges. Soft blockages 6 um wide along both
of the spine's edges, from the core's south edge to the input SRAM block,
keep the global placer's logic in the spine's middle, where section 1
found tracks to spare. The first route ended 3 tracks over, now in the
spine's middle (x 142.5 um, y 183.5 um). Setup on global routes was
-57.2 ps before repair and -40.7 ps after it (worst at a clock gate's enable
and at the tiles' scan inputs), and the repair's own reroute ended 11
tracks over. Routed to the end, N8 has no routing violation and a worst
setup slack of -11.6 ps in the flow (TNS -313 ps), against N6's +20.4 ps.

=====  ===============================  ========  ==============  ===========
Run    Change from N6                   Overflow  Setup at        Setup after
                                        (first)   global route    routing
=====  ===============================  ========  ==============  ===========
N6     none (commit c7397da)            10        -19.7           +20.4
N7     tile pin bands 31 um             7         -46.0           not routed
N8     6 um keep-outs at column edges   3         -40.7           -11.6
=====  ===============================  ========  ==============  ===========

Setup is in ps at the slow corner in the flow, after the repair on global
routes. Neither trial closes the overflow, and each costs the setup margin
that N6 has; the overflow stays open on N6. What would remove the cause,
and was not tried: a column bus that leaves the spine's edges (repeaters
placed in the middle of the spine, with horizontal stubs on M4 and M6 to
each tile's pins), or tracks over the tiles that the spine can reach.
