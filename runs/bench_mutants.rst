.. ===========================================================================
.. bench_mutants.rst : mutants and coverage of the testbench
.. ===========================================================================

===============================
Run F1 to F7: Bench and Mutants
===============================

1 Runs F1 to F5
===============

The first sign-off function run of the top (F1) passed the bench with eleven runs
and failed the design check, because the design description did not list the
hardened tile among its macros. With the tile listed, run F2 drew 30 mutants over
all modules and 20 more in control logic:

::

   fail all: 83.333 % (at least 85), 25 of 30 caught
   note: survivor 21 (all): rtl/gsf_ahb_slave.sv:112: bit 1 of a constant inverted
         in 'IDLE, ERROR_SECOND: begin'
   note: survivor 27 (all): rtl/gsf_stall.sv:23: u_stall.result_computing inverted

Each survivor was answered with a test from the ports. A run ``test=rings`` fills
both rings to exactly 256 entries. Every register is read back after each core
reset. Accesses follow each other through ERROR responses with no idle cycle.
The backpressure run checks that exactly 64 results are written before the loop
freezes. Directed phases of ``test=numeric`` reach the rounding of ``z`` and every
entry of the square-root table. Run F3, on the same draw, caught 28 of 30 and 19
of 20.

The following survivors remain, because no port can show them. Tile 5's
``merge_last`` stuck at 1 sends extra merged beats, but the top reads the gather
control of tile 0 only. A rounding guard of the result unit for shifts of 33 and
more needs a weight sum of 4.0, which normalized weights never give. The inverted
``access_word`` register of the register file is read only two cycles after it is
loaded, where the inversion cancels.

Run F4 drew the tile's own mutants, with the top's bench, and caught 25 of 30 and
17 of 20, one short of the bar of 26. Its survivors are rounding guards in the
merge and the mixture, a broken tie in the exponent's index, and the merged beat's
``gather_last``. Run F5 measured coverage at 99.8% of lines and 99.3% of branches.
The eleven points left are unreachable: the unused states of the AHB slave, the
saturation of a 32-bit counter, a weight sum of zero or of 2.0 and more, and a
likelihood mantissa that no table product reaches.

The counts before and after are compared in the following table.

==========  ========  ===========  ================
Run         Level     All (of 30)  Control (of 20)
==========  ========  ===========  ================
F2          top       25           17
F3          top       28           19
F4          tile      25           17
==========  ========  ===========  ================

2 Runs F6 and F7
================

The whole sign-off runs S13 and S14 passed their mutant bars, but left seven
mutants of the tile's draw and four of the top's alive. Two of them can be
reached from the ports, and the bench now reaches them.

A stall always begins in the same cycle of the six-cycle frame. Phases are
counted here as a tile's child age modulo 6. The result unit captures a track's
merged components in phase 0, the claimed result places rise only then, and the
loop is held two cycles after ``stall_q`` is decided, so every hold begins in
phase 3. At that point each tile holds the gain of child 0 of the track-layer in
its cycle 15, while ``b_round`` already carries the rounding of child 1. Tile
mutant 104 of S13 (``b_round_q`` loaded in stalled cycles too) therefore gives
child 0 the rounding of child 1 at every stall. That moves the child's ``cpp``,
``ckp`` and ``phi`` by one least significant bit at most, and under the default
layer constants the change was rounded away before any result (in tile 0 over
the stalls run, 7 gains changed and no result did). The stalls run now has a
second phase of 160 tracks under layer constants without energy loss, where
child 1 adds a curvature variance of 65535 and the hit variance is 20000, with
the egress taking a beat on 3% of cycles for 6000 cycles, so that about every
result ends a stall. On a copy of the RTL with this mutation, 4 results of that
phase differ from the model.

Top mutant 104 of S14 (``~s_hit_tready`` taken as 0 in ``open_d``) keeps
``s_hit_tready`` low when one hit ring slot is left and the ready has just
fallen under a tlast beat that completes no packet. The rings run now sends a
packet cut short after two beats in that state, and expects the ring to take the
packet of group 255 after it. The mutated copy stops after 767 of the 770 beats.

