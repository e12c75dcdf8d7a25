.. ===========================================================================
.. n12_wire_estimates.rst : derivative top, wire estimates and sign-off
.. ===========================================================================

==========================================================================
Runs N17 to N19, SN11 to SN14, CN5, CN6 and CI3: Derivative Wire Estimates
==========================================================================

1 The miss on layout N14
========================

Layout N14 of the derivative top missed setup on the broadcast paths from
the collapse's re-broadcast registers to tiles 0 and 6: -43.9 ps in the
flow's final report, -47.2 ps in sign-off's slack check and -59.37 ps in own
flat timing (run record ``error_response_reset.rst``, sections 3 and 5). The
worst path in the flow, ``u_collapse.bcast_child[176]`` to
``g_tile[0].u_tile/bcast_child[176]``, was read again on the routed layout
with its parasitics. Its launching register is clocked at 433 ps, and the
data then takes 537 ps over about 470 um: an inverter and eight 2x buffers,
each driving 57 to 70 um of wire and 8 to 18 fF, with edges of 52 to 105 ps.

The flow had not seen the miss before routing. On the database after the
clock tree (``4_cts.odb`` of N14), the same layout was timed four ways:

==========================================  =========  ============================
Wires                                       Worst      Broadcast to the tiles
==========================================  =========  ============================
Flow's estimate (platform figure per um)    +11.7 ps   +23.2 ps or more
Estimate from the extraction rules          -63.8 ps   -63.8 ps (tile 0)
First global route, flow's estimate         -61.5 ps   -61.5 ps (tile 0)
Extracted, routed, before routed repair     -56.3 ps   (flow's routing log)
==========================================  =========  ============================

The platform prices every signal wire at 0.173 fF and 32.3 ohm a micron
before extraction. Over the 18,655 routed signal nets of N14 longer than
20 um, extraction gave 0.207 fF a micron (vias and neighbours included) and
30.5 ohm. The repairs at placement and after the tree therefore saw slack on
these paths and kept the 2x buffers; the repair on global routes, which did
see the miss, was taken back by its own full timing (WNS -74.2 ps, area
+13.9%), and the routed repair stopped once its gain per area fell. The
placement change of commit a0db2b9 only moved the paths across the line:
N13 had met setup with the same flow.

2 Changes
=========

* Commit 4311bbc adds the tool hook ``tools/estimate_rules.tcl``, which
  reads the platform's extraction rules so that the layout tool's estimates
  foretell extraction from placement on.
* Commit 349023c has the derivative top read it (its own
  ``flow/gsf_fitter_n12/wire_rc.tcl``, ``ESTIMATE_RULES_TCL``), and lets the
  first global route take up to 100 rip-up rounds in place of the flow's 30,
  since trial N17 ended its 30 with the overflow still falling. The Makefile
  counts a level's tool hooks among its floorplan inputs. The released
  levels do not read the hook, so their netlists and layouts are unchanged.
* Commit c6f9068 mends what the first layout with these estimates (N18)
  showed: the released floorplan's soft keep-outs over the gaps between tiles
  made the legalizer push port cells that had to move out of the stream
  channels into the spine. ``place_ports.tcl`` takes away the keep-outs over
  the two stream channels once the port cells stand there, and
  ``cts_post.tcl`` leaves a port clock gate with a register beyond 40 um to
  the released hook, which moves such a gate.

3 Layouts
=========

Setup and hold are from the flow's final report; overflow is the total of the
first global route's final congestion report; area is the standard-cell area.

=====  ========  ===========================================  ======  =====  ========  ===  ======
Run    Commit    Change                                       Setup   Hold   Overflow  DRC  Area
=====  ========  ===========================================  ======  =====  ========  ===  ======
N14    a0db2b9   (before)                                     -43.9   +4.1   3         0    13,821
N17    349023c   trial: N14's floorplan, estimates from the   +20.3   +5.1   5         0    13,480
                 rules, 30 rip-up rounds (stages run by
                 hand from an uncommitted tree)
N18    349023c   make views12 in a clean clone                \-      \-     \-        \-   \-
N19    c6f9068   make views12 in the same clone               +20.7   +6.0   0         0    13,467
=====  ========  ===========================================  ======  =====  ========  ===  ======

N17 was laid out from N14's floorplan with the hook read and the flow's 30
rip-up rounds: +29.4 ps after the tree, +11.8 ps at the first global route
and +25.7 ps after the repair there (N14: +11.7, -61.5 and -59.3 ps), and
+20.5 ps after the routed repair with no router violation. A global route of
its tree database with up to 100 rounds ended at 3 tracks in 45.

N18 stopped in the clock tree stage: the released hook tried to move clock
gate ``clockgate$_1903``, which the level held in place, to the middle of its
registers (``ODB-0359``). The placement's legalization had moved 482 port
cells more than 20 um, the most 105.2 um, from the outer ends of the stream
channels into the spine, among them that gate's registers
``u_result.out_q[14]`` to ``[20]``. N14 had moved cells as far (106.3 um),
N17 only 10.4 um.

N19, with commit c6f9068, moved no cell more than 32.8 um in the placement's
legalization and held 871 port cells through the tree stage, none of them a
gate left to the released hook. Setup was +29.2 ps after the tree, +2.3 ps
at the first global route and +27.2 ps after the repair there. The first
global route ended with no overflow after its rounds. The flow gate
(``scripts/flow_gate.py``) passes all seven items of the level.

4 Own checks and equivalence
============================

The floorplan checks (``make check12``) pass at both levels: the top is 62.2%
placed, 29.3% of its cells SLVT, with nine scan chains of 1,701 or 1,702 and
92 flops. The equivalence proof of the top passed on N19 (``make
top12.equiv``: EQUIVALENT, scan controls held at 0). The own checks on N19
(CN5, ``make check-own12``) passed scan shift, the four-state run, flat
timing and clock insertion:

============================  ===========================  ===========================
Item (SS, mode func)          N14 (CN4)                    N19 (CN5)
============================  ===========================  ===========================
Flat setup, broadcast         -59.37 ps                    +5.18 ps
Flat setup, gather            +37.93 ps                    +47.86 ps
Flat setup, stall copies      +11.98 to +182.16 ps         +77.97 to +218.79 ps
Flat setup, overall           -59.37 ps                    +3.96 ps
Flat hold at FF, overall      +4.13 ps                     +6.00 ps
Insertion at SS and FF        444.9 and 267.2 ps           437.4 and 271.2 ps
Skew at SS and FF             77.5 and 41.4 ps             75.5 and 47.1 ps
============================  ===========================  ===========================

The worst flat setup path of N19 at SS is that of broadcast bit 54 to tile 0;
the overall worst, +3.96 ps, runs from ``scan_in[7]`` into tile 6's scan
input, which mode func leaves timed. Flat timing counts gates whose inputs
switch together, which sign-off's timer does not model (tools README), so it
reads a few ps under sign-off.

5 Sign-off
==========

Three runs of the derivative tile, whose layout TN1 is unchanged, passed
with the same figures (setup +22.1 ps at SS, hold +10.3 ps at FF, power
11.23 mW in the workload at TT, static drop 0.259%):

=====  ========  =============================================================
Run    Commit    Result
=====  ========  =============================================================
SN11   77cd9bf   SIGNOFF PASS, 26 passed, in a clean clone before these
                 changes, to see the tile's bench pass with the slave repairs
SN12   c6f9068   SIGNOFF PASS, 26 passed, in the clean clone of N18 and N19
SN13   47b390f   SIGNOFF PASS, 26 passed: the tile's part of ``make
                 signoff12`` in that clone, after the pending rows of N14
                 were removed
=====  ========  =============================================================

The tile's mutant draw leaves survivors 1 and 21 (rounding guards in
``gsf_tile_round.sv``), 26 (bit 6 of ``chi_scaled_q`` stuck at 1), 30 (bit
18 of ``b_quotient_q`` stuck at 0) and, in control logic, 90
(``advance && bcast_first`` stuck at 1) and 98 (``advance && (age[22] ||
age[23])`` stuck at 1). No better test was written for them in this work.

