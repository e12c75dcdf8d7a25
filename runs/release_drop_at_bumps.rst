.. ===========================================================================
.. release_drop_at_bumps.rst : release top's drop fed at the bumps
.. ===========================================================================

=============================================
Run A2: Release Top's Static Drop at the Bumps
=============================================

The floorplan and integration documents of release 1.0 said that sign-off
fed the top's static drop at the bump feed points of the floorplan (section
7.3). It did not. The configuration ``signoff/gsf_fitter.toml`` names no
``power.sources``, so sign-off fed each rail over the whole of its M9 straps,
which are the top's supply pins. A sign-off run of the ``ir`` check alone on
the release's layout P26 (commit d34177a, build of the release rebuilt
byte-identical) says so:

::

   PASS  ir           2 of 2 items passed, 807 s
           note: static, with ideal supplies: VDD over its 27 pin shapes on M9; VSS over its 26 pin shapes on M9

The same check was then run from a copy of the configuration, not
committed, that includes the feed points written by the floorplan script
(``build/gsf_fitter/power_sources.toml``). The first try failed on the VSS
rail, because the script also puts feed points on a VSS strap west of the
first one that the grid draws (x 2.162 um):

::

   ERROR ir           1 of 2 items passed, 754 s
           error drop/VSS: power.sources: ['M9', 2.162, 27.07] lies on no wire of VSS

With the 32 points of that strap left out (1,464 points on drawn straps), the
check passed:

::

   drop/VDD 1.3153 % (at most 2.5), 9.21 mV at u_hit_in.g_buffer[0].u_buffer.u_macro (115.454, 324.192)
   drop/VSS 1.2799 % (at most 2.5), 8.96 mV at u_hit_in.g_buffer[2].u_buffer.u_macro (92.47, 246.336)

The figures of the two ways of feeding are compared in the following table.

==============================  =========  =========
Sources                         VDD        VSS
==============================  =========  =========
Whole M9 straps (S24, S26)      1.146%     1.112%
Bump feed points (A2)           1.315%     1.280%
Limit                           2.5%       2.5%
==============================  =========  =========

The release stays within its limit with the bumps as sources, and its
sign-off is unchanged. The documents now say which sources each figure
used. The derivative top's configuration includes its feed points, all of
which lie on drawn straps (checked against its placed DEF), so its sign-off
judges the drop at the bumps. The release's floorplan script keeps the stray
strap in its feed points; the file is not read by the release's sign-off.
