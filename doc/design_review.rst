.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

====================================
Hornbeam-GSF Design Review Findings
====================================

1 Scope
=======

The plan of the fitter was reviewed before design work, from the requirements and
the plan alone, by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the area, pin, timing, clock and power budgets. A
second review of the plan added the cases S1 to S6. Each finding below names the
failing case, its severity, the fix that the design carries, and the test or run
that covers it. Bench runs are named by their plusargs (``test=NAME``) in the
top-level testbench. A cover marked as not yet run is written down as such.

2 Findings
==========

The findings of the first review are listed in the following table.

====  ==========================================  ========  ==========================================  =======================================
ID    Failing case                                Severity  Fix                                         Cover
====  ==========================================  ========  ==========================================  =======================================
R1    Parent weight 0.5, mixture weight 0.8 and   High      Gather weight in a 16-bit floating form     ``test=numeric`` (hits at 5 and 8
      a hit 4.7 sigma from every prediction                 (4-bit exponent, 12-bit mantissa, with      sigma, ``CNT_UNDERFLOW`` read back);
      round all 24 child weights to zero in                 denormals down to 2^-27). The collapse      model tests against double precision.
      16-bit fixed point, so the weight sum is              aligns to the largest weight before the
      zero and the track is lost.                           sum. If every child underflows, the
                                                            weights are set equal and counted.
R2    A covariance formed from raw moments        High      Each tile returns its merged component      Model test at 0.5 and 1.5 rad with
      carries the weight rounding times the                 after the last layer. The result unit       tight covariance, against double
      squared mean, hundreds of times the true              forms the central moments about the         precision; ``test=numeric`` bit-exact.
      variance of a tight track at 0.5 rad.                 mixture mean, with offsets from the
                                                            dominant component.
R3    Positions filled back to back complete in   Medium    Fixed start frames, at least 8 frames       ``test=workload`` measures throughput
      12 consecutive frames, a burst that the               apart (specification section 6.1).          and asserts the result spacing.
      result unit had no rate for.
R4    After ``m_res_tready`` is held low for      High      The result write wins the port. The         ``test=backpressure``.
      3,000 cycles, read priority on the single-            egress reads in free cycles behind a
      port result buffer loses results.                     two-word skid buffer.
R5    A tile could not know which ranks it        Low       Tied input ``tile_index``.                  Every bit-exact run (all tiles'
      merges.                                                                                           merges reach the result).
R6    The loop budget counted the gather hop as   Low       Corrected. The latencies of the RTL are     RTL assertion on the 72-cycle bound
      3 cycles instead of 4.                                given in the specification.                 in every tile, active in every run.
R7    Bus repeaters that the stall does not hold  High      No repeater stage. Each long bus is         ``test=stalls`` (stalled on 53% of the
      lose one beat per stall.                              registered once at each end, and every      cycles, bit-exact). From the ports a
                                                            loop register is held by a copy of the      stall can start only in the frame
                                                            stall aligned with the tiles'.              phase where a result enters the result
                                                                                                        unit, so the tile and collapse unit
                                                                                                        benches hold at random in every phase.
R8    A core reset alone accepts a beat on the    High      Ports gated by the registered reset.        ``test=core_reset``.
      reset edge and then pairs seeds and hits              Tags pair seeds with hit packets, and
      by arrival order, so every later track has            the ingress drops beats up to the next
      the wrong hits.                                       packet's first beat.
R9    Nothing makes the fitter idle under a       Medium    Run bit, clear after reset. Idle is         ``test=config``.
      sustained stream, and after a core reset              defined. A configuration write while not
      the cleared tables fit with zero variance.            idle ends with ERROR and is counted.
R10   The nearest-size rule could choose an odd   Medium    N is chosen among 6, 8, 10 and 12.          First synthesis, recorded in runs/.
      N, which two tile columns cannot hold.
R11   The top region was about 90% full,          High      No repeater stage, estimates by flop        Top placement P26: region 61.9% at
      because repeater and double-buffer flops              count, the outline derived from measured    the floorplan, 61.5% placed, by the
      were not counted.                                     areas; each tile column on broadcast        floorplan check; first global route
                                                            lanes of its own, so that no broadcast      with no overflow (median 0 over five
                                                            net crosses the spine; M7 straps off the    placer seeds), 1 track in P25, 4 in
                                                            tiles' pin edges.                           P23d, 0 to 79 in the trials P22a to
                                                                                                        P26a.
R12   A 2% and 1% drop split fails at the input   Medium    Split 2.5% top and 0.5% tile, M7 straps     Sign-off drop analysis: tile 0.314%
      SRAM block, and the spine had no path from            over the spine, sources over the SRAM       in runs S13 and S15, 0.221% in S18,
      its straps to the M8 and M9 mesh.                     block, tile M5 straps at 2.7 um.            top 1.20% in runs S14 and S16, 1.33%
                                                                                                        in S17, 1.16% in S19, 1.15% in S22.
