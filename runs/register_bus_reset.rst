.. ===========================================================================
.. register_bus_reset.rst : register bus reset repair, layouts and sign-off
.. ===========================================================================

===========================================================================
Runs P27, N9, N10, S29 to S31, SN9, SN10 and C10: Register Bus Reset Repair
===========================================================================

1 Cause and repair
==================

The port gates of both clock domains followed the second plain register after
the reset synchronizer, so west ``tready``, ``m_res_tvalid`` and
``ahb_hreadyout`` were still high when the second clock edge after a reset
pin fell sampled them. At the register bus a transfer taken at that edge, one
in its data phase at the fall, and one that a bus with several slaves handed
the slave during the reset were wiped by the reset and then ended with OKAY:
reads gave 0 and writes were lost. Both monitors of the testbench checked the
ports only from the third edge, and the bench's master was reset with the
fitter, so no test judged a cut access.

Commit 0d1760e sets the port gates on the first edge after the fall and
clears them with the domain reset, resets the AHB slave with its port gate,
and gives the slave a record of its data phase that outlasts the reset, so
that every cut or handed access ends with the two-cycle ERROR response.
Commit 63c9ce4 gives the testbench an AHB-Lite interconnect with a second
slave, a master that is not reset with the fitter, and checks of every cut
access. On the RTL before the repair (commit 177a1bf) ``test=fab_reset``
fails first with::

   ERROR 2.371 ns ahb: hreadyout high at the second fab_clk edge of the register bus reset
   ERROR 72.371 ns ahb: an access cut by the register bus reset ended OKAY
   ERROR 118.371 ns: back-to-back TILES reads, read of 00c in the data phase at the fall gave 00000000, expected 00000006

and ``test=core_reset`` with ``tready high while the core is in reset``. On
the repaired RTL all twelve runs pass. The measured edges, which interface
section 5 gives, are: ``ahb_hreadyout`` low from the sample at edge 2 after
the fall, and first high at edge 6 after the release (58 resets), or with the
ERROR response at edges 6 and 7 (121 resets); the stream ports low from
edge 2 after the fall of ``core_rst_n``.

2 Layouts P27 and N9
====================

The repair changes the top's netlist only. On a new build folder, both tiles
were rebuilt at commit 177a1bf: their final DEFs equal those of T7 (MD5
8fcce863...) and TN1 (6b0e5f30...) byte for byte. ``make views`` and
``make views12`` at commit 0d1760e then laid the tops out again with the
floorplan and flow unchanged, as P27 (release 1.0, final DEF abbf03ee...) and
N9 (derivative, 8a70f5fc...). Every sign-off run below found all stages up
to date in its clone. The flow's
figures are given in the following table, against the layouts they replace.

==============================  ========  ========  ========  ========
Figure                          P26       P27       N6        N9
==============================  ========  ========  ========  ========
Setup WNS, final (ps)           +27.1     +20.5     +20.4     +20.9
Hold, final (ps)                +7.1      +7.2      +5.2      +5.1
Overflow, first global route    0         1         10        30
Router DRC violations           0         0         0         0
==============================  ========  ========  ========  ========

P27's one track over lies on a single M2 edge at the mouth of the channel
between tiles 0 and 1 on the spine's west edge (x 78.1 um, y 237.1 um,
capacity 14, usage 15), where the gcell row is partly under tile 0. P26 had
none, and placer seeds on P26 gave 0 to 2, so the figure follows placement.
N9's 30 tracks over are each one track on an edge with free tracks, 26 of
them in a band of vertical edges across the spine's east half at y 177 to
180 um beside tile 9; N6 had 10 beside the spine's edges. Both are listed in
``signoff/pending`` and open. No trial was made on either.

3 Run S29 (commit 63b7d20)
==========================

``make signoff`` in a clean clone ran the tile's whole sign-off, which
passed every check but gatesim. Every gate run from a random or all-ones
start failed at the first reset::

   FAIL  gatesim      0 of 24 items passed, 1415 s
   ERROR 2.371 ns ahb: ERROR response while no access is in its data phase

The AHB monitor read ``ahb_hresp`` at the second edge of the power-up reset,
before the slave's reset had cleared it on that edge. Commit 5f301cc judges
the response from the third edge; the check that ``ahb_hreadyout`` is low
from the second edge stays. The top's run was stopped after about eight
minutes. A partial run of the tile's gatesim then passed 24 of 24 (773 s).

4 Runs S30, S31 and C10 (commit 5f301cc)
========================================

``make signoff`` in a clean clone of commit 5f301cc, on layouts T7 (rebuilt)
and P27, ran the tile (S30), then the top (S31), then the own checks (C10)
and the floorplan check, and passed (``make signoff passed``)::

   SIGNOFF PASS gsf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=32600 die_area_um2=8315.5 power_mw=11.583 setup_slack_ns=0.028255 hold_slack_ns=0.010371
   PASS  drc          3 of 3 items passed, 3393 s     (top)
           note: the deck ran on 154 of the die's 770 windows; --seed draws others
           note: 125125 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: synth_cells=39029 die_area_um2=74878 power_mw=155.08 setup_slack_ns=0.02952 hold_slack_ns=0.006995
   SIGNOFF PASS gsf_fitter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures against the last run before the repair are given in the
following table.

