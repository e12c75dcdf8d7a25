.. ===========================================================================
.. release_1_0.rst : release run of version 1.0
.. ===========================================================================

=====================================
Runs S25 to S28 and C9: Release 1.0
=====================================

1 Run
=====

``make release`` ran once in a fresh clone of commit d14f8e7, the release
commit, beside the working copy, with an empty build folder and an empty home
folder, from 18:14 to 19:54 UTC. It rebuilt both levels from the RTL to GDS
and their views, ran ``make signoff`` (the whole sign-off of the tile, run
S25, and of the top, run S26, each with ``--record``; the own checks, run
C9; the floorplan check), and then ``signoff run --release`` at the tile
(run S27) and at the top (run S28), each in a folder of its own. Every part
passed, and the target ended with ``release passed``. The final DEFs of both
levels are byte-identical to those of runs S23 and S24 (layouts T7 and P26),
and the recorded figures equal the committed ``runs/signoff.csv``.

2 Results
=========

The verdicts are given in the following table.

=====  =====  ================  ==============================================
Run    Level  Kind              Verdict
=====  =====  ================  ==============================================
S25    tile   whole, recorded   SIGNOFF PASS, 27 passed
S26    top    whole, recorded   SIGNOFF PASS, 29 passed
C9     both   own checks        scan shift, four-state run, flat timing in both
                                modes at both corners, clock insertion and skew,
                                floorplan check: all pass
S27    tile   release bars      SIGNOFF PASS, 28 passed (``record`` 19 of 19)
S28    top    release bars      SIGNOFF PASS, 30 passed (``record`` 20 of 20)
=====  =====  ================  ==============================================

The last lines of the two release runs were these:

::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gsf_tile: 28 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gsf_fitter: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults
   release passed

The figures are those of S23 and S24: setup +28.3 ps (tile) and +28.9 ps
(top) at SS, hold +10.4 ps and +7.0 ps at FF, drop 0.221% and 1.146%, power
11.58 mW and 154.7 mW, mutants 26 of 30 and 18 of 20 (tile), 29 of 30 and 19
of 20 (top).

3 What the runs did not judge
=============================

The reports state the following limits, which hold for S23 to S28 alike.

- ``antenna`` is not applicable, because the kit has no antenna rules
  (record ``signoff_closure.rst``, section 5).
- The DRC deck ran on a sample of windows, 36 of the tile's 88 and 154 of
  the top's 770, and the markers in rules that stock blocks break too
  (22,683 in 11 rules at the tile, 123,400 in 17 at the top) are not judged.
- The SRAMs are black boxes with no layout in DRC, taken as their LEF pins,
  and the paths, power and drop that touch them are estimates, because their
  views are typical-only.
- The top times each tile by the tile's Liberty views, not flat. The own
  flat timing covers that (+7.27 ps setup, +7.15 ps hold in C9).
- Power is taken from a run without cell delays, so glitch power is left
  out.

4 Continuous integration
========================

``.ci/run`` ran in a fresh clone of commit 9c52d48 (the release commit with
the integration notes' known limits and the tool notes added), with an empty
build folder and no home folder set. Its ``make ci`` passed 12 of 12 steps,
the bench with the index checks among them (12 tests passed), in 22 minutes
(19:58 to 20:20 UTC).
