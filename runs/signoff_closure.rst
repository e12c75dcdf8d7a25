.. ===========================================================================
.. signoff_closure.rst : one make signoff from a clean checkout
.. ===========================================================================

=============================================
Runs S23, S24 and C8: Sign-Off from a Clone
=============================================

1 Run
=====

``make signoff`` ran once in a fresh clone of commit 12f582e, beside the
working copy, with an empty build folder and an empty home folder. It built
both levels from the RTL to GDS and their views (about 4 minutes at eight
layout threads), ran the whole sign-off of the tile (run S23, 11 minutes)
and then of the top (run S24, 27 minutes), each with ``--record``, and then
the own checks (run C8): scan shift through every chain, the four-state run,
flat timing in both modes at both corners, and the clock insertion and skew.
The whole took 45 minutes, from 16:49 to 17:35 UTC, and ended with
``make signoff passed``. The final DEFs of both levels are byte-identical to
those of layouts T7 and P26. The figures written to ``runs/signoff.csv``
equal the committed ones, so the file did not change. The floorplan and scan
targets were not part of ``make signoff`` at that commit; ``make check`` was
run at once in the same clone on the same build and passed at both levels
(pin sides and shapes, utilization 68.4% and 61.5% placed, SLVT 26.4% and
23.7%, channels 11.96 um, nine chains of 1,142 to 1,143 own flops and 90).
The target now runs it too.

2 Tile, run S23
===============

The tile passed every check that applies, as the following lines of its
report show.

::

   PASS  slack        30 of 30 items passed, 144 s
         pass setup/func/SS: 0.028255 ns (at least 0), u_merge.u_m1.y[3]$_DFFE_PP_/QN
              to u_merge.u_m1.g_piece[0].g_low.piece_product[23]$_DFFE_PP_/D
   PASS  ir           2 of 2 items passed, 604 s
         drop/VDD 0.19929 % (at most 0.5), 1.39 mV at clkbuf_leaf_47_core_clk
         drop/VSS 0.22086 % (at most 0.5), 1.55 mV at clkbuf_leaf_5_core_clk
   PASS  power        total 11.58 mW on the run test=workload, mode func, corner TT
   PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught
                      control 90 % (at least 70), 18 of 20 caught
   N/A   antenna      the kit has no antenna rules
   PASS  goals        die_area_um2 8315.5 (at most 8320)
   SIGNOFF PASS gsf_tile: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults, record

Hold is +10.4 ps at FF. The surviving mutants are numbered as in S18 (1,
21, 26 and 30, and 90 and 98 among the controls) and are the kinds that
``tests/mutant_survivors.py`` shows to change no output.

3 Top, run S24
==============

The top passed every check that applies, as the following lines of its
report show.

::

   PASS  slack        setup/func/SS: 0.028864 ns (at least 0), s_hit_tdata[61]
                      to u_hit_in.beat_data_q[61]$_DFFE_PP_/D
   PASS  ir           drop/VDD 1.146 % (at most 2.5), 8.02 mV at clkbuf_2_0__f_core_clk
                      drop/VSS 1.1121 % (at most 2.5), 7.79 mV at clkbuf_leaf_76_core_clk
   PASS  power        total 154.7 mW on the run test=workload, mode func, corner TT
   PASS  mutants      all 96.667 % (at least 85), 29 of 30 caught
                      control 95 % (at least 70), 19 of 20 caught
   PASS  drc          deck ran 258 rules, 1564 s
   N/A   antenna      the kit has no antenna rules
   PASS  goals        bench_mtracks_per_s 23.507 (at least 23.5)
                      die_area_um2 74878 (at most 74900)
   SIGNOFF PASS gsf_fitter: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

Hold is +7.0 ps at FF. The surviving mutants are 29 and 92, as in S22
(record ``bench_mutants.rst``, section 3).

4 Own checks, run C8
====================

Every own check passed, as the following lines of the log show.

::

   SCAN SHIFT PASS in 2 s        (gsf_tile, chains of 1,583 and 1,584 flops)
   SCAN SHIFT PASS in 7 s        (gsf_fitter, chains of 5,891 and 5,895 flops and 90)
   XCHECK PASS in 0 s
   FLAT TIMING func slow PASS    overall setup +7.27 ps, broadcast +14.62 ps
   FLAT TIMING func fast PASS    overall hold +7.15 ps
   FLAT TIMING shift slow PASS
   FLAT TIMING shift fast PASS
   CLOCK INSERTION func slow PASS   Insertion 355.7 ps, skew 47.8 ps
   CLOCK INSERTION func fast PASS   Insertion 212.3 ps, skew 28.0 ps
   Own checks passed
   make signoff passed

The flat setup slack of +7.27 ps lies inside tile 1, where sign-off's timer
gives the same path +46.1 ps (run A1).

5 Antennas
==========

Both runs report ``antenna`` as not applicable because the kit has no
antenna rules. The ASAP7 technology LEF and the cell LEFs carry no antenna
values, and neither the kit's design rule manual nor the flow's DRC deck has
an antenna rule. This is true of the kit, not a fault of the sign-off
command, so no pending row stands. The router's own ``check_antennas`` on
both final layouts reported 0 net and 0 pin violations, which without rules
checks nothing. Antennas therefore stand unchecked, as listed in the README.