====  ==========================================  ========  ==========================================  =======================================

The second review's cases are listed in the following table.

====  ==========================================  ========  ==========================================  =======================================
ID    Failing case                                Severity  Fix                                         Cover
====  ==========================================  ========  ==========================================  =======================================
S1    With tracks arriving every 11 frames, the   High      Starts only in twelve fixed frames of a     ``test=arrival`` (arrivals every 66
      rule "any free position, 8 frames after               120-frame count, one per position, so a     cycles, throughput equal to the
      the last start" locks into one start per              start never blocks another position's       arrival rate); ``test=workload``.
      64.9 cycles.                                          turn (specification section 6.1).
S2    A reset that ends between packets drops a   High      Each packet's first beat is marked and      ``test=core_reset`` (reset between
      whole good packet, and the rings then stay            only beats before it are dropped. Tags      packets, seeds and hits following).
      out of step for good.                                 are sequence numbers, and the older of
                                                            two unequal heads is discarded.
S3    A core reset alone after an odd number of   High      Four-phase handshake. After its reset       ``test=config`` (odd number of accesses
      accesses replays the last register write              the core half accepts a request only        ending with ``run`` = 1, then a core
      of a toggle handshake and sets ``run``.               after it has seen the request line low.     reset: ``run`` reads 0).
S4    The asynchronous reset assertion reaches    Medium    The synchronizer is followed by plain       Structure of ``gsf_reset_sync``; the
      ports and synchronous resets untimed.                 registers. The reset of the logic and the   ports are timed from registers in every
                                                            port gates are registers of their own, the  mode (sign-off timing).
                                                            gates set one edge ahead of the reset.
S5    The top's drop analysis has no load for     Medium    Sign-off loads each hardened tile with the  Sign-off ``ir`` at the top in runs S2
      the twelve tiles, about 90% of the logic.             power of its own run by default. The top's  to S22, each tile loaded with its own
                                                            configuration keeps that default.           run's power (11.6 mW from S21 in S22,
                                                                                                        drop 1.15%).
S6    The register port can accept and lose a     Medium    The port gate is set on the first edge      ``test=fab_reset`` (accesses cut at
      write during a fab reset.                             after the fall, so no transfer is accepted  each edge after the fall, and accesses
                                                            from the second. The slave keeps its        handed over during the reset by a
                                                            record of a data phase through the reset,   second slave). The AHB monitor checks
                                                            and an access that the reset cuts, or that  ``ahb_hreadyout`` from the second edge.
                                                            the bus hands it during the reset, ends
                                                            with ERROR.
====  ==========================================  ========  ==========================================  =======================================

3 Weaknesses found during design
================================

The following weaknesses were found by the reference model's tests and are kept
open.

====  ==========================================  ========  ==========================================  =======================================
ID    Failing case                                Severity  Fix or reason for none                      Cover
====  ==========================================  ========  ==========================================  =======================================
W1    The gather weight carries ``1/sqrt(S)``     Medium    None yet. A 5-bit exponent with an 11-bit   Model test ``test_model.py`` (outlier
      with ``S`` as an integer, which costs up              mantissa recovered 4 of the 5 tracks in a   cases at 5 sigma, random tracks).
      to 2^-9 of range. A hit 5 sigma from every            model trial, but it changes the format
      child at large ``S`` then underflows every            that finding R1 fixed, and the tile and
      child, and 5 of 3,000 simulated tracks                collapse with it. The underflow rule keeps
      underflowed once and missed the double-               the track alive and flags it.
      precision tolerances by 38 to 228 LSB.
====  ==========================================  ========  ==========================================  =======================================

4 Findings on the implementation
================================

A reading of the landed design against its records found the following
cases, each entered with its cover.

====  ==========================================  ========  ==========================================  =======================================
ID    Failing case                                Severity  Fix or reason for none                      Cover
====  ==========================================  ========  ==========================================  =======================================
I1    The integration notes gave twelve tiles,    Low       Documents brought to the design as built    Documents compared with the figures of
      the floorplan's drop section the estimate             (six tiles, 266,329 cells), each figure     the closure runs S23, S24 and C8.
      of the twelve-tile outline, and row S5                naming its run.
      "not yet run" after runs S17 to S22.
