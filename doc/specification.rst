.. ===========================================================================
.. specification.rst : Hornbeam-GSF fitter specification
.. ===========================================================================

==============================================
Hornbeam-GSF Electron Track Fitter
==============================================

1 Design
========

The fitter is a Gaussian-sum filter (GSF) for electron tracks in the bending plane
of a track-trigger ASIC. A track state is the curvature ``k`` and azimuth ``phi``
with their 2x2 covariance. The track is represented by a mixture of N Gaussian
components. At each of ten layers every component splits into two bremsstrahlung
children, which are propagated to the layer, updated against the layer's azimuth
hit by a Kalman filter, and weighted by their measurement likelihood. The 2N
children are normalized, ranked by curvature and merged in pairs back to N
components. After the tenth layer the mixture mean, the mixture covariance and the
dominant component are sent out.

The fitter is built as two levels. The component tile ``gsf_tile`` holds one
component position for twelve interleaved tracks and is hardened once and placed N
times. The top ``gsf_fitter`` holds the stream interfaces, the scheduler, the
collapse, the result unit, the register bus and 13 SRAM macros. N is the sizing
parameter ``N_TILES``, planned at 12 and accepted at 6, 8, 10 and 12. The fitter is
built with N = 6 (section 12).

The fitter runs at 1.41 GHz (709 ps) on ``core_clk``. The register bus runs on
``fab_clk`` at 500 MHz, asynchronous to ``core_clk``. One track-layer is issued every
6 cycles and one track completes every 60 cycles on average, so the fitter
sustains 23.5 M tracks/s for any N.

The bit-exact reference model is ``model/gsf_model.py``. Where this document and the
model disagree, the model is the definition and this document is corrected.

2 Number formats
================

All state and covariance values are 18-bit two's-complement integers, and all
weights are 16-bit unsigned integers. The scale of each quantity is given in the
following table. Physical units are metres and radians.

=============  ========  =========  ==========================================
Quantity       Width     LSB        Range
=============  ========  =========  ==========================================
``k``          18 s      2^-15 /m   -4 to +4 /m (half curvature)
``phi``        18 s      2^-16 rad  -2 to +2 rad
``ckk``        18 s      2^-24      variance of ``k``
``ckp``        18 s      2^-27      covariance of ``k`` and ``phi``
``cpp``        18 s      2^-30      variance of ``phi``
``w``          16 u      2^-15      stored and re-broadcast weight, 0 to 2
``D``          16 u      2^-12 m    propagation distance to the layer
``V``          16 u      2^-30      hit variance, in ``cpp`` units
``a``          16 u      2^-15      mixture weight of a child
``f``          16 u      2^-14      energy-loss factor applied to ``k``
``q``          16 u      2^-24      variance added to ``ckk``, in ``ckk`` units
=============  ========  =========  ==========================================

A component or child word is 106 bits, packed as ``{k, phi, ckk, ckp, cpp, w}``
with ``k`` in bits 105:88 and ``w`` in bits 15:0.

2.1 Gather weight
-----------------

On the gather bus a child's weight is a 16-bit unsigned floating form ``{E[3:0],
M[11:0]}``. Its magnitude is the integer ``mag = M`` for ``E = 0`` and
``mag = (4096 + M) << (E - 1)`` otherwise, and its value is ``mag * 2^-27``. The
largest value is just under 1.0 and the smallest non-zero value is 2^-27.

2.2 Rounding and saturation
---------------------------

Every narrowing rounds to nearest, ties to even, and then saturates to the target
width. ``rne(x, s)`` is ``x / 2^s`` rounded to nearest even for ``s > 0``, ``x``
for ``s = 0`` and ``x * 2^-s`` for ``s < 0``. ``sat18`` saturates to the signed
18-bit range and ``sat16u`` to the unsigned 16-bit range. Intermediate sums and
products are exact at the width they need.

2.3 Tables
----------

Three tables are defined by the model and written into the RTL by
``model/gen_tables.py``.

