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
specification.

2 Clocks
========

``core_clk`` enters at the midpoint of the north edge and ``fab_clk`` at the south
edge. The two clocks are asynchronous. The insertion delay of ``core_clk`` from its
pin to any register or SRAM inside the fitter is at most 650 ps at the slow corner.
The neighbours that exchange data with the fitter on ``core_clk`` (the matcher and
hit router in the west, the correlator in the east) must balance their own clock
trees to the fitter's mean insertion delay, which the Liberty view of each release
states. The port budgets below count from that mean arrival.

The port budgets are given in the following table, in mode ``func``.

============  =====  ========  ===========  ============  ====================================
Interface     Side   Clock     Input delay  Output delay  Reason
============  =====  ========  ===========  ============  ====================================
``s_seed_*``  West   core_clk  390 ps       390 ps        sender across the die (55%)
``s_hit_*``   West   core_clk  390 ps       390 ps        sender across the die (55%)
``m_res_*``   East   core_clk  284 ps       284 ps        abutting correlator (40%)
``ahb_*``     South  fab_clk   900 ps       900 ps        register bus (45%)
============  =====  ========  ===========  ============  ====================================

In mode ``shift`` both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` held
at 1.

3 Resets and start-up
=====================

Each reset is asserted asynchronously and released synchronously inside the
fitter. A port reacts to a reset only on a clock edge, two to four cycles after the
reset pin changes. The following sequence is expected at power-up:

1. Assert ``core_rst_n`` and ``fab_rst_n`` with both clocks running.
2. Release ``fab_rst_n``, then ``core_rst_n``.
3. Write ``INIT_CPP`` and the ten layer blocks.
4. Write ``CTRL.run`` = 1.

``core_rst_n`` should also reset the seed and hit senders, so that their track tags
restart together. The fitter does not depend on it, because it pairs seeds with hit
packets by tag and discards the older of two unequal heads, but tracks in flight
when the reset asserts are lost.

To change the configuration, clear ``CTRL.run``, wait until ``STATUS.idle`` reads 1,
write the registers and set ``run`` again. A configuration write while the fitter is
not idle ends with an AHB ERROR response and changes nothing.

4 Streams
=========

Seeds and hit packets carry an 8-bit track tag that counts up by one per track,
modulo 256, in the same order on both streams. Results leave in the order in which
the tracks started, with the seed's tag. The fitter sustains one track every 60
``core_clk`` cycles while tracks wait, which is 23.5 M tracks/s at 709 ps. The
result stream may be held off, and the fitter then stalls its loop once its result
buffer of 64 tracks is nearly full, without losing a result.

5 Physical views
================

Each release delivers the views below for the top and the tile.

==============  ==============================================
View            Content
==============  ==============================================
GDS             layout, with the tiles and SRAMs merged in
LEF             abstract, pins and obstructions
Liberty         timing model at SS and at FF, one file each
Netlist         Verilog of the routed design
SPEF            parasitics of the routed design
SDC             constraints of each mode
==============  ==============================================

The top routes signals on M1 to M7. M8 and M9 carry the power mesh, and the supply
is taken from bumps on M9, including bumps directly over the input SRAM block. The
static drop inside the fitter is budgeted at 2.5% in the top's grid and 0.5% inside
a tile, within the chip's 3% per rail.