Tile mutants 90 (``merge_last`` loaded in every cycle) and 98 (``p_q`` loaded in
every cycle) differ from the RTL only in held cycles, and change an output only
where the loop is held in phase 5. ``merge_last`` is read when the merge starts,
in phase 5, and ``p_q`` in cycles 23 and 24 of a child, in phases 5 and 0.
tests/mutant_survivors.py now follows the stall path from reset over every
egress pattern and every result sequence of 1 to 60 cycles. A hold begins in
phase 3 only, and in all six phases when captures may fall in any phase. Copies
of the RTL with either mutation pass all twelve bench runs. A probe of tile 0 in
the stalls run as it was before this change found all 1,120 held cycles in
phase 3. The probe was not kept, because the bench may not reach inside the
design.

Tile 5's ``merge_last`` stuck at 1 (top mutant 2 of S14) stays as argued in
section 1.
The RTL assertion ``gather_valid_agree`` fails on it in every run, but the
mutants check runs the RTL without its assertions.

Run F6 drew the tile's mutants again, and run F7 the top's, on the bench with
both changes:

::

   F6   PASS  mutants      2 of 2 items passed, 171 s
        86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
        95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
   F7   PASS  mutants      2 of 2 items passed, 520 s
        96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
        95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

F6 caught the ``b_round_q`` mutant in ``test=stalls`` (now number 103), and F7
caught the ``open_d`` mutant in ``test=rings``. Neither draw contained a
``merge_last`` mutant. Each drew one other mutant in its place, and caught it.
Tile mutant 90 rests on the copy and the search above, and tile 5's
``merge_last`` on the argument of section 1. The twelve runs take about 4 s
together in Verilator, and 128,542 cycles against 115,413 before. Coverage on
the changed bench is 99.8% of lines and 99.4% of branches at the top, and 100%
and 99.8% in the tile. The gate simulations ran on it in the whole sign-off
runs S15 and S16, 24 of 24 at each level.

The counts before and after are compared in the following table.

==========  ========  ===========  ================
Run         Level     All (of 30)  Control (of 20)
==========  ========  ===========  ================
S13         tile      26           17
F6          tile      26           19
S14         top       28           18
F7          top       29           19
==========  ========  ===========  ================

The following survivors remain. Each is shown by a check, or argued, to change
no output, as the last column says. The stall path search models the RTL's stall
timing by hand, and the two arguments of section 1 are not checked by a
script.

=====  ======  ============================================  ============================================
Run    Mutant  Change                                        Reason
=====  ======  ============================================  ============================================
F6     1       rounding guard of the merge's ``uk``          exhaustive check, mutant_survivors.py
F6     21      rounding guard of the mixture's ``t``         exhaustive check, mutant_survivors.py
F6     26      bit 6 of ``chi_scaled_q`` stuck at 1          exhaustive check, mutant_survivors.py
F6     30      bit 18 of ``b_quotient_q`` stuck at 0         exhaustive check, mutant_survivors.py
F6     97      ``p_q`` loaded in stalled cycles              stall path search, mutant_survivors.py
F7     29      result rounding guard for shifts of 33 on     needs a weight sum of 4.0 (section 1)
F7     111     ``access_word`` inverted                      inversion cancels when read (section 1)
=====  ======  ============================================  ============================================

3 Mutants of the two-lane RTL
=============================

The whole sign-off runs S18 (tile) and S19 (top) drew the mutants of the
RTL with the broadcast by tile column. The tile caught 26 of 30 and 19 of
20, with the survivors of F6 (1, 20, 25 and 29 in this draw, and 97 among
the controls), which the checks of section 2 cover. The top caught 29 of 30
and 19 of 20, and two mutants survived, as the following lines of its report
show.

::

   survivor 29 (all): rtl/gsf_result_calc_round.sv:20: bit 5 of 'shift - 6'd1' stuck at 0
   survivor 92 (control): rtl/gsf_collapse.sv:439: u_collapse.advance stuck at 1 in
     'advance && sum_valid_q', in the logic of u_collapse.slot_q

Mutant 29 is F7's rounding guard. Mutant 92 loads the child-of-rank table
``slot_q`` in held cycles too. While held, the counts that feed it do not
change, so a second load writes the same values, unless a track-layer's
reads are still going on when the next one reaches its sum stage. With N
tiles a track-layer is read in N/2 cycles after its sum stage, and the next
track-layer reaches that stage 6 cycles or more later, so the reads overlap
it only at N = 12. At the design's N = 6 the mutant therefore changes no
output. The mutant was put by hand into a copy of the RTL and run through
the collapse unit bench: it failed the three runs at N = 12 with hold (76,
129 and 150 errors) and passed those at N = 6, 8 and 10 and at N = 12
without hold, as the argument says.
