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

**Release 1.0 with the register bus repair, commit 5f301cc: signed off.**
Commit 0d1760e changed the top's RTL after the freeze (see "RTL freeze"
below), so the top was laid out again as P27 on the unchanged floorplan and
flow; the tile is unchanged, and its rebuilt layout equals T7 byte for byte.
`make signoff` in a clean clone of commit 5f301cc gave SIGNOFF PASS in the
whole sign-off of the tile (run S30, 27 passed) and of the top (run S31, 29
passed), and passed every own check and the floorplan check (run C10;
record `runs/register_bus_reset.rst`). The release bars (`make release`)
were last run at commit d14f8e7 (runs S27 and S28, `runs/release_1_0.rst`),
before the repair, and were not run again. The die-area goals of the
specification pass at both levels (tile 8,315.5 um2 of at most 8,320, top
74,878 um2 of at most 74,900). No check of sign-off is open.
`signoff/pending` lists the top's first global route, 1 track over on P27,
which is the flow gate's item and not a sign-off check; what else stays open
is listed under "Open items and estimates". The table below
compares the targets of the specification with the figures measured, and
names the run that gave each figure. Runs are recorded in `runs/`. Placed
setup slack is read after the placement's own setup repair at both levels,
and the slack before that repair is given beside it. The project's own
equivalence proof passes at both levels (`make tile.equiv top.equiv`); at
the top it takes values read past an array's last entry as don't-care, and
bench assertions show those indexes in range whenever a value is stored
(`runs/equivalence_top.rst`, section 4).

**RTL freeze:** the RTL is frozen at commit 5b75105. A later RTL change must
give its reason (a report, a review finding or a failing test) in its commit
message. Three such changes followed. Commit 1da1d5b arms the RTL assertions
only after four cycles of reset, because a gate simulation from a random start
fired one before the reset had reached the tile (run S12). It changes no
synthesized logic. Commit b6750fb sends the re-broadcast in rank order by tile
row and gives each tile column two lanes of its own, because the top's first
global route overflowed where every tile row's broadcast nets crossed the
spine (runs P21 to P24). Commit 0d1760e closes the stream and register ports from the
first edge after a reset pin falls and ends every register access that a fab
reset cuts with the ERROR response, because a test showed cut accesses
ending with OKAY (reads gave 0, writes were lost) against interface section 5
and review row S6; it changes the top of release 1.0 and of the derivative,
not the tile.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 709 ps at SS, 0.63 V, 100 C | tile setup +28.3 ps; top setup +29.5 ps (tile by its views), +7.3 ps in flat timing on a path inside tile 1 that sign-off's timer gives +46.1 ps (run A1) | tile: sign-off run S30; top: S31; own flat timing C10 |
| Hold | met at SS and FF, all modes | tile +10.4 ps; top +7.0 ps; +7.2 ps at FF in flat timing | S30; S31; C10 |
| Throughput | 23.5 M tracks/s | 23.507 M tracks/s (goal of the specification, passed) | bench `test=workload`, sign-off run S31 |
| Random stalls | at least 25% of cycles, bit-identical | 53% of cycles, every result bit-exact | bench `test=stalls`, S31 |
| Collapse loop | at most 72 cycles | 54 cycles; RTL assertion in every tile | tile unit bench and top bench |
| Insertion delay | at most 650 ps | 344.5 ps at SS, 205.6 ps at FF | own clock check C10 |
| Skew | at most 120 ps | 45.9 ps at SS, 28.0 ps at FF | own clock check C10 |
| SLVT share | at most 35% of cells | tile 26.4%, top 23.2% | floorplan check on T7 and P27 (C10) |
| Utilization | tiles 68%, top region 62% | tile 68% at the floorplan, 68.4% placed (72.1% routed); top region 62.1% placed | floorplan script and check on T7 and P27; tile S18 |
| Placed setup slack | WNS no worse than about -35 ps at both levels | tile +41.0 ps after the placement's setup repair (-10.2 ps before it); top +37.9 ps after it (-15.9 ps before it) | flow reports of T7 and P27 |
| Global route | no overflow at the top | top 1 track over at the first global route on P27, one M2 edge at the mouth of the channel between tiles 0 and 1: open (P26 had 0, and 0, 0, 2, 0 and 0 over placer seeds 1 to 5); tile 3 over | flow logs of P27, P26 and T7; `signoff/pending` |
| Channels between tiles | at most 12 um | 11.96 um | floorplan check on P27 |
| Outline | rectangular, 1.6:1; die area at most 74,900 um2 (top), 8,320 um2 (tile) | 216.32 x 346.14 um, 1.600; 74,878 um2 and 8,315.5 um2 | floorplan check on P27; goals in S30 and S31 |
| Layers | tiles M1 to M6, top M1 to M7, M8 and M9 power | as targeted | floorplan check on T7 and P27 |
| Static drop | 3% per rail: 0.5% tile, 2.5% top | tile 0.221%, top 1.19% with each tile loaded by its own run's power, fed over the whole M9 straps; 1.32% fed at the bumps on P26, not repeated on P27 (estimates in the SRAMs' part) | S30; S31; run A2 |
| Cells | about 320,000 placed | 265,704 (6 x 35,632 + 51,912); N = 6 was chosen at the first synthesis | T7; floorplan check on P27 |
| Flat timing on broadcast, gather and stall paths | no negative slack in any mode | broadcast setup +7.7 ps, gather +154.2 ps, stall +154.1 ps (stall input +206.6 ps) at SS; worst hold on these paths +18.9 ps at FF; all modes and corners pass, 14 to 15 s and 1.5 GB a session | own flat timing C10 |
| Global stall | every tile register 2 cycles after `stall_q` | by construction, checked by RTL assertion and `test=stalls` | top bench |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels: tile 27 passed, top 29 passed | S30 and S31 (`make signoff`, commit 5f301cc); the release bars were last run at commit d14f8e7 (S27, S28), before the register bus repair |