Before the whole run of the top, sign-off's clocks and slack checks alone
ran on N19 at commit c6f9068 (``signoff run --only clocks,slack``). Clocks
passed its 16 items: port skew 13.6 ps at SS (limit 35.45 ps; 32.5 ps on
N14), none of 341 port registers over, clock slew 52.0 ps at TT (limit
60 ps). Slack passed 42 of 43 items, setup +24.6 ps at SS and hold +3.1 ps at
FF, and failed only the pending row of N14's setup miss, under which nothing
failed any more.

The whole run of the top in the same ``make signoff12`` at commit 47b390f
(SN14) passed::

   PASS  slack        42 of 42 items passed, 573 s
   PASS  clocks       16 of 16 items passed, 1540 s
   PASS  ir           2 of 2 items passed, 1915 s
   PASS  drc          3 of 3 items passed, 4884 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS gsf_fitter_n12: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its report gives setup +24.6 ps at SS and hold +3.1 ps at FF over every mode
and corner (N6 in SN8: +16.2 and +3.6 ps); port skew 13.6 ps and clock slew
52.0 ps, as in the run of the two checks alone; clock latency 394.1 ps and
skew 68.8 ps; power 230.2 mW in the workload at TT, each tile counted with
its own run's 11.23 mW; static drop 1.31% (9.19 mV) fed at the bumps, at
``u_hit_in.g_buffer[1]``; no DRC violation in the 288 windows drawn of 1,440,
with 272,549 markers in 17 rules that stock blocks break too not judged;
58,396 synthesized cells. The top's mutant draw leaves survivors 6, 29, 96,
97 and 99, those of SN8.

The own checks of the same ``make signoff12`` (CN6) passed with the figures
of CN5 in section 4, and its floorplan checks passed at both levels; the run
ended with ``make signoff12 passed``.

6 CI
====

CI (``.ci/run``, run CI3) ran in a fresh clone of commit 3e8ddc3 with an
empty build folder and an empty HOME, alone on the machine: 23 of 23 steps
passed in its four lanes in 2,507 s (41.8 minutes). Its derivative flow lane
laid the top out again from synthesis in 1,767 s; the final DEF equals that
of N19 byte for byte, and the flow gate gave the same seven figures.

7 Not run
=========

The release levels were not laid out or signed off again: every input of
their layout stages is unchanged at commit 47b390f, as their stage stamps
show, so layouts T7 and P29 and runs S33 and S34 stand. N17's trial of 100
rip-up rounds was a global route alone, on its tree database, and was not
routed. No other placer seed was tried with the changes of N19.