I2    Sign-off reports ``antenna`` as not         Medium    None possible in this kit. ASAP7 has no     Sign-off ``antenna`` in S23 and S24
      applicable at both levels, and no document            antenna rules: its technology and cell      (not applicable, "the kit has no
      said why.                                             LEFs carry no antenna values, and its       antenna rules"); the router's antenna
                                                            design rule manual and DRC deck have        check on both final layouts (0 net and
                                                            none. The sign-off command is right, so     0 pin violations, which without rules
                                                            no pending row stands.                      checks nothing).
I3    Flat timing gives +7.3 ps on a path inside  Medium    None. The difference is pessimism of the    Run A1, the path timed both ways.
      tile 1, which the tile's own run gives                router's timer in the flat session (gates
      +46.1 ps.                                             whose inputs switch together), which
                                                            sign-off's timer does not model. The flat
                                                            check keeps it.
I4    The top's equivalence proof takes values    Medium    Bench assertions that each such index is    Every bench test with the assertions
      read past an array's last entry as                    in range whenever its value is stored:      (12 passed, in CI's bench step); each
      don't-care, which no test backed.                     ``slot_q``, ``bank_weight``,                assertion seen to fail on a planted
                                                            ``bank_data``, ``component_q`` and          fault (record ``equivalence_top.rst``,
                                                            ``layer_register``.                         section 4).
I5    The layout picture drew the west stream     Low       Every port shape lies inside the outline    Floorplan check item ``pin shapes``
      and east result pins as bands past the                on its own edge, in the final DEF and the   (CI), seen to fail on a pin moved
      die edge.                                             LEF abstract of both levels. The bands      20 nm out of the die; pictures redrawn.
                                                            were the viewer's port markers, which the
                                                            pictures now leave out.
I6    The README said that no item is open,       Medium    Section "Open items and estimates" of the   README, from the closure runs.
      while weaknesses, survivors, the proof's              README lists each with its figure and run.
      scope, the seed sensitivity, the size and
      the estimates stood.
I7    The floorplan and integration documents     Medium    Documents corrected to say which sources    Run A2 (ir fed at the 1,464 bump points
      said that sign-off fed the top's drop at              each figure used; the drop fed at the       on drawn straps: 1.315% and 1.280%,
      the bumps; the configuration names no                 bumps measured and recorded. The            limit 2.5%).
      sources, so it was fed over the whole M9              derivative's configuration includes its
      straps, the easier case.                              bump feed points.
I8    Row S6 stood as fixed while a transfer      High      The port gates are set on the first edge    ``test=fab_reset`` and
      taken at the first or second edge after               after the fall, at the core too. The slave  ``test=core_reset``, each seen to fail
      the fall of ``fab_rst_n``, one in its data            ends every such access with ERROR (row      on the design before the repair (commit
      phase at the fall, and one that another               S6). The monitors check the ports from the  177a1bf).
      slave's HREADY handed over during the                 second edge.
      reset, ended with OKAY without being
      carried out (reads gave 0). The monitor
      checked the port only from the third edge.
I9    The slave's record of a data phase in       Low       None in the design, since no input tells    Benches drive ``ahb_hready`` from an
      progress must outlast a fab reset, so it              power-up from a later fab reset. Interface  interconnect model. The four-state run
      has no reset. With ``ahb_hready`` tied to             section 5 gives the condition on            passes with it.
      ``ahb_hreadyout`` the record is unknown at            ``ahb_hready``, and the integration notes
      power-up, and the first response can be an            the outcome of a tie.
      ERROR response during an idle data phase.
I10   A fab reset broke an ERROR response         High      The port gate holds both response outputs   The first phase of ``test=fab_reset``
      between its two cycles: the port gate held            and lets out only the second cycle of an    (1,616 resets over ERROR accesses of
      only ahb_hreadyout low, while ahb_hresp, a            ERROR response whose first cycle the bus    every kind, master running), seen to
      register, was cleared one edge later. A               sampled at edge 1, recorded by a register   fail on the RTL of commit df387a8;
      response entered on edge 1 showed its                 of the port (interface section 5). Every    random-start smoke runs: 4 of 64 failed
      first cycle at edge 2 and no second; one              other response is withheld and its access   on the repair of commit 5d7f6ab, none
      whose first cycle was sampled at edge 1               ends with ERROR after the release.          on commit a0db2b9.
      showed it twice and no second.
I11   The derivative top's flow priced every      High      The level's estimates foretell extraction   Layout N19 and the whole sign-off of
      signal wire before extraction by the                  from the platform's extraction rules,       both derivative levels at one commit
      platform's one figure per micron, 0.173 fF            through a tool hook, from placement on;     (runs SN13 and SN14), own checks CN6
      against the 0.207 fF that extraction gave.            the first global route may take 100 rip-up  (record n12_wire_estimates.rst).
      The repairs before routing saw slack on               rounds. The layouts that this gave showed
      the broadcast paths to the far tiles and              the legalizer pushing port cells out of
      kept them on chains of 2x buffers, and                the stream channels, whose keep-outs are
      layout N14 missed setup by 47.2 ps in                 now taken away once the port cells stand
      sign-off's slack check.                               there.