## Open items and estimates

The following items stay open. None fails a check of sign-off.

| Item | Figure | Source |
|---|---|---|
| Gather weight underflow (weakness W1) | 5 of 3,000 model tracks miss the double-precision tolerance by 38 to 228 LSB after every child underflowed; the track is kept and flagged | model test, `doc/design_review.rst` row W1 |
| Surviving mutants | top: mutant 92 (`slot_q` loaded in held cycles, unseen at N = 6); tile: rounding guards and stalled loads (1, 21, 26, 30, 90 and 98) that `tests/mutant_survivors.py` shows to change no output | sign-off runs S30 and S31, `runs/bench_mutants.rst` |
| Scope of the top's equivalence proof | values read past an array's last entry are don't-care in the proof; bench assertions show the indexes in range whenever a value is stored, in the bench's twelve tests only | `runs/equivalence_top.rst`, sections 3 and 4 |
| First global route against the placer seed | 0 tracks over at the flow's seed; 0, 0, 2, 0 and 0 over seeds 1 to 5 (2 at the west pin edge for seed 3) | layout P26, `runs/top_m7_straps.rst` |
| Size at N = 6 | 266,329 placed cells against the plan's "about 320,000" | layouts T7 and P26 |
| Antennas | not checked: the ASAP7 kit has no antenna rules (no values in its LEFs, none in its design rule manual or DRC deck); sign-off reports the check as not applicable, and the router's own check finds 0 violations without rules | sign-off runs S23 and S24, `runs/signoff_closure.rst` section 5 |
| Flat timing pessimism | the flat check gives +7.3 ps inside tile 1, where sign-off's timer gives +46.1 ps on the same path; the router's timer counts inputs that switch together, and the check keeps that | run A1, `runs/flat_timing_tile_path.rst` |
| Top's Liberty model at the inputs | 11.5 to 59.1 ps less pessimistic than sign-off at the worst input of each interface, mostly the 5% derate that the model leaves out; the chip must keep a fixed margin on the input checks (up to 55 ps setup and 65 ps hold on `core_clk` at SS) | `doc/integration.rst`, section 8.2 |
| SRAM layouts | the kit has no layout of the SRAM macros, so the top's GDS holds them as empty cells; the chip must merge the SRAMs' own layouts | `doc/integration.rst`, section 8.1 |
| DRC coverage | the deck runs on a sample of windows (36 of 88 at the tile, 154 of 770 at the top), the SRAMs are black boxes there, and markers of rules that stock ASAP7 blocks break too (22,683 and 125,125) are not judged | S30 and S31 |
| Release: first global route | 1 track over on P27 (0 on P26) | layout P27, `runs/register_bus_reset.rst`, `signoff/pending` |
| Derivative: own checks on N9 | flat setup -9.08 ps at SS on `scan_in[0]` into tile 0, and clock skew 168.7 ps over the limit of 120 ps (latest a layer register of the CSR at 511.2 ps); not traced | CN3, `runs/register_bus_reset.rst` section 6, `signoff/pending` |
| Derivative: clocks on N9 | port skew 37.2 ps (limit 35.45 ps, 10 of 341 port registers over) and clock slew 98.1 ps (limit 60 ps, 95 pins) after routing, where the clock hook left far west-stream registers on clock gates in the spine; the top is not signed off on N9 | SN10, `runs/register_bus_reset.rst` section 5, `signoff/pending` |
| Derivative: first global route | 30 tracks over on N9, 26 of them in a band across the spine's east half beside tile 9 (10 on N6, beside the spine's edges at tiles 3, 4 and 10's pins); trials N7 (7 over, setup -46.0 ps) and N8 (3 over, routed setup -11.6 ps) on N6 not kept | layouts N9 and N6, `runs/n12_overflow_trials.rst`, `signoff/pending` |
| Register bus with `ahb_hready` tied to `ahb_hreadyout` | the slave's data-phase record has no reset, so such a bus does not meet the conditions on `ahb_hready` that interface section 5 gives | interface section 5, `doc/design_review.rst` row I9 |
| Derivative: CI time | 58.3 minutes for both designs in four lanes beside a whole sign-off, against the aim of 30; the derivative's flow lane sets it | CI2 |
| Derivative: DRC coverage | 288 of the top's 1,440 windows; 264,208 markers in the rule classes that stock blocks break are not judged | SN8 |

