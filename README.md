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

**Status: signed off.** Both levels passed the whole sign-off on the present
design at commit 8ba25f4: the tile in run S21 (SIGNOFF PASS, 26 passed, layout
T7, whose DEF and netlist are those that run S18 signed off at commit fb28fd8)
and the top in run S22 (SIGNOFF PASS, 29 passed, layout P26). The table below
compares the targets of the specification with the figures measured, and
names the run that gave each figure. Runs are recorded in `runs/`. No check
of sign-off is open, so `signoff/pending` is empty; what else stays open is
listed under "Open items and estimates". The top's first global route now ends with
no overflow (run P26; median 0 over five placer seeds), since the M7 strap
pairs stand centred on the spine and none covers the west tiles' pin edge
(record `runs/top_m7_straps.rst`); before, each tile row's broadcast nets
crossed the spine, and then one track was left where the west stream channel
meets the spine (records `runs/top_crossing_capacity.rst`,
`runs/top_column_lanes.rst`). Placed setup slack is read after the
placement's own setup repair at both levels, and the slack before that
repair is given beside it. The project's own equivalence proof passes at
both levels (`make tile.equiv top.equiv`). At the top it takes the
reference's unknown values as don't-care, which come from array reads whose
index can pass the array's last entry (in the collapse, only while its read
stage is idle), so the proof says nothing of those reads.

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
| Clock | 709 ps at SS, 0.63 V, 100 C | tile setup +28.3 ps; top setup +28.9 ps (tile by its views), +7.3 ps in flat timing (inside tile 1, whose own run gives +28.3 ps) | tile: sign-off run S21 (layout T7); top: sign-off run S22 (layout P26), both at commit 8ba25f4, and own flat timing C7 on P26 |
| Hold | met at SS and FF, all modes | tile +10.4 ps; top +7.0 ps; +7.2 ps at FF in flat timing | S21; S22; C7 |
| Throughput | 23.5 M tracks/s | 23.507 M tracks/s | bench `test=workload`, sign-off run S22 |
| Random stalls | at least 25% of cycles, bit-identical | 53% of cycles, every result bit-exact | bench `test=stalls`, S22 |
| Collapse loop | at most 72 cycles | 54 cycles; RTL assertion in every tile | tile unit bench and top bench |
| Insertion delay | at most 650 ps | 356 ps at SS, 212 ps at FF | own clock check C7 on P26 |
| Skew | at most 120 ps | 48 ps at SS, 28 ps at FF | own clock check C7 on P26 |
| SLVT share | at most 35% of cells | tile 26.4%, top 23.7% | floorplan check on T7 and P26 |
| Utilization | tiles 68%, top region 62% | tile 68% at the floorplan, 68.4% placed (72.1% routed); top region 61.9% at the floorplan, 61.5% placed | floorplan script and check on T7 and P26; tile S18 |
| Placed setup slack | WNS no worse than about -35 ps at both levels | tile +41.0 ps after the placement's setup repair (-10.2 ps before it); top +49.4 ps after it (-14.5 ps before it) | flow reports of T7 and P26 |
| Global route | no overflow at the top | top 0 at the first global route (0, 0, 2, 0 and 0 over placer seeds 1 to 5; 1 in P25); tile 3 over | flow logs of P26 and T7 |
| Channels between tiles | at most 12 um | 11.96 um | floorplan check on P26 |
| Outline | rectangular, 1.6:1 | 216.32 x 346.14 um, 1.600 | floorplan check on P26 |
| Layers | tiles M1 to M6, top M1 to M7, M8 and M9 power | as targeted | floorplan check on T7 and P26 |
| Static drop | 3% per rail: 0.5% tile, 2.5% top | tile 0.221%, top 1.15% with each tile loaded by its own run's power | S21; S22 |
| Cells | about 320,000 placed | 266,329 (6 x 35,632 + 52,537); N = 6 was chosen at the first synthesis | T7; floorplan check on P26 |
| Flat timing on broadcast, gather and stall paths | no negative slack in any mode | broadcast setup +14.6 ps, gather +128.6 ps, stall +78.9 ps at SS; worst hold on these paths +17.8 ps at FF; all modes and corners pass | own flat timing C7 on P26 |
| Global stall | every tile register 2 cycles after `stall_q` | by construction, checked by RTL assertion and `test=stalls` | top bench |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels: tile 26 passed, top 29 passed | S21 and S22 (commit 8ba25f4) |

## Open items and estimates

The following items stay open. None fails a check of sign-off.

| Item | Figure | Source |
|---|---|---|
| Gather weight underflow (weakness W1) | 5 of 3,000 model tracks miss the double-precision tolerance by 38 to 228 LSB after every child underflowed; the track is kept and flagged | model test, `doc/design_review.rst` row W1 |
| Surviving mutants | top: mutant 29 (result rounding guard, needs a weight sum of 4.0) and 92 (`slot_q` loaded in held cycles, unseen at N = 6); tile: rounding guards and stalled loads that `tests/mutant_survivors.py` shows to change no output | sign-off runs S21 and S22, `runs/bench_mutants.rst` |
| Scope of the top's equivalence proof | values read past an array's last entry are don't-care in the proof; bench assertions show the indexes in range whenever a value is stored, in the bench's twelve tests only | `runs/equivalence_top.rst`, sections 3 and 4 |
| First global route against the placer seed | 0 tracks over at the flow's seed; 0, 0, 2, 0 and 0 over seeds 1 to 5 (2 at the west pin edge for seed 3) | layout P26, `runs/top_m7_straps.rst` |
| Size at N = 6 | 266,329 placed cells against the plan's "about 320,000" | layouts T7 and P26 |
| Antennas | not checked: the ASAP7 kit has no antenna rules (no values in its LEFs, none in its design rule manual or DRC deck); sign-off reports the check as not applicable, and the router's own check finds 0 violations without rules | sign-off runs S21 and S22, finding I2 |
| Flat timing pessimism | the flat check gives +7.3 ps inside tile 1, where sign-off's timer gives +46.1 ps on the same path; the router's timer counts inputs that switch together, and the check keeps that | run A1, `runs/flat_timing_tile_path.rst` |

The SRAMs have typical-only Liberty views, so every figure that depends on
them is an estimate: the timing of SRAM paths at SS and FF, the top's power
(154.7 mW in S22, of which the SRAMs' part) and the top's static drop. The
top times each tile through the tile's own Liberty views and LEF abstract,
so the top's sign-off figures inside a tile rest on those views; flat timing
(own check) times the tiles' netlists with their parasitics instead.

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
