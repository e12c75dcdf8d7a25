.. ===========================================================================
.. interface.rst : ports, buses, packets and registers
.. ===========================================================================

==========================================
Hornbeam-GSF Interface
==========================================

1 Top-level ports
=================

The top ``gsf_fitter`` has the ports below. Every stream follows AXI4-Stream: a beat
is transferred on a rising edge of ``core_clk`` where ``tvalid`` and ``tready`` are
both high. The register bus follows AHB-Lite on ``fab_clk``. ``N_TILES`` (6, 8, 10 or
12, default 6) is the only parameter.

=====================  =====  =========  ========  ====================================
Port                   Dir    Width      Clock     Function
=====================  =====  =========  ========  ====================================
``core_clk``           in     1                    core clock, 709 ps
``core_rst_n``         in     1          async     core reset, active low
``fab_clk``            in     1                    register bus clock, 2000 ps
``fab_rst_n``          in     1          async     register bus reset, active low
``s_seed_tvalid``      in     1          core_clk  seed stream
``s_seed_tready``      out    1          core_clk
``s_seed_tdata``       in     64         core_clk
``s_hit_tvalid``       in     1          core_clk  hit stream
``s_hit_tready``       out    1          core_clk
``s_hit_tdata``        in     128        core_clk
``s_hit_tlast``        in     1          core_clk
``m_res_tvalid``       out    1          core_clk  result stream
``m_res_tready``       in     1          core_clk
``m_res_tdata``        out    128        core_clk
``m_res_tlast``        out    1          core_clk
``ahb_hsel``           in     1          fab_clk   AHB-Lite slave
``ahb_haddr``          in     12         fab_clk
``ahb_htrans``         in     2          fab_clk
``ahb_hwrite``         in     1          fab_clk
``ahb_hsize``          in     3          fab_clk
``ahb_hwdata``         in     32         fab_clk
``ahb_hready``         in     1          fab_clk
``ahb_hreadyout``      out    1          fab_clk
``ahb_hresp``          out    1          fab_clk
``ahb_hrdata``         out    32         fab_clk
``scan_en``            in     1                    scan shift enable
``test_mode``          in     1                    test mode, clock gates open
``scan_in``            in     9                    chains 0 to 7 on core_clk, 8 on fab_clk
``scan_out``           out    9
=====================  =====  =========  ========  ====================================

2 Stream formats
================

2.1 Seed
--------

Each seed beat is one seed. The seed word has the fields below.

========  =======  ===========================================
Bits      Field    Content
========  =======  ===========================================
63:56     tag      track sequence number, modulo 256
55:38     k        seed curvature, ``k`` format
37:20     phi      seed azimuth, ``phi`` format
19:2      ckk      seed curvature variance, ``ckk`` format
1:0       (zero)   ignored
========  =======  ===========================================

2.2 Hit packet
--------------

A hit packet is three beats, with ``s_hit_tlast`` on the third. Beat ``b`` carries
the hits of layers ``4b`` to ``4b + 3`` as 32-bit words, the word of layer ``4b + i``
in bits ``32i + 31`` to ``32i``. The words of layers 10 and 11 are ignored.

========  =======  ==================================================
Bits      Field    Content
========  =======  ==================================================
31        first    1 in word 0 of beat 0 only, marking a packet's first beat
30:26     (zero)   ignored
25:18     tag      track sequence number, read from layer 0 only
17:0      phi      hit azimuth, ``phi`` format
========  =======  ==================================================

The ingress keeps a packet only if it is exactly three beats, the first with
``first`` set and the third with ``tlast``. Otherwise the following rules apply,
and every beat that is transferred but not kept counts in ``CNT_HIT_DROP``. A
beat with ``first`` set starts a new packet in any position.

* A beat without ``first`` outside a packet is dropped. This is how the ingress
  finds the next packet after a reset.
* A beat with ``first`` inside a packet drops the beats received so far and starts
  a new packet.
* ``tlast`` on the first or second beat drops the packet.
* A third beat without ``tlast`` drops the packet, and the ingress then drops beats
  until the next beat with ``first``.

2.3 Tag pairing
---------------

Seeds and kept hit packets wait in two rings of 256 slots. When both rings have a
head, their tags are compared. Equal tags make a track that can start. Otherwise the
older head is discarded and counted in ``CNT_UNPAIRED``. The seed is older when
``(hit_tag - seed_tag) mod 256`` is between 1 and 127, and the hit packet is older
otherwise. Only the tracks cut by a reset are lost this way.

