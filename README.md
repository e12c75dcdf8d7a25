# Hornbeam-GSF electron track fitter

Hornbeam-GSF is the Gaussian-sum-filter (GSF) electron track fitter of a
track-trigger ASIC, implemented in ASAP7 at 1.41 GHz (709 ps). It fits one
electron track every 60 cycles (23.5 M tracks/s) with a mixture of six Gaussian
components over curvature and azimuth, through ten layers with a two-way
bremsstrahlung mixture at each. The design has two levels: the component tile
`gsf_tile`, hardened once and placed six times, and the top `gsf_fitter` with the
stream interfaces, scheduler, collapse, result unit, register bus and 13 SRAM
macros.

![Top-level layout](runs/layout_top.png)

**Status: signed off.** Both levels passed the whole sign-off on the design
with the broadcast lanes by tile column: the tile in run S18 (SIGNOFF PASS, 26
passed, layout T7) and the top in run S19 (SIGNOFF PASS, 29 passed, layout
P25), at commits fb28fd8 (tile) and bab74da (top). The table below compares
the targets of the specification with the figures measured, and names the run
that gave each figure. Runs are recorded in `runs/`. `signoff/pending` lists
one open item, a target of the layout plan that is missed: the top's first
global route ends 1 track over the router's adjusted capacity on one gcell
edge, which has free tracks, on M3 where the west stream channel meets the
spine (run P25), although detailed routing is clean. The overflow had come
from each tile row's 450 broadcast nets, which crossed the spine next to the
tiles; since each tile column now takes broadcast lanes of its own, no
broadcast net crosses the spine, and the median overflow over five placer
seeds fell from 7 to 1 (records `runs/top_crossing_capacity.rst` and
`runs/top_column_lanes.rst`). Placed setup slack is read after the placement's
own setup repair at both levels, and the slack before that repair is given
beside it. The project's own equivalence proof passes at both levels (`make
tile.equiv top.equiv`). At the top it takes the reference's unknown values as
don't-care, which come from array reads whose index can pass the array's last
entry (in the collapse, only while its read stage is idle), so the proof says
nothing of those reads.

**RTL freeze:** the RTL is frozen at commit 5b75105. A later RTL change must
give its reason (a report, a review finding or a failing test) in its commit
message. Two such changes followed. Commit 1da1d5b arms the RTL assertions
only after four cycles of reset, because a gate simulation from a random start
fired one before the reset had reached the tile (run S12). It changes no
synthesized logic. Commit b6750fb sends the re-broadcast in rank order by tile
row and gives each tile column two lanes of its own, because the top's first
global route overflowed where every tile row's broadcast nets crossed the
spine (runs P21 to P24).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 709 ps at SS, 0.63 V, 100 C | tile setup +28.3 ps; top setup +26.7 ps (tile by its views), +6.7 ps in flat timing | tile: sign-off run S18 (layout T7); top: sign-off run S19 (layout P25), at commits fb28fd8 (tile) and bab74da (top), and own flat timing C6 on P25 |
| Hold | met at SS and FF, all modes | tile +10.4 ps; top +7.2 ps; +7.5 ps at FF in flat timing | S18; S19; C6 |
| Throughput | 23.5 M tracks/s | 23.507 M tracks/s | bench `test=workload`, sign-off run S19 |
| Random stalls | at least 25% of cycles, bit-identical | 53% of cycles, every result bit-exact | bench `test=stalls`, S19 |
| Collapse loop | at most 72 cycles | 54 cycles; RTL assertion in every tile | tile unit bench and top bench |
| Insertion delay | at most 650 ps | 375 ps at SS, 219 ps at FF | own clock check C6 on P25 |
| Skew | at most 120 ps | 66 ps at SS, 36 ps at FF | own clock check C6 on P25 |
| SLVT share | at most 35% of cells | tile 26.4%, top 21.3% | floorplan check on T7 and P25 |
| Utilization | tiles 68%, top region 62% | tile 68% at the floorplan, 68.4% placed (72.1% routed); top region 61.9% at the floorplan, 61.4% placed | floorplan script and check on T7 and P25; tile S18 |
| Placed setup slack | WNS no worse than about -35 ps at both levels | tile +41.0 ps after the placement's setup repair (-10.2 ps before it); top +33.6 ps after it (-22.3 ps before it) | flow reports of T7 and P25 |
| Global route | no overflow at the top | top 1 track over the adjusted capacity on one edge with free tracks (missed; 4 in P23d, median 1 over five placer seeds against 7); tile 3 over | flow logs of P25 and T7 |
| Channels between tiles | at most 12 um | 11.96 um | floorplan check on P25 |
| Outline | rectangular, 1.6:1 | 216.32 x 346.14 um, 1.600 | floorplan check on P25 |
| Layers | tiles M1 to M6, top M1 to M7, M8 and M9 power | as targeted | floorplan check on T7 and P25 |
| Static drop | 3% per rail: 0.5% tile, 2.5% top | tile 0.221%, top 1.16% with each tile loaded by its own run's power | S18; S19 |
| Cells | about 320,000 placed | 266,454 (6 x 35,632 + 52,662); N = 6 was chosen at the first synthesis | S18; S19 |
| Flat timing on broadcast, gather and stall paths | no negative slack in any mode | broadcast setup +6.7 ps, gather +35.7 ps, stall +75.0 ps at SS; worst hold on these paths +18.9 ps at FF; all modes and corners pass | own flat timing C6 on P25 |
| Global stall | every tile register 2 cycles after `stall_q` | by construction, checked by RTL assertion and `test=stalls` | top bench |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels: tile 26 passed, top 29 passed | S18 (commit fb28fd8) and S19 (commit bab74da) |

## Contents

| Folder         | Content                                                           |
|----------------|-------------------------------------------------------------------|
| `doc/`         | specification, interface, floorplan, integration notes, design review |
| `model/`       | bit-exact reference model, double-precision filter, table generator |
| `rtl/`         | SystemVerilog RTL, one module per file                            |
| `tb/`, `tests/`| top-level testbench, generated cases, unit benches                |
| `constraints/` | SDC of each level and mode                                        |
| `flow/`        | floorplan, power grid, pin, scan, clock-tree and repair scripts    |
| `tools/`       | synthesis script, tool make include, tool versions and notes      |
| `scripts/`     | own checks: floorplan, scan shift, four-state, flat timing, clock |
| `signoff/`     | sign-off configurations, locked limits and open items              |
| `runs/`        | run table, run records, layout pictures, report excerpts           |

## Tools

The flow needs the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Verilator, KLayout and Python 3.11 with pytest. Synthesis, layout,
simulation and equivalence tools, with their versions and the step each one runs,
are listed in `tools/README.rst`.

## Use

The test command, which CI runs, is:

    make ci

It runs the model tests, the checks that the mutants surviving the testbench
change no output (`tests/mutant_survivors.py`), the testbench,
`signoff run --only lock,design,bench` and the mutants at each level, the flow at full size through detailed routing at
each level, `signoff run --early` on each placed level, the floorplan check and
the equivalence proof of the last netlist. `make` builds every result and the
hand-off views from committed files, and `make signoff` runs the whole sign-off of
both levels and the project's own checks.
