======================================================================
Runs SN5 to SN8, CN2 and CI2: Derivative Sign-off on Layout N6 and CI
======================================================================

Layout N6 (commit c7397da; ``runs/n12_top_routed.rst``) gives the far port
registers of each stream a clock branch of their own. ``make views12`` in
the working checkout at commit a22b927 rebuilt it from the floorplan, and
its final DEF equals that of N6's first build byte for byte (MD5
1e555bcf...; the tile's 6b0e5f30... is TN1's). Each sign-off below ran with
``make signoff12`` in a clone of its commit, with these layouts copied into
the clone's build folder, where ``make views12`` found every stage up to
date.

1 Runs SN5 and SN6 (commit d6ad749)
===================================

The tile's run SN5 passed, with the figures of SN3 (the same layout):

::

   SIGNOFF PASS gsf_tile_n12: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=32600 die_area_um2=8335.2 power_mw=11.226 setup_slack_ns=0.022112 hold_slack_ns=0.010339

The top's run SN6 was stopped after 2,242 s, during its drc check, once
the clocks check had shown the row that ``signoff/pending`` still held for
the port skew to be stale:

::

   FAIL  clocks       16 of 17 items passed, 2089 s
           fail pending/port_skew/*: nothing fails under the pending row gsf_fitter_n12:clocks:port_skew/*: remove the row

Every port skew item passed on N6, so the fix of layout N6 closed the miss
of SN4. Every check that ended before the stop passed (lock, design, size,
bench, structure, placement, grid, coverage, crossings, equiv, parasitics,
electrical, slack 42 of 42, macros, corners, power, lvs, gatesim,
exceptions, constrained, sdc, routing, rtl). Commit 3267e6a removed the row.

2 Runs SN7 and SN8 (commit 3267e6a)
===================================

``make signoff12`` in a clean clone of commit 3267e6a ran the tile (SN7),
then the top (SN8), both with ``--record``, then the own checks and the
floorplan check at both levels, and passed (``make signoff12 passed``).
Run CI2 (section 4) used the cores beside it.

::

   SIGNOFF PASS gsf_tile_n12: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=32600 die_area_um2=8335.2 power_mw=11.226 setup_slack_ns=0.022112 hold_slack_ns=0.010339

   PASS  clocks       10 of 10 items passed, 1642 s   (tile)
   PASS  slack        42 of 42 items passed, 886 s    (top)
   PASS  drc          3 of 3 items passed, 6397 s     (top)
           note: the deck ran on 288 of the die's 1440 windows; --seed draws others
           note: 264208 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: synth_cells=58114 die_area_um2=1.3925e+05 power_mw=230.74 setup_slack_ns=0.01623 hold_slack_ns=0.003572
   SIGNOFF PASS gsf_fitter_n12: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's report gives: setup +16.2 ps and hold +3.6 ps over every mode and
corner; port skew 28.6 ps (limit 35.45 ps; SN4 had 70.9 ps); clock latency
402.5 ps and skew 72.5 ps; power 230.7 mW in the workload at TT; static
drop 1.31% (9.18 mV) fed at the 1,288 bump points of each rail; no DRC
violation in the 288 windows drawn; 85,584 placed cells. The tile's
figures equal SN3's and SN5's. Its mutant check passed with the survivors
listed in the report (6, 29, 96, 97, 99 at the top), which
``tests/mutant_survivors.py`` covers as before.

3 Run CN2, the own checks on N6
===============================

Run CN2 was ``make check-own12`` and ``make check12`` in the working
checkout at commit 3267e6a, on the same layouts N6 and TN1 (the working
build holds the DEFs named above). Every check passed.

- Scan shift: the tile's 4 chains in 4 s, the top's 9 chains through all
  twelve tiles in 34 s. The four-state run (``xcheck``) passed, 2,996
  core-clock and 1,059 fabric-clock cycles checked.
- Flat timing, twelve tile netlists with their parasitics and the top's
  (89,725 registers), each mode and corner in a session of its own, 30.7 to
  35.7 s and at most 2.59 GB a session. Worst setup at SS in mode func:
  broadcast +5.70 ps (``u_collapse.bcast_child[70]`` to tile 0), gather
  +26.21 ps, stall inputs +85.73 ps, stall copies 0 to 3 +120.64, +150.83,
  +85.73 and +185.92 ps, each as a section of its own. Worst hold: +5.18 ps
  at FF (a scan link in the collapse), +7.42 ps at FF on the gather paths.
  On N5e (CN1) these were +33.3, +69.9 and +113.3 ps: every section lost
  27 to 44 ps from N5e to N6, where N6 changed only the clock tree step.
  Why was not traced; sign-off's slack, which times the tiles through
  their views, passed on N6 (SN6, SN8).
- Clock insertion through the tiles: 447.4 ps at SS and 268.7 ps at FF
  (limit 650 ps), skew 88.3 ps at SS and 53.1 ps at FF (limit 120 ps).
- Floorplan check: tile 68.0% placed, SLVT 24.3%, 117.83 x 70.74 um, 423
  pin shapes on the east edge, clock +0.02 um from its middle; top 63.4%
  placed, SLVT 24.4%, 1.600, channels at most 11.82 um, strip capacity
  792 nets for 1,042 tracks (west) and 689 for 1,051 (east) at the worst
  cuts, 9 scan chains.

4 Run CI2
=========

Run CI2 was ``.ci/run`` with no home folder, in a fresh clone of commit
3267e6a and an empty build folder, with the four lanes of commit d6ad749
(release 1.0 and the derivative, each a flow lane and a function lane).
Every step passed, 23 of 23, in 3,495 s (58.3 minutes; 58.5 with the
package installs). Runs SN7 and SN8 used 8 threads beside it for the whole
time, so the cores were oversubscribed (CI's own processes took 344 CPU
minutes, about 5.9 cores on average) and the times are longer than on an
idle machine.

==============================  =======  ==============================  =======
Lane and step                   Seconds  Lane and step                   Seconds
==============================  =======  ==============================  =======
release-flow                             derivative-flow
ci-flow                         898      ci-flow12                       2,865
ci-gate-tile, ci-gate-top       1        ci-gate-tile12, ci-gate-top12   1
ci-early-tile                   196      ci-early-tile12                 172
ci-early-top                    311      ci-early-top12                  344
ci-floorplan                    18       ci-floorplan12                  24
ci-equiv                        104      ci-equiv12                      89
Lane total                      1,528    Lane total                      3,495
release-function                         derivative-function
ci-model                        12       ci-survivors12                  9
ci-survivors                    10       ci-bench12                      139
ci-bench                        128      ci-function-tile12              545
ci-function-tile                452      ci-function-top12               1,565
ci-function-top                 1,071
Lane total                      1,673    Lane total                      2,258
==============================  =======  ==============================  =======

The aim of 30 minutes is missed by 28 minutes. The derivative's flow lane
sets the total: its flow (the tile and the top from synthesis through
detailed routing and views) took 2,865 s here, against 1,659 s in CI1 with
two lanes, because four lanes and the sign-off shared the cores. The four
lanes took the total from CI1's 4,892 s to 3,495 s under a like load. The
release bench of commits 1a6fd23 to ccd7743 (a stall sequence for each
configuration and a third reset) passed its function checks here for the
first time in CI.