2.4 Result
----------

Each track gives two result beats, with ``m_res_tlast`` on the second. Results are
sent in the order in which the tracks started.

=======  ========  ===========  ==========================================
Beat     Bits      Field        Content
=======  ========  ===========  ==========================================
0        127:120   tag          the seed's tag
0        119:116   dominant     tile index of the dominant component
0        115       underflow    1 if any layer of the track underflowed
0        114:108   (zero)
0        107:90    mean_k       mixture mean curvature
0        89:72     mean_phi     mixture mean azimuth
0        71:54     cov_kk       mixture covariance
0        53:36     cov_kp
0        35:18     cov_pp
0        17:0      (zero)
1        127:106   (zero)
1        105:0     component    the dominant component word
=======  ========  ===========  ==========================================

3 Tile ports
============

The tile ``gsf_tile`` has the ports below, all on ``core_clk``. Every input is
captured by a register without logic in front of it, and every output comes from a
register.

=====================  =====  =====  ==============================================
Port                   Dir    Width  Function
=====================  =====  =====  ==============================================
``core_clk``           in     1      core clock
``core_rst_n``         in     1      synchronous reset, active low, from the top
``tile_index``         in     4      tied per instance, 0 to N - 1
``stall_in``           in     1      the top's stall decision ``stall_q``
``frame_start``        in     1      first beat of a frame
``frame_data``         in     64     frame beat
``bcast_valid``        in     1      re-broadcast beat
``bcast_last``         in     1      the track-layer is the tenth
``bcast_position``     in     4      position of the track-layer
``bcast_rank``         in     10     rank tags, lane ``l`` in bits ``5l + 4`` to ``5l``
``bcast_child``        in     212    children, lane ``l`` in bits ``106l + 105`` to ``106l``
``gather_valid``       out    1      gather beat
``gather_merged``      out    1      the beat is a merged component after layer 9
``gather_data``        out    106    child or merged component word
``gather_position``    out    4      position of the gather beat
``gather_last``        out    1      the track-layer is the tenth
``scan_en``            in     1      scan shift enable
``test_mode``          in     1      test mode
``scan_in``            in     4      scan chains
``scan_out``           out    4
=====================  =====  =====  ==============================================

3.1 Frame
---------

A frame is six beats on ``frame_data``, the first marked by ``frame_start``, the
others in the five following cycles that are not held by the stall. Beat 5 is zero.

=====  ========  ==========  ===========================================
Beat   Bits      Field       Content
=====  ========  ==========  ===========================================
0      63        active      the position holds a track
0      62        start       the track starts at this layer (layer 0)
0      61:58     position    0 to 11
0      57:54     layer       0 to 9
0      53:36     hit         hit azimuth ``m``
0      35:20     V           hit variance of the layer
0      19:4      D           propagation distance of the layer
0      3:0       (zero)
1      63:48     a0          mixture weight, child 0
1      47:32     f0          energy-loss factor, child 0
1      31:16     q0          added variance, child 0
1      15:0      a1          mixture weight, child 1
2      63:48     f1          energy-loss factor, child 1
2      47:32     q1          added variance, child 1
2      31:0      (zero)
3      63:46     seed_k      seed curvature, at a start
3      45:28     seed_phi    seed azimuth
3      27:10     seed_ckk    seed curvature variance
3      9:0       (zero)
4      63:46     seed_ckp    zero
4      45:28     seed_cpp    ``INIT_CPP``
4      27:0      (zero)
=====  ========  ==========  ===========================================

Frames for position ``p`` follow every 72 cycles. A frame with ``active`` clear
produces no children.

3.2 Gather
----------

For each active frame the tile sends child 0 and then child 1 in two consecutive
cycles that are not held by the stall, with ``gather_valid`` set and
``gather_merged`` clear. After the merge of the tenth layer it sends the merged
component with ``gather_valid`` and ``gather_merged`` set, in a cycle in which it
sends no child. All tiles send in the same cycles.

3.3 Re-broadcast
----------------