========  =======  =====  ===============================================
Table     Entries  Width  Value of entry ``i``
========  =======  =====  ===============================================
RECIP     256      16     ``round(2^25 / (513 + 2i))``, that is 2^24 / (256 + i + 0.5)
RSQRT     512      13     ``round(8192 / sqrt(2^p (1 + (j + 0.5) / 256)))``, ``p = i >> 8``, ``j = i & 255``
EXPT      256      13     ``round(8192 * 2^(-(j + 0.5) / 256))``
========  =======  =====  ===============================================

Each entry is the exact value rounded to the nearest integer. No entry lies on a
tie, so the rounding rule does not matter.

For an unsigned ``x > 0`` the reciprocal index is formed as follows. ``e`` is the
position of the leading one of ``x``. The value ``x`` is shifted so that the leading
one stands at bit 17 (left by ``17 - e``, or right by ``e - 17`` with the low bits
dropped), and ``idx`` is bits 16:9 of the result. Then ``1/x`` is
``RECIP[idx] * 2^-(16 + e)`` within a relative error of 2^-9.

3 Tile arithmetic
=================

A tile processes its parent component ``(k, phi, ckk, ckp, cpp, w)`` for one
track-layer and produces two children ``c = 0, 1`` in order. The layer gives ``D``,
``V``, the hit ``m`` and the mixture entries ``a_c``, ``f_c``, ``q_c``.

3.1 Mixture
-----------

The child takes the energy-loss factor on its curvature and the added variance on
its curvature variance::

   k1   = sat18(rne(f * k, 14))
   t    = rne(f * ckk, 14)
   ckk1 = sat18(rne(f * t, 14) + q)
   ckp1 = sat18(rne(f * ckp, 14))
   cpp1 = cpp
   wa   = w * a                                  (32 bits, exact)

3.2 Propagation
---------------

The state is propagated over ``D`` with ``phi' = phi + D k`` and the covariance
``F C F^T``::

   phi2 = sat18(phi + rne(D * k1, 11))
   ckp2 = sat18(ckp1 + rne(D * ckk1, 9))
   cpp2 = sat18(cpp1 + rne(D * (ckp1 + ckp2), 9))
   k2 = k1, ckk2 = ckk1

3.3 Kalman update
-----------------

The residual and its variance are ``r = m - phi2`` (19 bits) and
``S = max(cpp2 + V, 1)``. With ``R = RECIP[idx(S)]`` and ``e`` the leading-one
position of ``S``::

   B    = min(rne(V * R, e - 1), 2^17)           V/S, unsigned Q1.17
   Kp   = 2^17 - B                               cpp2/S
   G    = sat18(rne(ckp2 * R, e + 2))            ckp2/S, signed, LSB 2^-11
   phi3 = sat18(phi2 + rne(Kp * r, 17))
   k3   = sat18(k2 + rne(G * r, 12))
   cpp3 = sat18(rne(cpp2 * B, 17))
   ckp3 = sat18(rne(ckp2 * B, 17))
   X    = ckk2 * S - ckp2 * ckp2                 37 bits, exact
   ckk3 = sat18(rne(X * R, 16 + e))              ckk2 - ckp2^2/S

The curvature variance is taken from the exact numerator ``X`` and not as
``ckk2 - G * ckp2``. After the outer layers that difference cancels to a few LSB of
a value near ``q``, and the 2^-9 error of the reciprocal then leaves it wrong by
several times its size or negative. Computed from ``X`` its error is 2^-9 of the
result.

3.4 Likelihood and child weight
-------------------------------

The normalized residual ``chi2`` is ``r^2 / 4S`` with ``r`` and ``S`` taken as
integers, because ``r^2`` is in units of 2^-32 and ``S`` in units of 2^-30. It is
formed in two steps, as an unsigned Q6.10 value that saturates at 65535::

   z    = sat24(rne(r * R, e - 2))               r/S with r and S as integers, LSB 2^-18
   chi  = min(rne(r * z, 10), 65535)             chi2, Q6.10

