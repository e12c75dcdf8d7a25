.. ===========================================================================
.. n12_top_first_layout.rst : derivative top, floorplan and first layout
.. ===========================================================================

==========================================================
Runs N0a to N0c and N1: Derivative Top, First Layout
==========================================================

1 Floorplan
===========

The derivative top ``gsf_fitter_n12`` is drawn by
``flow/gsf_fitter_n12/floorplan.py`` from the derivative tile's outline
(117.828 x 70.740 um), N = 12 and the top region's cell area. Runs N0a to N0c
were trials on a scratch copy of the top RTL with ``N_TILES`` set to 12,
before the defines and the four stall copies were in the RTL. N1 is the first
run on the RTL of commit becd5fc, taken to the first global route with a
cell area of 11,800 um2 (the plan's estimate). Its figures are listed below.

===========================  ==================================================
Item                         N1 (um)
===========================  ==================================================
Die                          295.272 x 472.500 (1.6002)
Core                         1.080 1.080 294.192 471.420
Spine                        118.908 to 176.364, 57.456 wide (57.41 by area)
West gaps                    11.820, 8.556, 8.556, 8.364, 8.364
East gaps                    9.132 each
West channel (gap 0)         388.692 to 400.512
East channel (gap 4)         71.892 to 81.024
Input SRAM block             127.764 296.448 167.468 471.408 (39.70 x 174.96)
Crossing gap                 386.640 to 429.408
Strips                       8.856, beside tiles 0 to 2 and 6 to 8
Result SRAMs                 stacked at x 139.266, y 51.744 and 79.536 (MY)
===========================  ==================================================

The strips carry, at the block's south edge, the 296 nets that every tile
of a column shares, 117 nets of each of the three tiles beside the block, one
stall net and the outer SRAM columns' 287 pins, 937 nets against 1,048
tracks (the strip's M3, M5 and M7 and half the block's M5 and M7, less
straps and the global router's reserve).

2 North End and Result SRAMs
============================

The trials were judged at the first global route. The congestion reports'
overflowing edges were sorted by region of the floorplan.

=====  ====================================  ========  =============================================
Run    Change                                Overflow  Where
=====  ====================================  ========  =============================================
N0a    result SRAMs side by side on the      641       459 at y 60 to 80 around the result SRAMs,
       east channel, crossing gap 29 um                 136 over the middle SRAM row and west strip
N0b    result SRAMs stacked, as released     106       all at y 340 to 400, over the middle SRAM row
                                                        and in the west strip
N0c    crossing gap down past the west       29        13 over the SRAM block, 7 in the west strip,
       channel (42.77 um)                               5 by the result SRAMs
N1     N0c on the RTL at N = 12              12        8 in the west strip at y 360, 4 in the spine
=====  ====================================  ========  =============================================

Side by side, the two result SRAMs covered 37 of the spine's 57 um at the
south tiles' height, and the vertical nets of tiles 5 and 11 overflowed on M3
beside them. Stacked, they leave 20 um strips. The overflow of N0b lay where
the ingress enters the spine: 57 of the nets on those edges were
``u_hit_in.beat_data_q`` and 17 ``u_seed_in.beat_data_q``, crossing the middle
SRAM row on M6 to reach the other SRAM columns. The crossing gap under the
north row now reaches 2 um below the west channel, so that these nets cross
the spine with every horizontal layer free. The block then faces tile 2's
pin band by 1 um, and the strips carry that tile's nets as well.

3 Stream Ports and Stall Copies
===============================

After global placement, ``place_ports.tcl`` moves the cells between each
stream port and its first or last register to the outer end of the channel
that the stream crosses (N1: 199 registers and 323 buffers and gates within
28.0 um of the west edge, 132 registers and 480 cells within 34.1 um of the
east edge), and each stall copy to the middle of its three tiles' stall
pins. ``place_channels.tcl`` keeps them there. The one register that serves
both sides, ``u_core_reset_sync.port_reset``, which gates every stream's
ready and valid, stays where the placer puts it.

The port paths of N1 are listed below, with ideal clocks at the first
placement and with the built tree on the first global route (placement
parasitics, slow corner, ps).

==========================================  =========  ============  ==================================
Port group                                  Placement  Global route  Worst start
==========================================  =========  ============  ==================================
``s_seed_tdata``, ``s_seed_tvalid``         +112.2     +28.9         port
``s_hit_tdata``, ``_tvalid``, ``_tlast``    +109.9     +28.2         port
``m_res_tready``                            +177.7     +45.4         port
``m_res_tdata``, ``m_res_tlast``            +131.8     +143.5        ``u_result.out_q``
``s_seed_tready``                           +25.6      +2.1          ``u_core_reset_sync.port_reset``
``s_hit_tready``                            +29.8      +0.4          ``u_core_reset_sync.port_reset``
``m_res_tvalid``                            -34.3      -35.6         ``u_core_reset_sync.port_reset``
==========================================  =========  ============  ==================================

The input paths lose about 80 ps between placement and global route to the
hold buffers in front of their registers, as in release 1.0 (+29.1 ps on
``s_hit_tdata[61]``). Every stall copy meets its paths with at least 63.7 ps
on the first global route (into copy 0), and 194 ps to its tiles.

4 Timing and Clock of N1
========================

The stage reports of N1 are listed below (slow corner, ps).

=========================  ========  ========  ======  ========
Stage                      WNS       TNS       Hold    Overflow
=========================  ========  ========  ======  ========
Placement, before repair   -777.0    -49,456   \-      \-
Clock tree, after repair   -117.4    -20,208   +1.4    \-
First global route         -116.4    \-        -5.7    12
After the routed repair    -76.6     -3,594    +2.2    \-
=========================  ========  ========  ======  ========

The worst paths all start at ``u_core_reset_sync.port_reset``, placed at
(145.0, 390.2) um by the west channel. Its inverted net feeds the reset
gates of both stream ends, 600 um apart, and the repair buffered it as one
chain:

::

   u_core_reset_sync.port_reset$_DFF_P_/QN   485.9
   8 x BUFx12f, _061292_ (INVx8), 7 x BUFx12f 1006.5
   u_hit_in.beat_valid_q$_SDFF_PP0_/D        1163.8   slack -78.9
   m_res_tvalid (output)                      813.4   slack -35.6

The next endpoints are ``u_seed_in.open_q`` (-75.4), ``u_hit_in.open_q``
(-74.3), ``u_seed_in.beat_valid_q`` (-72.9) and two clock gates of the
ingress (-44.8, -30.9), all behind the same net. The top's own logic follows
at -21.9 ps (``u_result_calc.select_q[0]``). In the flow's constraints, where
``scan_en`` is left free, its paths to the register bus's scan enables miss
the bound of the fab to core crossing by 53.3 ps; sign-off holds ``scan_en``
constant in both modes.

The clock reaches the top's registers at 413 to 434 ps and the tiles' clock
pins at 248 to 255 ps (about 440 ps at their registers) on placement
parasitics, and the SRAMs at 432 to 449 ps, so the insertion delay is about
450 ps against 650.

5 Open
======

N1 was not taken to detailed routing: the first global route ends 12 tracks
over and setup misses by 76.6 ps. The reset gate of the stream ports cannot
stand at both ends from one register. The placed cell area of N1
(11,738 um2, region 61.6% full) replaces the plan's estimate in the
floorplan script, which moves the spine to 57.24 um. Not yet checked: the
fast corner, the routed clock skew, drop and any routed figure.
