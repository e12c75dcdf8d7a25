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

**Release 1.0 with the ERROR response repair, commit 76abbf5: signed off.**
Commits 5d7f6ab and a0db2b9 changed the AHB slave after the freeze (see "RTL
freeze" below), so the top was laid out again as P29 on the unchanged
floorplan and flow; the tile is unchanged (layout T7). `make signoff` in a
clean clone of commit 76abbf5 gave SIGNOFF PASS at the tile (run S33, 27 passed) and
at the top (run S34, 29 passed), and passed every own check and the
floorplan check (run C11; record `runs/error_response_reset.rst`). The
derivative's later flow changes leave every input of release 1.0's layout
stages unchanged: the stage stamps of both release levels hold at commit
47b390f. The release bars (`make release`) were last run at commit d14f8e7 (runs S27 and
S28, `runs/release_1_0.rst`), before both reset repairs, and were not run
again. The die-area goals of the specification pass at both levels (tile
8,315.5 um2 of at most 8,320, top 74,878 um2 of at most 74,900). No check of
sign-off is open, and the first global route of P29 has no overflow; what
stays open is listed under "Open items and estimates". The table below
compares the targets of the specification with the figures measured, and
names the run that gave each figure. Runs are recorded in `runs/`. Placed
setup slack is read after the placement's own setup repair at both levels,
and the slack before that repair is given beside it. The project's own
equivalence proof passes at both levels (`make tile.equiv top.equiv`, the
top's on P29); at the top it takes values read past an array's last entry as
don't-care, and bench assertions show those indexes in range whenever a
value is stored (`runs/equivalence_top.rst`, section 4).

**RTL freeze:** the RTL is frozen at commit 5b75105. A later RTL change must
give its reason (a report, a review finding or a failing test) in its commit
message. Five such changes followed. Commit 1da1d5b arms the RTL assertions
only after four cycles of reset, because a gate simulation from a random start
fired one before the reset had reached the tile (run S12). It changes no
synthesized logic. Commit b6750fb sends the re-broadcast in rank order by tile
row and gives each tile column two lanes of its own, because the top's first
global route overflowed where every tile row's broadcast nets crossed the
spine (runs P21 to P24). Commit 0d1760e closes the stream and register ports from the
first edge after a reset pin falls and ends every register access that a fab
reset cuts with the ERROR response, because a test showed cut accesses
ending with OKAY (reads gave 0, writes were lost) against interface section 5
and review row S6. Commits 5d7f6ab and a0db2b9 hold both AHB response outputs
with the port gate and let out only the second cycle of an ERROR response
whose first cycle the bus saw, because a fab reset broke ERROR responses
between their two cycles against the AHB-Lite rule (review row I10). These
three change the top of release 1.0 and of the derivative, not the tile.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 709 ps at SS, 0.63 V, 100 C | tile setup +28.3 ps; top setup +29.1 ps (tile by its views), +7.3 ps in flat timing on a path inside tile 1 that sign-off's timer gives +46.1 ps (run A1) | tile: sign-off run S33; top: S34; own flat timing C11 |
| Hold | met at SS and FF, all modes | tile +10.4 ps; top +6.4 ps; +7.2 ps at FF in flat timing | S33; S34; C11 |
| Throughput | 23.5 M tracks/s | 23.507 M tracks/s (goal of the specification, passed) | bench `test=workload`, sign-off run S34 |
| Random stalls | at least 25% of cycles, bit-identical | 53% of cycles, every result bit-exact | bench `test=stalls`, S34 |
| Collapse loop | at most 72 cycles | 54 cycles; RTL assertion in every tile | tile unit bench and top bench |
| Insertion delay | at most 650 ps | 348.7 ps at SS, 208.5 ps at FF | own clock check C11 |
| Skew | at most 120 ps | 44.8 ps at SS, 31.1 ps at FF | own clock check C11 |
| SLVT share | at most 35% of cells | tile 26.4%, top 21.7% | floorplan check on T7 and P29 (C11) |
| Utilization | tiles 68%, top region 62% | tile 68% at the floorplan, 68.4% placed (72.1% routed); top region 62.1% placed | floorplan script and check on T7 and P29; tile S18 |
| Placed setup slack | WNS no worse than about -35 ps at both levels | tile +41.0 ps after the placement's setup repair (-10.2 ps before it); top +33.0 ps after it (-19.4 ps before it) | flow reports of T7 and P29 |
| Global route | no overflow at the top | top 0 at the first global route on P29 (P27 had 1, P26 0); tile 3 over | flow logs of P29, P27 and T7 |
| Channels between tiles | at most 12 um | 11.96 um | floorplan check on P29 |
| Outline | rectangular, 1.6:1; die area at most 74,900 um2 (top), 8,320 um2 (tile) | 216.32 x 346.14 um, 1.600; 74,878 um2 and 8,315.5 um2 | floorplan check on P29; goals in S33 and S34 |
| Layers | tiles M1 to M6, top M1 to M7, M8 and M9 power | as targeted | floorplan check on T7 and P29 |
| Static drop | 3% per rail: 0.5% tile, 2.5% top | tile 0.221%, top 1.10% with each tile loaded by its own run's power, fed over the whole M9 straps; 1.32% fed at the bumps on P26, not repeated since (estimates in the SRAMs' part) | S33; S34; run A2 |
| Cells | about 320,000 placed | 266,224 (6 x 35,632 + 52,432); N = 6 was chosen at the first synthesis | T7; floorplan check on P29 |
| Flat timing on broadcast, gather and stall paths | no negative slack in any mode | broadcast setup +8.4 ps, gather +103.3 ps, stall +154.1 ps (stall input +137.8 ps) at SS; worst hold on these paths +18.9 ps at FF; all modes and corners pass | own flat timing C11 |
| Global stall | every tile register 2 cycles after `stall_q` | by construction, checked by RTL assertion and `test=stalls` | top bench |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels: tile 27 passed, top 29 passed | S33 and S34 (`make signoff`, commit 76abbf5); the release bars were last run at commit d14f8e7 (S27, S28), before both reset repairs |

## Open items and estimates

The following items stay open. None fails a check of either design's sign-off.

| Item | Figure | Source |
|---|---|---|
| Gather weight underflow (weakness W1) | 5 of 3,000 model tracks miss the double-precision tolerance by 38 to 228 LSB after every child underflowed; the track is kept and flagged | model test, `doc/design_review.rst` row W1 |
| Surviving mutants | top: mutant 92 (`slot_q` loaded in held cycles, unseen at N = 6); tile: 1, 20, 25, 29 and 97, drawn anew at this commit. Mutants 1 and 20 (rounding guards) and 29 and 97 (stalled loads) are of the kinds that `tests/mutant_survivors.py` shows to change no output under their earlier numbers, and so is mutant 25 (bit 6 of `chi_scaled_q` stuck at 1), the product bit that the script checks as mutant 26: it changes the rounded product for one value of `chi` and the indexes taken from it for none. Derivative: tile 1, 21, 26, 30, 90 and 98, the six changes that the script's `--tiles 12` run checks (7 passed); top 6, 29, 96, 97 and 99, the survivors of SN8, whose cover `runs/n12_signoff_n6.rst` gives | sign-off runs S33, S34, SN13 and SN14, `runs/bench_mutants.rst` |
| Scope of the top's equivalence proof | values read past an array's last entry are don't-care in the proof; bench assertions show the indexes in range whenever a value is stored, in the bench's twelve tests only | `runs/equivalence_top.rst`, sections 3 and 4 |
| First global route against the placer seed | 0 tracks over at the flow's seed; 0, 0, 2, 0 and 0 over seeds 1 to 5 (2 at the west pin edge for seed 3) | layout P26, `runs/top_m7_straps.rst` |
| Size at N = 6 | 266,329 placed cells against the plan's "about 320,000" | layouts T7 and P26 |
| Antennas | not checked: the ASAP7 kit has no antenna rules (no values in its LEFs, none in its design rule manual or DRC deck); sign-off reports the check as not applicable, and the router's own check finds 0 violations without rules | sign-off runs S23 and S24, `runs/signoff_closure.rst` section 5 |
| Flat timing pessimism | the flat check gives +7.3 ps inside tile 1, where sign-off's timer gives +46.1 ps on the same path; the router's timer counts inputs that switch together, and the check keeps that | run A1, `runs/flat_timing_tile_path.rst` |
| Top's Liberty model at the inputs | 11.5 to 59.1 ps less pessimistic than sign-off at the worst input of each interface, mostly the 5% derate that the model leaves out; the chip must keep a fixed margin on the input checks (up to 55 ps setup and 65 ps hold on `core_clk` at SS) | `doc/integration.rst`, section 8.2 |
| SRAM layouts | the kit has no layout of the SRAM macros, so the top's GDS holds them as empty cells; the chip must merge the SRAMs' own layouts | `doc/integration.rst`, section 8.1 |
| DRC coverage | the deck runs on a sample of windows (36 of 88 at the tile, 154 of 770 at the top), the SRAMs are black boxes there, and markers of rules that stock ASAP7 blocks break too (22,683 and 127,644) are not judged | S33 and S34 |
| Register bus with `ahb_hready` tied to `ahb_hreadyout` | the slave's data-phase record has no reset, so such a bus does not meet the conditions on `ahb_hready` that interface section 5 gives | interface section 5, `doc/design_review.rst` row I9 |
| Derivative: CI time | 41.8 minutes for both designs in four lanes, against the aim of 30; the derivative's flow lane sets it (29.5 minutes for its layout alone) | CI3 |
| Derivative: DRC coverage | 288 of the top's 1,440 windows; 272,549 markers in the rule classes that stock blocks break are not judged | SN14 |

The SRAMs have typical-only Liberty views, so every figure that depends on
them is an estimate: the timing of SRAM paths at SS and FF, the top's power
(155.2 mW in S34, of which the SRAMs are counted at the specification's
fixed 21.5 mW) and the top's static drop. The
top times each tile through the tile's own Liberty views and LEF abstract,
so the top's sign-off figures inside a tile rest on those views; flat timing
(own check) times the tiles' netlists with their parasitics instead.

## Twelve-component derivative

The derivative `gsf_fitter_n12` is the same RTL at N = 12, the planned tile
count: twelve instances of the derivative tile `gsf_tile_n12`, selected by the
defines of `designs/gsf_fitter_n12.json` and `designs/gsf_tile_n12.json`
(`GSF_N_TILES=12`, `GSF_STALL_COPIES=4`, `GSF_EGRESS_RESET_COPY=1`). Release 1.0
stays the signed-off design. The RTL and script changes for the derivative
leave release 1.0's synthesized netlists and final DEFs byte-identical:
rebuilt at commit dc1cf6d, both final DEFs equal those of T7 and P26
(`runs/n12_signoff.rst` section 4), so its layouts and sign-off stand. Its
bench gained tests for the derivative, with its recorded figures unchanged.
`make views12` builds the derivative and `make signoff12` runs its whole
sign-off, tile first, then its own and floorplan checks.

**Derivative state: signed off at commit 47b390f.** Layout N19 of the
derivative top, with the derivative tile TN1, is the current layout.
`make signoff12` in a clean clone of commit 47b390f gave SIGNOFF PASS at the
tile (run SN13) and at the top (run SN14), and passed the own checks (CN6)
and the floorplan check. The derivative top's flow has its wire estimates
foretell extraction from the platform's extraction rules, through a tool
hook (`tools/README.rst`), lets its first global route take up to 100 rip-up
rounds, and takes the keep-outs off the two stream channels once the port
cells stand there; the run record `runs/n12_wire_estimates.rst` gives the
miss of layout N14 that this mends and the runs before and after it. The
routed ECO of runs N15 and N16 (commit 745fca9), which N19 does not need, is
kept in `eco/n14_weak_buffer_sizing.patch`, outside the flow and CI. The
table below gives the targets against the derivative's figures and the run
of each.

![Derivative top layout, run N19](runs/layout_top_n12.png)

| Target | Specification | Measured (derivative) | Source |
|---|---|---|---|
| Clock | 709 ps at SS | tile setup +22.1 ps; top setup +24.6 ps (tiles by their views) | SN13; SN14 |
| Hold | met at SS and FF, all modes | tile +10.3 ps; top +3.1 ps at FF | SN13; SN14 |
| Throughput | 23.5 M tracks/s | 23.507 M tracks/s | bench `test=workload` at N = 12, SN3 and SN4 |
| Random stalls | at least 25% of cycles, bit-identical | 53% of cycles, every result bit-exact | bench `test=stalls` at N = 12, SN4 |
| Global stall | every tile register 2 cycles after the decision | four registered copies, each tile 2 cycles after its copy; assertion `stall_copy_agree` in every bench run | top bench at N = 12 |
| Collapse loop | at most 72 cycles | 54 cycles; assertions `loop_bound` and `loop_deadline` in every tile | bench at N = 12 |
| Insertion delay | at most 650 ps | 437.4 ps at SS, 271.2 ps at FF | own clock check CN6 |
| Skew | at most 120 ps | 75.5 ps at SS, 47.1 ps at FF | own clock check CN6 |
| Port registers at the mean | within 35.45 ps (sign-off) | 13.6 ps at SS, none of 341 over | SN14 |
| Clock slew | at most 60 ps (sign-off) | 52.0 ps at TT | SN14 |
| SLVT share | at most 35% of cells | tile 24.3%, top 29.3% | floorplan check on TN1 and N19 |
| Utilization | tiles 68%, top region 62% | tile 68.0%; top region 62.2% placed | floorplan check on TN1 and N19 |
| Global route | no overflow at the top | 0 at the first global route | flow log of N19 |
| Channels between tiles | at most 12 um | 11.82 um | floorplan check on N19 |
| Outline | rectangular, 1.6:1 | tile 117.828 x 70.740 um (8,335.2 um2); top 295.056 x 471.960 um (139,255 um2), 1.600 | floorplan check; `doc/floorplan.rst` section 10 |
| Layers | tiles M1 to M6, top M1 to M7, M8 and M9 power | as targeted | floorplan check |
| Static drop | 0.5% tile, 2.5% top | tile 0.259%; top 1.31% fed at the bumps, 230.2 mW in the workload at TT (estimate in the SRAMs' part) | SN13; SN14 |
| Cells | about 320,000 placed (12 tiles) | 498,227 placed (12 x 34,921 + 79,175) | floorplan check on TN1 and N19 |
| Flat timing on broadcast, gather and stall paths | no negative slack in any mode | broadcast setup +5.2 ps, gather +47.9 ps, stall copies +78.0 to +218.8 ps at SS; all modes and corners pass | own flat timing CN6 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels: tile 26 passed, top 29 passed | SN13 and SN14 (`make signoff12`, commit 47b390f) |
| CI | about 30 minutes | 41.8 minutes for both designs in four lanes, alone on the machine; 23 of 23 steps passed: aim missed | CI3 (commit 3e8ddc3) |

## Hand-off views

`make views` builds, for the tile and the top, the GDS (the top's with the
tiles merged in), the LEF abstract, Liberty timing models at SS and FF (each
written in a session of its own from constraints without a driving cell or
derate), the routed netlist, its SPEF and the constraints of each mode, under
`build/LEVEL/views/`. None of them is committed. The integration notes
(`doc/integration.rst`) list every view and give the outline, pin map,
power, clocks, port budgets, resets, test and the comparison of the top's
model with its own timing.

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

It runs four lanes side by side: for release 1.0 and for the
twelve-component derivative, one lane that lays the design out and checks the
layout and one that runs the model, the bench and the function checks. The
log of each lane is `build/ci/LANE.log`, and the summary names each step's
time.
Together they run the model tests, the checks that the mutants surviving the testbench
change no output (`tests/mutant_survivors.py`), the testbench,
`signoff run --only lock,design,bench` and the mutants at each level, the flow at full size through detailed routing at
each level, `signoff run --early` on each placed level, the floorplan check and
the equivalence proof of the last netlist. `make` builds every result and the
hand-off views from committed files. `make signoff` runs the whole sign-off of
both levels with `--record`, the project's own checks and the floorplan
check, and `make release` adds `signoff run --release` at both levels. `make signoff12`
runs the derivative's whole sign-off and its own and floorplan checks in the
same way.