The exponential ``exp(-chi2/2)`` is taken in base 2. With
``y = rne(chi * 47274, 16)``, ``n = y >> 10`` and ``j = (y >> 2) & 255`` it is
``EXPT[j] * 2^-13 * 2^-n``. The inverse square root ``1/sqrt(S)`` is
``RSQRT[(e & 1) << 8 | idx] * 2^-13 * 2^-(e >> 1)``, with ``idx = idx(S)``. The
likelihood mantissa is::

   L    = EXPT[j] * RSQRT[...]                   26 bits
   L13  = rne(L, 13) with eL = 1 if L >= 2^25, else rne(L, 12) with eL = 0
          (a result of 8192 becomes 4096 with eL + 1)
   P    = wa * L13                               45 bits, exact

The child weight magnitude is ``P * 2^-(17 + n + (e >> 1) - eL)``. It is encoded as
a gather weight (section 2.1) with one rounding to 13 significant bits. With ``b``
the leading-one position of ``P`` and ``sh = 17 + n + (e >> 1) - eL``:

* ``b - sh >= 12``: ``E = b - sh - 11`` and the 13-bit mantissa is ``rne(P, b - 12)``,
  a result of 8192 becoming 4096 with ``E + 1``. ``E`` above 15 saturates to
  ``{15, 4095}``.
* otherwise ``E = 0`` and ``M = rne(P, sh)``, where ``M = 4096`` is encoded as
  ``{1, 0}``.
* ``P = 0`` gives the zero weight.

The child word on the gather bus is ``{k3, phi3, ckk3, ckp3, cpp3, G16}``.

The gather value is ``w * a * exp(-chi2/2) / sqrt(S)`` with ``S`` as an integer, so
a child survives while that product is above 2^-28. A child with ``w * a = 0.4`` at
5 sigma survives for any ``S`` below 2^17. At ``chi2 = 64``, where ``chi``
saturates, every child underflows.

3.5 Merge
---------

Tile ``j`` merges the re-broadcast children of ranks ``2j`` (``a``) and ``2j + 1``
(``b``) by moment matching. Here ``wa`` and ``wb`` are their normalized weights,
``ws = wa + wb`` and ``e`` is the leading-one position of ``ws``::

   w_m = sat16u(ws)
   if ws = 0: the merged component is a's state with weight 0
   alpha = min(rne(wa * RECIP[idx(ws)], e), 65536)   wa/ws, Q0.16
   beta  = 65536 - alpha
   dk = k_a - k_b, dp = phi_a - phi_b                 19 bits
   gamma = rne(alpha * beta, 16)
   uk = rne(gamma * dk, 16), up = rne(gamma * dp, 16)
   k_m   = sat18(k_b + rne(alpha * dk, 16))
   phi_m = sat18(phi_b + rne(alpha * dp, 16))
   ckk_m = sat18(ckk_b + rne(alpha * (ckk_a - ckk_b), 16) + rne(uk * dk, 6))
   ckp_m = sat18(ckp_b + rne(alpha * (ckp_a - ckp_b), 16) + rne(uk * dp, 4))
   cpp_m = sat18(cpp_b + rne(alpha * (cpp_a - cpp_b), 16) + rne(up * dp, 2))

3.6 Track start
---------------

At a track start the parent is the seed: ``k`` and ``phi`` and ``ckk`` from the
seed word, ``ckp = 0`` and ``cpp`` from bits 17:0 of the register ``INIT_CPP``,
taken as a signed value. Tile 0 gives it the weight 32768 (1.0), every other tile
the weight 0.

4 Collapse arithmetic
=====================

The collapse takes the 2N children of one track-layer. Child ``i = 2t + c`` is
child ``c`` of tile ``t``.

4.1 Normalization
-----------------

With ``Emax`` the largest exponent and ``s = max(Emax - 1, 0)``, each magnitude is
aligned as ``a_i = rne(mag_i, s)``, so that the largest lies between 4096 and 8191.
With ``sum`` the sum of all ``a_i``, ``R = RECIP[idx(sum)]`` and ``e`` the
leading-one position of ``sum``::

   w_i = sat16u(rne(a_i * R, e + 1))

