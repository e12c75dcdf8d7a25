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

**Status: signed off at commit 7bc466f.** Both levels passed the whole
sign-off on the layouts of that commit: the tile in run S5 (SIGNOFF PASS, 26
passed; the tile is unchanged since commit b0b2ee2) and the top in run S9
(SIGNOFF PASS, 29 passed). The table below compares the targets of the
specification with the figures measured, and names the commit and run that
gave each figure. Runs are recorded in `runs/`, and open items stand in
`signoff/pending`. Besides those, three targets of the layout plan are
missed: the top's first global route ends 40 tracks over the router's
adjusted capacity on 40 gcell edges, each with free tracks (run P16), although
detailed routing is clean; the top region is 63.8% full once placed, against
62%; and the tile's placed setup slack before repair is -58.2 ps (run T3),
against about -35 ps. The top's placed setup slack, +31.8 ps, is read after
the placement's own setup repair; before that repair it is -51.1 ps. The top's
own equivalence proof ends with no answer (see `signoff/pending`); sign-off's
equivalence and RTL checks of the top pass.

**RTL freeze:** the RTL is frozen at commit 5b75105. A later RTL change must
give its reason (a report, a review finding or a failing test) in its commit
message.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 709 ps at SS, 0.63 V, 100 C | tile setup +29.3 ps; top setup +28.5 ps (tile by its views), +8.8 ps in flat timing | tile: sign-off run S5 (commit b0b2ee2, layout T3); top: sign-off run S9 (commit 7bc466f, layout P16) and own flat timing C3 on P16 |
| Hold | met at SS and FF, all modes | tile +10.1 ps; top +5.6 ps; +6.5 ps at FF in flat timing | S5; S9; C3 |
| Throughput | 23.5 M tracks/s | 23.507 M tracks/s | bench `test=workload`, sign-off run S9 |
| Random stalls | at least 25% of cycles, bit-identical | 53% of cycles, every result bit-exact | bench `test=stalls`, S9 |
| Collapse loop | at most 72 cycles | 54 cycles; RTL assertion in every tile | tile unit bench and top bench |
| Insertion delay | at most 650 ps | 381 ps at SS, 235 ps at FF | own clock check C3 on P16 |
| Skew | at most 120 ps | 63 ps at SS, 44 ps at FF | own clock check C3 on P16 |
| SLVT share | at most 35% of cells | tile 14.6%, top 24.9% | floorplan check on T3 and P16 |
| Utilization | tiles 68%, top region 62% | tile 70.1% placed (75.8% routed); top region 63.8% placed (missed) | floorplan check on T3 and P16; tile S5 |
| Placed setup slack | WNS no worse than about -35 ps at both levels | tile -58.2 ps (missed); top +31.8 ps after the placement's setup repair, -51.1 ps before it | flow reports of T3 and P16 |
| Global route | no overflow at the top | top 40 tracks over the adjusted capacity, every edge with free tracks (missed); tile 6 over | flow logs of P16 and T3 |
| Channels between tiles | at most 12 um | 11.85 um | floorplan check on P16 |
| Outline | rectangular, 1.6:1 | 217.08 x 347.22 um, 1.600 | floorplan check on P16 |
| Layers | tiles M1 to M6, top M1 to M7, M8 and M9 power | as targeted | floorplan check on T3 and P16 |
| Static drop | 3% per rail: 0.5% tile, 2.5% top | tile 0.406%, top 1.28% with each tile loaded by its own run's power | S5; S9 |
| Cells | about 320,000 placed | 298,077 (6 x 40,568 + 54,669) | S5; S9 |
| Flat timing on broadcast, gather and stall paths | no negative slack in any mode | setup +8.8 ps, hold +6.5 ps, all modes and corners | own flat timing C3 on P16 |
| Global stall | every tile register 2 cycles after `stall_q` | by construction, checked by RTL assertion and `test=stalls` | top bench |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels: tile 26 passed, top 29 passed | S5 (commit b0b2ee2) and S9 (commit 7bc466f) |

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

It runs the model tests, the testbench, `signoff run --only lock,design,bench`
and the mutants at each level, the flow at full size through detailed routing at
each level, `signoff run --early` on each placed level, the floorplan check and
the equivalence proof of the last netlist. `make` builds every result and the
hand-off views from committed files, and `make signoff` runs the whole sign-off of
both levels and the project's own checks.
