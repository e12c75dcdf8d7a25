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

**Status: signed off.** Both levels passed the whole sign-off: the tile in run
S15 (SIGNOFF PASS, 26 passed, commit ff52b8b, layout T6) and the top in run S17
(SIGNOFF PASS, 29 passed, commit cf55589, layout P23d). The tile is unchanged
since S15; the top's layout changed only in its placement settings (record
`runs/top_broadcast_bands.rst`). The table below compares the targets of the
specification with the figures measured, and names the run that gave each
figure. Runs are recorded in `runs/`. `signoff/pending` lists one open item, a
target of the layout plan that is missed: the top's first global route ends 4
tracks over the router's adjusted capacity on 4 gcell edges, each with free
tracks (run P23d), although detailed routing is clean. Each tile row's 450
broadcast nets cross the spine in a band that the top's height holds to at most
24.3 um, where they fill M4 and M6; holding the spine's cells there near half
density during placement lowered the overflow from 12 tracks (P21) to 4, and its
median over five placer seeds from 12 to 6, but no trial or seed reached zero
(records `runs/top_broadcast_trees.rst` and `runs/top_broadcast_bands.rst`).
Placed setup slack is read after the placement's own setup repair at both
levels, and the slack before that repair is given beside it. The project's own equivalence proof now passes at both levels
(`make tile.equiv top.equiv`). At the top it takes the reference's unknown
values as don't-care, which come from three array reads whose index can pass the
array's last entry (in the collapse, only while its read stage is idle), so the
proof says nothing of those reads.

**RTL freeze:** the RTL is frozen at commit 5b75105. A later RTL change must
give its reason (a report, a review finding or a failing test) in its commit
message. One such change followed: commit 1da1d5b arms the RTL assertions
only after four cycles of reset, because a gate simulation from a random
start fired one before the reset had reached the tile (run S12). It changes
no synthesized logic.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 709 ps at SS, 0.63 V, 100 C | tile setup +25.5 ps; top setup +41.3 ps (tile by its views), +16.9 ps in flat timing | tile: sign-off run S15 (commit ff52b8b, layout T6); top: sign-off run S17 (commit cf55589, layout P23d) and own flat timing C5 on P23d |
| Hold | met at SS and FF, all modes | tile +10.1 ps; top +1.6 ps; +0.06 ps at FF in flat timing | S15; S17; C5 |
| Throughput | 23.5 M tracks/s | 23.507 M tracks/s | bench `test=workload`, sign-off run S17 |
| Random stalls | at least 25% of cycles, bit-identical | 53% of cycles, every result bit-exact | bench `test=stalls`, S17 |
| Collapse loop | at most 72 cycles | 54 cycles; RTL assertion in every tile | tile unit bench and top bench |
| Insertion delay | at most 650 ps | 378 ps at SS, 225 ps at FF | own clock check C5 on P23d |
| Skew | at most 120 ps | 54 ps at SS, 29 ps at FF | own clock check C5 on P23d |
| SLVT share | at most 35% of cells | tile 18.6%, top 23.0% | floorplan check on T6 and P23d |
| Utilization | tiles 68%, top region 62% | tile 68.0% at the floorplan, 69.4% placed (75.2% routed); top region 62.0% at the floorplan, 60.4% placed | floorplan script and check on T6 and P23d; tile S15 |
| Placed setup slack | WNS no worse than about -35 ps at both levels | tile +18.1 ps after the placement's setup repair (-10.3 ps before it); top +49.9 ps after it (-66.3 ps before it) | flow reports of T6 and P23d |
| Global route | no overflow at the top | top 4 tracks over the adjusted capacity, every edge with free tracks (missed; 12 in P21); tile 19 over | flow logs of P23d and T6 |
| Channels between tiles | at most 12 um | 11.96 um | floorplan check on P23d |
| Outline | rectangular, 1.6:1 | 217.73 x 348.30 um, 1.600 | floorplan check on P23d |
| Layers | tiles M1 to M6, top M1 to M7, M8 and M9 power | as targeted | floorplan check on T6 and P23d |
| Static drop | 3% per rail: 0.5% tile, 2.5% top | tile 0.314%, top 1.33% with each tile loaded by its own run's power | S15; S17 |
| Cells | about 320,000 placed | 295,105 (6 x 40,733 + 50,707) | S15; S17 |
| Flat timing on broadcast, gather and stall paths | no negative slack in any mode | broadcast setup +82.1 ps, gather +151.2 ps, stall +129.0 ps at SS; worst hold on these paths +14.6 ps at FF; all modes and corners pass | own flat timing C5 on P23d |
| Global stall | every tile register 2 cycles after `stall_q` | by construction, checked by RTL assertion and `test=stalls` | top bench |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels: tile 26 passed, top 29 passed | S15 (commit ff52b8b) and S17 (commit cf55589) |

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
