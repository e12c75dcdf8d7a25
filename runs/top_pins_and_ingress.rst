.. ===========================================================================
.. top_pins_and_ingress.rst : top overflow and stream ingress timing
.. ===========================================================================

=======================================================
Runs P6 to P9: Tile Pin Bands and Stream Ingress Timing
=======================================================

1 Cause
=======

After run P5 the top's global route still ended 3,853 tracks over the router's
adjusted capacity, on M6, M3, M5 and M7, although detailed routing was clean.
The congestion map put the overflow beside the south row of input SRAMs
(y 199 to 241 um). The tile's pins had been spread by the pin placer, which put
the 424 ``bcast_child`` pins at tile y 87.7 to 106.4 um, the tile's north end.
For the middle tiles (1 and 4) that is y 207 to 226 um in the top, beside the
south SRAM row, and the repair's buffer trees of the broadcast crossed the spine
over the SRAM block, where only M5 to M7 are free.

The placed setup paths worst in P5 and in the trials ran from the west stream
inputs (``s_seed_tvalid``, ``s_hit_tvalid``) to the ready registers: 390 ps of
input budget, about 120 ps of wire across the west tile column, and five levels
of logic. These were -39.2 ps (P5) and -44.4 ps (P7).

2 Runs
======

The trials ran the top to global route on the same tile netlist. Overflow is
the first global route's total over adjusted capacity.

=====  ============================================  ========  ===============  ================
Run    Change                                        Overflow  Placed WNS (ps)  After GRT repair
=====  ============================================  ========  ===============  ================
P5     reference                                     3,853     -39.2            +23.3 (final)
P6     spine widened to 56.05 um alone               3,054     \-               \-
P7a    tile broadcast pins at the south end          3,191     \-               \-
P7     tile broadcast pins below the clock           292       -44.4            stopped
P8     P7 and ready decision registered (adder)      204       -279.6           +29.5 / +5.6
P9     P8 with the beat selecting two compares       472       -40.6            +3.8 / +5.0
=====  ============================================  ========  ===============  ================

P7 and P8 first stopped in the limit repair after global route: for one or two
slew misses, the router's repair added 20,761 cells (in P8) for aims of its own,
and the incremental route failed (GRT-0232). The repair now runs as a trial that
is taken back when routing fails, and the limit goes to the routed repair. In
P8 and P9 it was taken back, and no limit was broken after the timing repair.

P8's ready change moved the late inputs into registers but left the beat in
flight rippling through the adder of the slot count, and the placer spread the
path: -279.6 ps from ``u_seed_in.beat_valid_q`` to ``last_slot_q``. P9 lets the
beat select between two compares of the slot count instead.

3 Result
========

P9 is the layout of commit b0b2ee2. Its first global route has 472 tracks over
on 454 gcell edges, each with free tracks, and the tightest area is at tile 0's
pins in the west strip (107% at 84.4, 247.4 um). Its placed paths before repair
are led by ``u_scheduler.frame_data_q`` (the frame beat multiplexer, wire-bound
after the placer moved the register towards the tile pins) and the stream
ready output ``s_seed_tready``, which is now decoded from three registers. The
repair at global route brings setup to +3.8 ps and hold to +5.0 ps.

The placed WNS of -40.6 ps is still outside the -35 ps that the trial asked for.
The first global route's overflow is not zero. Both stay listed.
