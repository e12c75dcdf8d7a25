.. ===========================================================================
.. error_response_reset.rst : ERROR response at a fab reset, layouts, sign-off
.. ===========================================================================

=========================================================================
Runs P28, P29, N11 to N16, S32 to S34, C11 and CN4: ERROR Response Repair
=========================================================================

1 Cause and repair
==================

An AHB-Lite ERROR response takes two cycles, and the first is always followed
by the second. The register bus slave broke that rule when a fab reset met an
ERROR response. Its port gate, set on the first edge after ``fab_rst_n``
falls, held only ``ahb_hreadyout`` low, while ``ahb_hresp`` was a register
that the slave's reset clears one edge later. A response that the slave
entered on edge 1 showed its first cycle at edge 2 and no second, and one
whose first cycle was sampled at edge 1 showed it again at edge 2 and never
completed. With ``ahb_hready`` tied to ``ahb_hreadyout`` and the master
running, 256 of 1,616 ERROR responses were broken at both tile counts.

Commit 5d7f6ab holds both response outputs with the port gate and lets out
the second cycle of a response whose first cycle the bus sampled at edge 1.
From random register values that repair showed a second cycle without a
first at edge 2 of the power-up reset in 4 of 64 smoke runs (seeds 2, 9, 52
and 59, ``ahb: hreadyout high at the second fab_clk edge of the register bus
reset``), because it judged the second cycle by ``ready_q`` and ``hresp_q``
alone. Commit a0db2b9 adds a register without reset that records, on each
edge, whether the port showed a first ERROR cycle, and the gate opens only
after one. The other outputs that the reset clears one edge after the gate
carry no response of their own: ``ahb_hrdata`` counts only with OKAY, which
the gate withholds, and the stream data is qualified by the gated ``tvalid``
and ``tready``.

2 Tests
=======

The sweep of fab resets across ERROR responses is the first phase of
``test=fab_reset`` (commit 9ed2613). With ``ahb_hready`` tied to
``ahb_hreadyout`` and the master not reset, it cuts reads and writes to an
unmapped address, writes to a read-only register, accesses of a size other
than a word, accesses while the core is in reset, and a read that a core
reset ends with ERROR just before the fab reset. ``fab_rst_n`` falls in
250 ps steps from the cycle before the address phase to the third cycle after
the response, alone and with a read behind the access: 1,616 resets. The AHB
monitor pairs the two ERROR cycles at every edge, reset included. A core
reset then returns the registers to their reset values and the run goes on
with the earlier fab reset phase and its 20 tracks. The sweep first stood as
a run of its own, which made 13 bench runs where the bench limits allow 12,
and sign-off's design check refused it (first try of run S32, stopped).

==================================  ================================================
RTL                                 ``test=fab_reset``
==================================  ================================================
commit df387a8 (before the repair)  fails: ``ahb: ERROR response not completed in
                                    its second cycle`` at 3146.371 ns
commit 5d7f6ab                      passes; 4 of 64 random-start smoke runs fail
commit a0db2b9                      passes at N = 6 (7.5 s) and N = 12 (17.5 s);
                                    64 of 64 random-start smoke runs pass
==================================  ================================================

The random-start runs were made by hand with the bench's own binary
(``+verilator+rand+reset+2 +verilator+seed+N``, seeds 1 to 64, ``test=smoke``)
and are not a step of CI or sign-off. In RTL simulation the fall time within a
cycle changes no count, so the 250 ps steps matter only at gate level, and the
core's handshake took a constant 8 edges in every run. ERROR accesses are not
combined with the second slave of the bench's interconnect.

3 Layouts
=========

The repair changes the top's netlist only, at both tile counts; the tiles'
layouts are unchanged (T7 and TN1). Each top was laid out again from its
synthesis. The derivative also needed three changes of its own flow.

* The stream port cells that placement puts at the channels' outer ends did
  not stay there on N9. A full legalization in the released clock hooks,
  after the SRAM clock buffers, pushed the packed rows of the west channel up
  to 120 um east into the spine (total displacement 109,186 um), and the
  repair after the tree moved their clock gates 65 to 100 um toward the logic
  of their enables. Each gate then drove its registers over the channel,
  which gave the clock slew (98.1 ps) and port skew (37.2 ps) of run SN10.
  They are now held in place through the clock tree stage (commit 0ffefb5).
* The legalizer heeds the soft keep-outs over the channels of the input
  SRAM block, so the clock buffers of its lower row went 46 to 49 um from
  their pins, and those SRAMs were the latest clock sinks of N11 (484.0 ps at
  SS, own clock skew 127.2 ps). A buffer more than 10 um from its pin now goes
  to the free row site nearest the pin (commit 2a0f9d8) and takes the feed that
  brings the SRAM nearest the median register leaf (commit d953869): on N12 the
  feed of the leaf nearest the pin had come 110 um across the block.
* On N14 the broadcast paths to tiles 0 and 6 missed setup by 43.9 ps after
  the routed repair, through chains of 2x and 4x buffers with 60 to 80 ps
  edges that the repair left once its gain per area fell. A routed ECO that
  sized up every small buffer or inverter on a failing path (commit 25b99ab,
  1,662 cells) took the estimate from -42.7 to -24.0 ps, but its routes left
  one short beside the SRAM block's west strip (x 119.0 um, y 349.9 um), which
  extraction refuses (N15). Mending the router's violations before that
  extraction (commit 745fca9) found no free place for a cell there (N16).
  Both were taken back (commit d8550c9), so that the flow builds N14 again.