For each track-layer the collapse sends 2N/4 beats (3 for N = 6, as built) in consecutive
cycles that are not held by the stall. Beat ``c`` carries the children of ranks
``2c`` and ``2c + 1`` in lanes 0 and 1 and those of ranks ``N + 2c`` and
``N + 2c + 1`` in lanes 2 and 3, each with its normalized weight and rank tag.
The top connects the tiles of the west column (``tile_index`` 0 to N/2 - 1) to
lanes 0 and 1 and those of the east column to lanes 2 and 3, as the tile's
lanes 0 and 1. Tile ``j`` takes the children of ranks ``2j`` and ``2j + 1``,
which come in beat ``j mod N/2`` on its two lanes, merges them and writes the
result to its store at ``bcast_position``.

3.4 Stall
---------

The top's decision register ``stall_q`` is set in cycle ``c``. The tile's input
register holds it in cycle ``c + 1``, and every other tile register holds its value
in cycle ``c + 2``. The top's loop registers hold in the same cycle.

4 Registers
===========

The registers are 32 bits wide, at word addresses on ``ahb_haddr``. Only word
accesses (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) are accepted.

==============  =============  ======  ========================================================================
Address         Name           Access  Content
==============  =============  ======  ========================================================================
0x000           CTRL           RW      bit 0 ``run``, and bit 1, which clears every counter when written with 1 and reads 0
0x004           STATUS         RO      bit 0 ``idle``, bit 1 ``run``
0x008           INIT_CPP       RW      bits 17:0, initial ``cpp`` of every seed
0x00C           TILES          RO      bits 3:0, ``N_TILES``
0x010           CNT_TRACKS     RO      results written to the result buffer
0x014           CNT_STALL      RO      cycles with ``stall_q`` set
0x018           CNT_HIT_DROP   RO      hit beats transferred but not kept
0x01C           CNT_UNPAIRED   RO      seeds and hit packets discarded by the tag check
0x020           CNT_REFUSED    RO      configuration writes refused
0x024           CNT_UNDERFLOW  RO      track-layers in which every child underflowed
0x100 + 0x20 l  LAYER l        RW      layer ``l`` (0 to 9), eight registers below
==============  =============  ======  ========================================================================

Each layer block holds eight 16-bit registers in bits 15:0, in the order of the
following table.

======  ======  ==============================
Offset  Name    Field
======  ======  ==============================
0x00    DR      ``D``
0x04    HITVAR  ``V``
0x08    A0      ``a`` of child 0
0x0C    F0      ``f`` of child 0
0x10    Q0      ``q`` of child 0
0x14    A1      ``a`` of child 1
0x18    F1      ``f`` of child 1
0x1C    Q1      ``q`` of child 1
======  ======  ==============================

Counters are 32 bits, saturate at their largest value, and are cleared by the core
reset and by ``CTRL`` bit 1. Every register reads zero in its unused bits, and every
register is zero after a core reset.

4.1 Responses
-------------

Each access is carried to the core with a handshake and ends with OKAY or with
the two-cycle AHB ERROR response. The slave holds ``ahb_hreadyout`` low while it
waits for the core. An access ends with ERROR when:

* the address is not in the table, or the size or alignment is not a word;
* it writes a read-only register;
* it writes ``INIT_CPP`` or a layer register while the fitter is not idle, in which
  case the register keeps its value and ``CNT_REFUSED`` counts one (only a word
  write is counted);
* the core is in reset. An access that finds the core in reset waits up to eight
  ``fab_clk`` cycles for it and then ends with ERROR, so one that begins in the
  last cycles of a core reset can be carried out after it;
* a fab reset cuts it (section 5).

The fitter is idle when ``run`` is clear, no position holds a track and the result
unit holds no result that it has not written. ``CTRL`` can be written at any time.

5 Resets
========

``core_rst_n`` and ``fab_rst_n`` are asserted asynchronously and released
synchronously. Each passes a reset synchronizer and then plain registers of its
clock, so the ports change only on a clock edge. A port gate is set on the first
edge after the pin falls, one edge ahead of the reset of the logic behind the
port, and is cleared on the same edge as that reset.

The following table gives the edges at which the ports follow each reset. Edges
are counted from the first rising edge of the pin's clock after the pin changes
(edge 1). After the release, edge 1 is the first edge at which the synchronizer
sees the pin high, which can be one edge later than the first edge after the pin
rises. A port that is low from edge 2 is still sampled with its value from before
the fall at edge 1.