The SRAMs have typical-only Liberty views, so every figure that depends on
them is an estimate: the timing of SRAM paths at SS and FF, the top's power
(155.1 mW in S31, of which the SRAMs are counted at the specification's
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

**Derivative state: the tile signed off, the top not signed off on N9.** The
repair of commit 0d1760e changes the derivative's top too, which was laid
out again as N9 (tile TN1 rebuilt byte for byte). `make signoff12` in the
clean clone of commit 5f301cc gave SIGNOFF PASS at the tile (run SN9, 26
passed), but the top's run SN10 fails its clocks check (28 other checks passed): 10 of 341 port
registers lie beyond the port skew limit at SS (37.2 ps against 35.45 ps),
and clock slew reaches 98.1 ps against 60 ps on 95 pins, where far
registers of the west stream stayed on clock gates in the spine
(`runs/register_bus_reset.rst` section 5, `signoff/pending`). The own checks
that followed (run CN3) miss flat setup by 9.08 ps on a scan input path and
clock skew by 48.7 ps (section 6). Before the
repair, layouts TN1 and N6 had SIGNOFF PASS at both levels (SN7, SN8 at
commit 3267e6a, `runs/n12_signoff_n6.rst`). Also open: the top's first
global route ends 30 tracks over its adjusted capacity on N9 (10 on N6), the
flow gate's item and not a sign-off check; detailed routing ends with no
violation; trials N7 and N8 on N6 did not close it
(`runs/n12_overflow_trials.rst`). Rows that name SN7, SN8 or N6 are of the
design before the repair. The
table below gives the targets against the derivative's figures and the run
of each.

| Target | Specification | Measured (derivative) | Source |
|---|---|---|---|
| Clock | 709 ps at SS | tile setup +22.1 ps; top +16.2 ps on N6 (all modes) | SN9; SN8 |
| Hold | met at SS and FF, all modes | tile +10.3 ps; top +3.6 ps on N6 | SN9; SN8 |
| Throughput | 23.5 M tracks/s | 23.507 M tracks/s | bench `test=workload` at N = 12, SN3 and SN4 |
| Random stalls | at least 25% of cycles, bit-identical | 53% of cycles, every result bit-exact | bench `test=stalls` at N = 12, SN4 |
| Global stall | every tile register 2 cycles after the decision | four registered copies, each tile 2 cycles after its copy; assertion `stall_copy_agree` in every bench run | top bench at N = 12 |
| Collapse loop | at most 72 cycles | 54 cycles; assertions `loop_bound` and `loop_deadline` in every tile | bench at N = 12 |
| Insertion delay | at most 650 ps | 511.2 ps at SS, 317.0 ps at FF on N9 (447.4 and 268.7 ps on N6) | own clock checks CN3; CN2 |
| Skew | at most 120 ps | 168.7 ps at SS on N9: missed, not traced (88.3 ps on N6) | own clock checks CN3; CN2 |
| Port registers at the mean | within 35.45 ps (sign-off) | 37.2 ps on N9, 10 of 341 registers over: missed (28.6 ps on N6; 70.9 ps on N5e) | SN10; SN8; SN4 |
| Clock slew | at most 60 ps (sign-off) | 98.1 ps on 95 pins on N9: missed (passed on N6) | SN10; SN8 |
| SLVT share | at most 35% of cells | tile 24.3%, top 24.4% | floorplan check on TN1 and N5e |
| Utilization | tiles 68%, top region 62% | tile 68.0%; top region 62.0% at the floorplan, 63.4% placed | floorplan script and check |
| Global route | no overflow at the top | 30 tracks over at the first global route on N9 (10 on N6): open | flow logs of N9 and N6; trials N7, N8 |
| Channels between tiles | at most 12 um | 11.82 um | floorplan check on N5e |
| Outline | rectangular, 1.6:1 | tile 117.828 x 70.740 um (8,335.2 um2); top 295.056 x 471.960 um (139,255 um2), 1.600 | floorplan check; `doc/floorplan.rst` section 10 |
| Layers | tiles M1 to M6, top M1 to M7, M8 and M9 power | as targeted | floorplan check |
| Static drop | 0.5% tile, 2.5% top | tile 0.259%; top 1.31% fed at the bumps, 230.7 mW in the workload at TT (estimate in the SRAMs' part) | SN7; SN8 |
| Cells | about 320,000 placed (12 tiles) | about 500,000 placed (12 x 34,921 + 80,776) | placement of TN1 and N5e |
| Flat timing on broadcast, gather and stall paths | no negative slack in any mode | every section passes on N9 (broadcast +5.7 ps, gather +25.1 ps, stall copies +137.6 to +238.4 ps at SS), but the overall setup at SS in mode func misses by 9.08 ps on a scan input path into tile 0: missed, not traced | own flat timing CN3 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top fails clocks on N9 (port skew, clock slew): not signed off. Before the repair both levels passed on N6 | SN9 and SN10 (commit 5f301cc); SN7 and SN8 (commit 3267e6a) |
| CI | about 30 minutes | 58.3 minutes for both designs in four lanes beside a whole sign-off; 23 of 23 steps passed: aim missed | CI2 (commit 3267e6a) |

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