==============================  ===============  ===============
Figure                          S24 (P26)        S31 (P27)
==============================  ===============  ===============
Setup, all modes (ps)           +28.9            +29.5
Hold, all modes (ps)            +7.0             +7.0
Port skew (ps)                  \-               27.2
Power, workload at TT (mW)      154.7            155.1
Static drop, M9 straps          1.15%            1.19%
Synthesized cells               \-               39,029
Top mutants surviving           29, 92           92
==============================  ===============  ===============

The tile's figures equal those of S23 on the same layout. Run C10 passed
every own check: scan shift through the tile's 4 chains (4 s) and the top's
9 chains (19 s); the four-state run (2,996 core-clock and 1,059 fab-clock
cycles); flat timing in each mode and corner, 14 to 15 s and 1.5 GB a
session, with setup at SS of +7.65 ps on the broadcast, +154.17 ps on the
gather, +206.64 ps on the stall input and +154.06 ps on the stall inside
the tiles, overall +7.27 ps (the path inside tile 1 of run A1), and hold at
FF of +18.93 ps on these paths and +7.15 ps overall; clock insertion
344.5 ps at SS and 205.6 ps at FF, skew 45.9 ps and 28.0 ps. The floorplan
check passed at both levels (top 62.1% placed, SLVT 23.2%, channels at most
11.96 um).

Not run on P27: the release bars (``make release``, last run at commit
d14f8e7 as S27 and S28), the drop fed at the bumps (run A2 on P26), and CI.

5 Runs SN9 and SN10 (commit 5f301cc)
====================================

``make signoff12`` followed in the same clone, on layouts TN1 (rebuilt) and
N9. The tile's run SN9 passed with the figures of SN7::

   SIGNOFF PASS gsf_tile_n12: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=32600 die_area_um2=8335.2 power_mw=11.226 setup_slack_ns=0.022112 hold_slack_ns=0.010339

The top's run SN10 fails its clocks check on N9, and passes every other
check (28 passed; setup +15.0 ps and hold +5.0 ps over every mode and corner,
230.1 mW, drop 1.31% at the bumps, DRC clean in 288 of 1,440 windows with
268,883 markers of the stock rule classes not judged)::

   FAIL  clocks       13 of 16 items passed, 2041 s
           fail port_skew/func/SS/core_clk: 0.037156 ns (at most 0.03545), u_seed_in.beat_data_q[49]$_DFFE_PP_/CLK at 0.3581, mean 0.3952; 10 of 341 port registers over
           fail slew/func/TT: 98.079 ps (at most 60), u_seed_in.beat_data_q[45]$_DFFE_PP_/CLK; 95 of 13705 pins over
           fail slew/shift/TT: 98.079 ps (at most 60), u_seed_in.beat_data_q[45]$_DFFE_PP_/CLK; 95 of 13705 pins over

On N6 (SN8) every item of the check passed. The level's clock hook
(``flow/gsf_fitter_n12/cts_post.tcl``) moves a port register onto a clock
branch of its own only when the placement's estimate clocks it more than
35 ps after the mean. On N9 it moved 20 registers, and at the tree it read
the worst port register 33.8 ps from the mean, just inside the limit. Other
far registers of the west stream stayed on clock gates in the spine:
``u_seed_in.beat_data_q[45]`` stands at x 21.9 um, and its gate
``clockgate$_1892`` at x 129.6 um drives its 7 registers over 110 um of
wire without a buffer. After routing that wire gives the 98 ps slew, and the
routed arrivals put 10 port registers beyond the limit. Trial N10 added to the hook's late registers every port register more than
40 um from its clock gate. That took 90 more registers onto the branches,
and the hook's own report at the tree read the worst port register 84.9 ps
from the mean, against 33.8 ps on N9::

   Port registers more than 40 um from their gate: 90 more
   Port branch 0: 22 registers at 15.3 393.7 um under 22 gates, BUFx12f_ASAP7_75t_L fed from clknet_5_3_0_core_clk (210.5 ps), at 360.2 ps against 324.4 ps, worst 84.9 ps

The run was stopped in detailed routing and the change taken back;
``make views12`` then rebuilt N9 from the floorplan, with the same final DEF
(MD5 8a70f5fc...). A repair
that selects only the registers at the outer end of the west channel, or
buffers a gate's far registers where they stand, was not tried. Both items
are listed in ``signoff/pending``, and the derivative top is not signed off
on N9.

6 Run CN3
=========

The own checks that followed in ``make signoff12`` failed on N9
(``make signoff12 failed: gsf_fitter_n12 check-own12``). Scan shift (4 s and
28 s), the four-state run and the floorplan check at both levels passed.
Two items failed::

   FAIL overall: setup slack -9.08 ps
   FLAT TIMING failed: func:slow
   FAIL skew 168.7 ps over 120 ps
   CLOCK INSERTION failed: func:slow

Flat timing at SS in mode func misses by 9.08 ps on a scan input path
(``scan_in[0]`` to ``g_tile[0].u_tile/bcast_child_q[20]``), while every named
section passes (broadcast +5.65 ps, gather +25.11 ps, stall input
+137.62 ps, stall copies +137.62 to +238.40 ps, hold +18.08 ps overall).
The clock check gives insertion up to 511.2 ps (limit 650 ps) and skew
168.7 ps at SS (N6: 88.3 ps), latest at
``u_register_bus.u_csr.layer_register[43][12]``. Neither was traced in this
session. Both are listed in ``signoff/pending``.