If ``sum = 0`` every child underflowed. Each weight is then the equal share
``32768 / 2N`` rounded to nearest (1365 for N = 12, 1638 for N = 10, 2048 for
N = 8 and 2731 for N = 6), the underflow counter counts one, and the track's
result carries the underflow flag.

4.2 Rank
--------

The rank of child ``i`` is the number of children ``j`` with ``k_j < k_i`` plus the
number of children ``j < i`` with ``k_j = k_i``, as signed compares. Ranks are a
permutation of 0 to 2N - 1.

4.3 Re-broadcast
----------------

The children are sent in rank order by tile row, four per cycle, each with its
normalized weight in place of the gather weight and its 5-bit rank tag. Beat
``b`` (0 to N/2 - 1) carries the children of ranks ``2b`` and ``2b + 1`` in lanes 0
and 1, for tile ``b`` of the west column, and those of ranks ``N + 2b`` and
``N + 2b + 1`` in lanes 2 and 3, for tile ``N/2 + b`` of the east column. Each
column's tiles thus listen to lanes of their own, and no broadcast wire joins
the two columns. All ranks are formed before the first beat: the compares run
while child 0 is aligned, the counts while child 1 is aligned, and the child
of each rank is found beside the sum, so that ranking adds no cycle to the
loop.

5 Result arithmetic
===================

After the tenth layer every tile returns its merged component ``c_j`` with weight
``w_j``. The result unit forms, in three passes over the N components:

* Pass A: ``W`` as the sum of ``w_j`` (20 bits), and the dominant component ``d``
  as the one with the largest weight, ties to the lower tile index.
* Pass B: with ``dk_j = k_j - k_d`` and ``dp_j = phi_j - phi_d``,
  ``R = RECIP[idx(W)]`` and ``e`` the leading-one position of ``W``, the mean
  offsets ``mk = rne(R * sum(w_j dk_j), 16 + e)`` and ``mp`` alike. The mean is
  ``sat18(k_d + mk)`` and ``sat18(phi_d + mp)``.
* Pass C: with ``ek_j = dk_j - mk`` and ``ep_j = dp_j - mp``, the inner terms
  ``ikk_j = sat20(ckk_j + rne(ek_j^2, 6))``, ``ikp_j = sat20(ckp_j + rne(ek_j ep_j, 4))``
  and ``ipp_j = sat20(cpp_j + rne(ep_j^2, 2))``, and the covariance
  ``sat18(rne(R * sum(w_j i_j), 16 + e))`` for each term.

If ``W = 0`` the mean and covariance are those of tile 0's component, which is then
also the dominant one. The mean and covariance are central moments about the
mixture mean, so rounding of the weights cannot bias the covariance.

6 Pipeline and scheduling
=========================

6.1 Frames and positions
------------------------

The scheduler counts frames of 6 cycles. Twelve positions take the frames in turn,
position ``p`` in frames ``12i + p``, so a position returns every 72 cycles. A track
in position ``p`` processes layer ``l`` in the ``l``-th frame of that position after
its start and takes 120 frames in all.

Tracks start only in the twelve frames 0, 8, 16, 25, 33, 41, 50, 58, 66, 75, 83 and 91
of a repeating count of 120 frames. These are positions 0, 8, 4, 1, 9, 5, 2, 10, 6, 3,
11 and 7, one start per position, so each position is free when its start frame
comes. A track starts in its frame when ``run`` is set and a paired seed and hit
packet wait. Otherwise the frame passes with the position empty. Starts, and so
results, are at least 8 frames (48 cycles) apart, and the rate is exactly one track
per 10 frames (60 cycles) while tracks wait. This fixed schedule replaces a rule of
"any free position, at least 8 frames after the last start". That rule can lock
into a pattern that starts one track per 64.9 cycles when tracks arrive every 11
frames, because a start in one position can block the next position's turn.