====  ==========================================  ========  ==========================================  =======================================

5 Twelve-component derivative
=============================

The plan of the derivative at N = 12 (Hornbeam-GSF Twelve-Component Derivative)
was reviewed before design work, from the requirements, the plan and the
released design's documents. Its findings are listed in the following table
with the fix that the derivative carries and the run that covers it. Runs TN1
and N1 onwards are the derivative's layouts, SN1 onwards its sign-off runs and
CN1 and CN2 its own checks (run log, section 1).

====  ==========================================  ========  ==========================================  =======================================
ID    Failing case                                Severity  Fix                                         Cover
====  ==========================================  ========  ==========================================  =======================================
D1    The west streams cross a 118 um tile        High      The first registers of the west streams,    Port timing of every stream port at the
      column instead of 77 um; the released                 and the east stream's ready and output      edge passes at SS and FF, but the
      worst path (s_hit_tdata[61], +28.9 ps)                registers, stand at the outer end of the    channel-end registers were clocked up
      would lose about 87 ps, and m_res_tready              channel each crosses, with the cells        to 70.9 ps after the port registers'
      and s_seed_tready the same way.                       between them and the port. The keep-outs    mean at SS (limit 35.45 ps). Layout N6
                                                            over those two channels are taken away      gives them a clock branch of their own.
                                                            once they stand there, and they are held    On N9 a legalization had pushed them
                                                            through the clock tree stage. The one port  into the spine (37.2 ps, clock slew
                                                            reset register that gated both stream ends  98.1 ps, SN10); with the cells held
                                                            600 um apart (N1, -78.9 ps) became two,     through the tree stage and the stream
                                                            the egress's own selected by                channels without keep-outs, sign-off's
                                                            GSF_EGRESS_RESET_COPY. No register slice    clocks check passes every port skew and
                                                            was needed, so the ports keep the           clock slew item on N19 (13.6 ps, clock
                                                            release's latency. From layout N6 the far   slew 52.0 ps, SN14).
                                                            port registers hang on copies of their
                                                            clock gates, on a clock branch balanced to
                                                            the port registers by arrival (the level's
                                                            cts_post.tcl).
D2    One stall_q cannot reach twelve tiles 240   High      The decision is registered four times       test=stalls at N = 12 (stalls on 53% of
      um away in one cycle, and a hop register              (stall_copy_q[0] to [3]), each from the     cycles, results bit-identical to the
      would let a tile hold one cycle late and              same result-unit registers, placed among    model); assertion stall_copy_agree in
      lose a gather word.                                   its three tiles; every tile register still  every bench run, seen to fail on a copy
                                                            holds 2 cycles after the decision. An       one cycle late; sign-off SN4 slack;
                                                            assertion holds the copies equal to         flat timing of each copy as its own
                                                            stall_q.                                    section (CN1).
D3    The 161 um input SRAM block faces two tile  Medium    The strips are sized from the nets they     Floorplan check item strip capacity
      rows at N = 12, and its 9 um strips must              carry, the nets of the tiles beside the     (N5: 792 nets for 1,042 tracks at the
      carry tile 1's and tile 0's nets.                     block cross it on M5 to M7, soft keep-outs  worst cut), seen to fail on the same
                                                            hold the strips and the middle channel for  placement with the SRAMs moved 7 um
                                                            wires and buffers, and the crossing gap     west. The first global route of N19 has
                                                            under the north row reaches down past the   no overflow (N14 had 3 tracks over, N6
                                                            west channel.                               10, beside the spine's edges at other
                                                                                                        tiles' pins).
D4    A cell ceiling of 137,000 would exceed      Medium    cells stays 60,000; the size check admits   Sign-off size of the derivative top
      what sign-off fits in one level and raise             90,000 synthesized cells.                   passes (SN4).
      the release's 60,000.
D5    CI of both designs one after the other      Low       Release 1.0 and the derivative run side by  Run CI1 (two lanes): 22 of 22 steps
      takes about 40 minutes against the aim of             side, each in a flow lane and a function    passed in 81.5 minutes beside a whole
      30.                                                   lane (four lanes).                          sign-off. Run CI2 (four lanes): 23 of
                                                                                                        23 passed in 58.3 minutes beside a
                                                                                                        whole sign-off; the derivative's flow
                                                                                                        lane alone takes 58 minutes there, so
                                                                                                        the aim is missed (n12_signoff_n6.rst
                                                                                                        section 4).
====  ==========================================  ========  ==========================================  =======================================
