.. ===========================================================================
.. top_first_route.rst : first routes of the fitter top
.. ===========================================================================

==============================
Run P1 to P4: Top First Route
==============================

The top was placed with six tiles, the 13 SRAMs and the spine of the floorplan
scripts, and taken through global routing. In run P1 the tiles had all their
pins on M4. Global routing failed with a total overflow of 48,277, all of it at
the tiles' pin edges, where some 640 pins a tile enter on one horizontal layer:

::

   [ERROR GRT-0232] Routing congestion too high.
   violation type: Horizontal congestion
     comment: capacity:0 usage:24 congestion:24
     bbox = (79.8000, 221.7300) - (80.3700, 222.3000)

The tile pins were spread over M4 and M6, clear of the M6 straps, and the 106-bit
pin groups were dropped because they no longer fit between straps. Run P2 then
overflowed by 4,401 in total. The remaining overflow came from the repair step on
global routes, which rerouted every net and reached 248% track usage. With that
repair skipped, run P3 routed globally with no overflow, at -32.7 ps of setup and
-14.0 ps of hold. Detailed routing left no router violations, and the routed
repair of run P4 reached +5.8 ps of setup and +5.1 ps of hold.

Run P4 is not closed. About 2,100 pins are over their slew or capacitance limits,
the flow reads a setup skew of about 260 ps, and the top's clock structure (SRAMs
on the register tree, the top's registers balanced to the tiles' registers) is not
built yet. A flat timing run across the hierarchy on a stand-in of P4 found the
re-broadcast bus 9.4 ps short at SS, from a collapse register clocked at 343 ps
behind ten tree levels to a tile register clocked at 307 ps.