6.2 Loop
--------

The collapse loop runs from the read of a position's parent in the tile to the
write of its merged component, and must close within the 72 cycles before the
next read of the same position. It takes 54 cycles at N = 6 and at N = 12, because
the merge starts six cycles after the first re-broadcast beat for any N.
Assertions in the tile check the bound for every position: a merged write must
come within 72 cycles of its read, and a loop still open in its 73rd cycle fails
even when the position is not read again.

6.3 Stall
---------

``stall_q`` is set when the result buffer has room for fewer than two results
beyond those that the result unit is still computing. A result that has moved into
the egress's two-word skid buffer no longer takes a place. A result keeps its
place until its beat 1 has been read from the result buffer. With ``m_res_tready``
held low the fitter therefore writes exactly 64 results before the loop freezes:
63 in the buffer and one in the skid buffer. It freezes the loop: the tiles,
the scheduler, the collapse, the result capture and the bus registers. The stream
ingress and egress keep running, so the result buffer drains while the loop waits.
Results with stalls are bit-identical to results without them.

Every tile register holds exactly 2 cycles after the decision, in the same cycle in
all tiles: the decision is registered, each tile registers ``stall_in`` once, and
its registers hold in the next cycle. The top's own registers hold on the same
edge through ``hold_q``, one cycle after ``stall_q``. At N = 12 the farthest tile is
too far from one register, so the decision is registered four times
(``stall_copy_q[0]`` to ``[3]``, selected by ``GSF_STALL_COPIES``), each copy from the
same result-unit registers as ``stall_q`` and placed among its three tiles, which
take copy j/3. An assertion holds every copy equal to ``stall_q`` in every cycle.
At N = 6 the tiles take ``stall_q`` itself.

7 Run control and resets
========================

``CTRL.run`` gates track starts. While it is clear, both west ``tready`` outputs
stay low and the positions drain. The fitter is idle when ``run`` is clear, no
position holds a track and the result unit holds no result that it has not written.
Configuration registers can be written only while the fitter is idle.

Each clock domain has a reset synchronizer with asynchronous assertion and
synchronous release, followed by plain registers. The second plain register is the
synchronous reset of the core's other registers. The port gates are registers of
their own, set one edge earlier and cleared on the same edge, and the gate of the
fab domain, which holds only the AHB slave, also resets the slave. What a reset of one domain alone does, and the outcome of an access or a
transfer in the first cycle after it ends, is given in the interface document,
sections 5 and 6.

The register bus crosses from ``fab_clk`` to ``core_clk`` with a four-phase
handshake. The request carries the address, the write flag and the data, which stay
stable while the request is high. The acknowledge carries the read data and the
response. After its reset the core half accepts a request only once it has seen the
request line low, so a core reset alone never replays an access.

8 Memories
==========

All 13 memories are single-port SRAM macros at the top level, with registered read
data that is used without logic in front of the first register. Their Liberty views
are typical-only, so every figure that depends on them is an estimate.

The memories are listed in the following table.

==============  =====  ===================  =========================================
Use             Count  Macro                Access
==============  =====  ===================  =========================================
Seed ring       1      ``fakeram_256x64``   written by the seed stream, read at a start
Hit rings       10     ``fakeram7_256x32``  written by hit packets, read once a frame
Result buffer   2      ``fakeram7_128x64``  128-bit words, 2 per track, 64 tracks
==============  =====  ===================  =========================================

On the input memories the scheduler's read wins the port and the ingress write
waits with ``tready`` low. On the result buffer the write wins, at most 2 cycles in
48, and the egress reads in free cycles behind a two-word skid buffer. An SRAM read
issued before a frozen cycle is captured in a holding register that the stall does
not freeze. The model of ``fakeram7_128x64``, which the kit does not ship, is the
project's own.

9 Clocking
==========

