.. ===========================================================================
.. tile_first_layout.rst : first layouts of the component tile
.. ===========================================================================

=============================
Run T1 and T2: Tile Layout
=============================

The tile was taken from its first netlist to the final stage, at full size, with
the scan flops swapped in after the floorplan and four chains stitched after
global placement. Run T1 used the first tile netlist (32,904 cells). It routed
with no router violations but missed setup by 6.9 ps at the final stage:

::

   finish report_wns
   wns max -6.94
   tns max -29.59

The failing paths started at ``test_mode`` and ended at clock-gate enables. The
constraints then gave the test controls the same 450 ps outside the tile as the
bus inputs, which left them no room to reach the 981 inferred clock gates. The
test controls come from the top's test logic one hop away and need the same share
as a bus, so they were given 300 ps outside, with the reason written in the SDC.
A routed repair step was also added after detailed routing, aiming at 10 ps of
setup and hold margin.

Run T2 used the final tile RTL (33,503 cells in synthesis) with these changes.
The figures of both runs are compared in the following table.

=======================  =============  =============
Figure                   T1             T2
=======================  =============  =============
Cells in synthesis       32,904         33,503
Outline (um)             108.1 x 73.2   79.4 x 107.2
Setup WNS at SS (ps)     -6.9           +21.9
Hold WNS at FF (ps)      \-             +10.6
Router violations        0              0
Utilization at finish    \-             76.0%
Clock latency (ps)       \-             171 to 185
=======================  =============  =============

The outline of T2 is 0.74 as wide as it is high, so that three tiles stand in
each column beside the spine at N = 6. The final netlist of the run before T2 was
proved equal to the RTL with ``scan_en`` and ``test_mode`` held at 0; the netlist
of T2 itself has not been proved yet. The drop analysis of the flow, with its own
vectorless power of 115 mW, read 9.4 mV (1.5%) on VDD, above the tile's share of
0.5%. Sign-off's analysis at the workload's power decides this figure.