The table gives each layout's flow figures (setup and hold from the final
report, overflow at the first global route) and the own clock check at SS.
N15 and N16 stopped in routing with one short.

=====  ========  =========================================  ======  =====  ========  ======
Run    Commit    Change                                     Setup   Hold   Overflow  Skew
=====  ========  =========================================  ======  =====  ========  ======
P28    0ffefb5   release top, repair of 5d7f6ab             +23.6   +7.0   0         48.5
P29    a0db2b9   release top, repair of a0db2b9             +20.9   +7.2   0         44.8
N11    0ffefb5   derivative, port cells held                +22.3   +5.1   8         127.2
N12    2a0f9d8   N11, SRAM clock buffers beside their pins  +12.7   +5.9   13        141.9
N13    d953869   N12, SRAM buffer feeds by arrival          +23.0   +5.1   9         64.5
N14    a0db2b9   N13 with the repair of a0db2b9             -43.9   +4.1   3         77.5
N15    25b99ab   N14, routed ECO sizes weak buffers         \-      \-     3         \-
N16    745fca9   N15, router's violations mended first      \-      \-     3         \-
=====  ========  =========================================  ======  =====  ========  ======

Runs of ``signoff run --only clocks,slack,electrical`` on the earlier layouts:
P28 passed all three (setup +29.9 ps, hold +7.0 ps). N11 passed clocks (port
skew and clock slew within their limits, so that the two pending rows had to
go) and electrical, and failed hold at FF by 1.1 ps into the ``wd_in`` pins of
``u_hit_in.g_buffer[7]``, the SRAM clocked latest. N13 passed slack and
electrical; its clocks check was stopped when N14 replaced it.

4 Sign-off of release 1.0
=========================

The first whole run of the top at commit 76abbf5 (S32) passed 28 checks and
failed ``levels``, because the tile's run S30 was made at commit 5f301cc::

   FAIL  levels       0 of 1 items passed, 0 s
         fail gsf_tile: build/signoff/gsf_tile/report.json says PASS, but changed since: rtl/gsf_ahb_slave.sv

The tile is tested where it stands, by the top's bench, so its run reads the
slave's RTL. ``make signoff`` in the same clean clone then ran the tile and the
top again, with the own and floorplan checks.

=====  =====  ========================================================
Run    Level  Result
=====  =====  ========================================================
S33    tile   SIGNOFF PASS, 27 passed (layout T7): setup +28.3 ps, hold
              +10.4 ps, 11.58 mW, drop 0.221%
S34    top    SIGNOFF PASS, 29 passed (layout P29): setup +29.1 ps, hold
              +6.4 ps, 155.2 mW, drop 1.103%, port skew 16.5 ps at SS,
              DRC clean on 154 of 770 windows
C11    both   own checks passed: flat setup +7.3 ps overall and +8.4 ps
              on the broadcast at SS, clock insertion 348.7 ps and skew
              44.8 ps at SS; floorplan check passed
=====  =====  ========================================================

The sign-off's mutant draw changed with the RTL. The top's only survivor is
mutant 92 again. The tile's survivors are 1, 20, 25, 29 and 97: 1 and 20 are
rounding guards and 29 and 97 stalled loads, the kinds that
``tests/mutant_survivors.py`` covers under their earlier numbers, and so is
25 (bit 6 of ``chi_scaled_q`` stuck at 1), which the script checks as mutant
26 (the exponent product's bit 6); this record first called it new.

5 Derivative
============

N14 was not given a whole sign-off, since it misses setup. Its own checks
(CN4) passed scan shift, the four-state run, clock insertion (444.9 ps at SS,
skew 77.5 ps) and the floorplan check (first global route 3 tracks over,
utilization 65.3% placed), and failed flat timing at SS in mode func::

   broadcast    setup     -59.37 ps  u_collapse.bcast_child[263]$_DFFE_PP_/QN -> g_tile[6].u_tile/bcast_child_q[51]$_DFFE_PP_/D

The launching register of that path is clocked at 448.6 ps through a clock
gate on a second leaf, about 40 ps after the top's mean, and the data runs
through the weak buffers named in section 3. A run of ``signoff run --only
clocks,slack,electrical`` on N14 passed clocks (port skew 32.5 ps against
35.45 ps, clock slew 50.1 ps against 60 ps) and electrical, and failed
slack::

   fail setup/func/SS: -0.047209 ns (at least 0), u_collapse.bcast_child[176]$_DFFE_PP_/QN to g_tile[0].u_tile/bcast_child[176]; 165 of 33636 endpoints miss, by 2.299 ns in all

Hold at FF was +3.7 ps. The derivative's pending rows give these figures.

6 Not run
=========

The release bars (``make release``), the drop fed at the bumps (run A2) and
the comparison of the top's Liberty model with its own timing (integration
notes, section 8.2) were not repeated on P29. The equivalence proofs of the
tops passed on P29 and N14 (``make top.equiv``, 71 s; ``make top12.equiv``,
123 s: EQUIVALENT, with the scan controls held at 0). The derivative
tile was not signed off again after the slave repairs. CI was not run
before landing.