``core_clk`` runs at 709 ps and enters at the north midpoint of the top. Its
insertion delay from the pin to any register or SRAM, through the tiles, is at most
650 ps, with a skew of at most 120 ps. The budget is 300 ps for the top's trunk to
the tile clock pins, 250 ps for the tile's own tree and 100 ps of margin. The top's
registers and the SRAMs are balanced to the arrival at the tile registers, not to
the tile pins. ``fab_clk`` runs at 2000 ps and serves only the register bus slave.

Clock gates are inferred by synthesis from the register enables, so the stall and
the local enables reach the registers through gates placed next to them. Every gate
has a test enable driven by ``test_mode``.

10 Power
========

ASAP7 supplies a grid of M1 and M2 rails. Each tile adds M5 straps at a 2.7 um
pitch and M6 straps at 5.4 um, and has its supply pins on M6. The M5 pitch is
half that of M6 because the thin M2 rails, not the straps, limit the drop under
clusters of clock buffers. The top adds M5 and M6 straps in the spine, M7 straps over
the spine and the tiles, which join the tiles' M6 pins, and an M8 and M9 mesh fed
from bumps on M9, with bumps directly over the input SRAM block. The static drop
limit of 3% per rail is shared as 2.5% in the top's grid and 0.5% inside a tile,
since the drops add. SRAM power for the drop analysis is 1.5 mW per 256x32, 2.5 mW
per 256x64 and 2.0 mW per 128x64. The top's analysis loads each tile with the power
of the tile's own sign-off run.

11 Test
=======

Full scan uses muxed scan flops in both domains, with separate chains per clock.
Each tile has four chains. The top has nine chains: chains 0 to 7 on ``core_clk``
run through the tile chains and the top's own registers, and chain 8 holds the
``fab_clk`` registers. No chain ends on a synchronizer's first stage. Mode
``shift`` runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` held at 1.

12 Size
=======

The cells were counted at the first synthesis of each level at 709 ps and the
slow corner. The tile came to between 35,700 and 38,600 cells (6,556 registers),
depending on the setup margin that synthesis aimed at. The top's own logic, with
the tiles as black boxes, came to 43,800 cells at N = 6 and 49,600 at N = 8 in a
trial that missed the clock, and to 68,500 at N = 12 in one that met it. A placed
tile of the first netlist held 36,500 cells with its taps, 9% more than its
netlist.

The number of tiles is therefore set to N = 6, which was estimated at about
300,000 placed cells (six tiles of about 41,000 and a top of about 55,000),
against 390,000 at N = 8. As built (layouts T7 and P26) the fitter holds
266,329 placed cells, six tiles of 35,632 and a top of 52,537. Throughput does not depend on N. The tile and the collapse are larger than
their estimates, mainly because an 18-bit multiply at the slow corner needs two
pipeline stages, and because ASAP7's scan flops have only an inverted output.

13 Tile outline and port budgets
================================

The tile's outline is derived from its synthesized cell area with every register
as its scan twin and the taps, at 68% utilization, and is 0.72 as wide as it is
high, so that three tiles stand in each column beside a spine that holds the top
region at 62% at N = 6. The tile netlist gives an outline of 77.4 x 107.5 um.

Every tile port is registered at both ends, so a bus hop between the top and a tile
is split at the tile's pin. The budgets are given in the following table. The part
outside the tile is the top's half of the hop: about 300 ps of spine wire and
repeaters at SS, 60 ps for the launching register or the capturing setup, and 90 ps
of clock skew between the levels. The tile keeps 709 - 450 - 21 = 238 ps for its
own pin-to-register and register-to-pin paths.

=========================================  ===========  ============
Ports                                      Outside      Early
=========================================  ===========  ============
Frame, re-broadcast, stall, reset, index   450 ps       0
Gather outputs                             450 ps       0
Scan inputs and outputs                    450 ps       0
``scan_en``, ``test_mode``                 300 ps       0
=========================================  ===========  ============

The test controls are static in both modes and are timed at this period only so
that layout repairs the shift paths. The top takes them from its own ports and
spreads them over the die, so they are given 300 ps outside.