==============  ==================================  ==============  ===============================================
Pin             Ports                               Low from edge   After the release
==============  ==================================  ==============  ===============================================
``fab_rst_n``   ``ahb_hreadyout``, ``ahb_hresp``    2, or 3 after   ``ahb_hreadyout`` high from edge 6, or the ERROR
                                                    an ERROR        response at edges 6 and 7 for an access that the
                                                    response that   reset cut
                                                    ends at edge 2
``core_rst_n``  west ``tready``, ``m_res_tvalid``   2               gate cleared on edge 4. The ports stay low until
                                                                    ``run`` is set and a result is ready.
==============  ==================================  ==============  ===============================================

A core reset alone clears the scheduler, the rings, the collapse, the tiles, the
result buffer and every register, including ``run`` and the layer tables. While it
lasts, every register access ends with ERROR as section 4.1 gives. Tracks in
flight are lost, and a packet cut by the reset is dropped up to the next beat with
``first``. The AHB request that was pending when the core reset began is never
carried out afterwards, because the core side accepts a request only after it has
seen the request line low.

A fab reset alone resets only the AHB slave and its half of the handshake. The core
keeps running and keeps its configuration. The reset lasts from edge 1 after
``fab_rst_n`` falls until ``ahb_hreadyout`` rises again, and no transfer is
accepted from edge 2. An access that the reset cuts ends with the two-cycle ERROR
response when the reset ends, at edges 6 and 7 after the release. Such an access is
one whose data phase has not ended by edge 1, one taken at edge 1, and one that a
bus with several slaves hands the fitter during the reset, where ``ahb_hready``
comes from another slave. A write taken before edge 1 can have been carried out,
and a write taken at edge 1 or later is not. An access already on
the bus at the ``fab_clk`` edge at which ``ahb_hreadyout`` rises ends with ERROR.
One presented after that edge is carried out.

An ERROR response is never cut between its two cycles. One whose first cycle is
sampled at edge 1 is completed at edge 2, with ``ahb_hreadyout`` and ``ahb_hresp``
high, and that access ends there. Where ``ahb_hready`` follows ``ahb_hreadyout``,
the bus hands the fitter its next address phase at edge 2. A transfer addressed
to the fitter in that address phase is one handed over during the reset, and ends
with ERROR after the release. Every other response, an ERROR response that the
slave enters on edge 1 included, is withheld during the reset, with both ports low
from edge 2, and its access ends with ERROR after the release.

The slave records whether a data phase addressed to it is in progress, from
``ahb_hready`` and its own address phase, and keeps that record through a fab
reset. The record has no reset of its own, so ``ahb_hready`` must be high on some
``fab_clk`` edge with no transfer addressed to the fitter before ``fab_rst_n`` is
first released, and during every fab reset in which the master is reset too, as
an AHB-Lite interconnect gives after its own reset.

6 Conflicts
===========

Where two requests meet on one resource the outcome is given in the table below.

=========================================  =================================================
Case                                       Outcome
=========================================  =================================================
Scheduler read and ingress write on an     The read wins. The ingress holds ``tready`` low for
input SRAM in one cycle                    that cycle and writes in the next.
Result write and egress read on the        The write wins. The egress reads in a free cycle,
result SRAM in one cycle                   behind a two-word skid buffer.
A stall during an SRAM read                The read data is captured in a holding register
                                           and used when the stall ends.
A result write held by a stall             Does not occupy the port.
Configuration write while not idle         ERROR, counted, register unchanged.
Register access during a core reset        ERROR after up to eight ``fab_clk`` cycles.
                                           One that begins in the last cycles of the
                                           reset can be carried out after it.
First access after a core reset ends       Carried out normally.
Access during a fab reset                  Not accepted from edge 2 after the fall.
                                           One cut by the reset, taken at edge 1 or
                                           handed to the fitter during it ends with
                                           ERROR.
ERROR response at a fab reset              Completed at edge 2 if its first cycle is
                                           sampled at edge 1. Otherwise withheld, and
                                           the access ends with ERROR after the
                                           release.
First access after a fab reset ends        ERROR if already on the bus at the edge at
                                           which ``ahb_hreadyout`` rises. Carried out
                                           if presented after that edge.
Counter clear and a counted event in the   The clear wins and the event is not counted.
same cycle
Seed and hit packet with unequal tags      The older is discarded and counted.
Hit packet with a missing or early         Dropped and counted per beat.
``tlast``
=========================================  =================================================
