#!/usr/bin/env python3
# ============================================================================
# floorplan.py : twelve-tile top outline, strips and macro positions
# ============================================================================
"""Derive the derivative top's floorplan from its tile outline and top region.

    floorplan.py MAKE_INCLUDE [--tile-outline FILE] [--tile-lef FILE] [--top-cell-area UM2] [--tiles N]

Writes MAKE_INCLUDE, numbers.tcl and power_sources.toml as the released
top's script does, for the same layout hooks, and prints a summary.
"""

import argparse
import importlib.util
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"

# The process grid, the macro sizes, the SRAM block's arrangement and the
# power grid are those of the released top, so they are read from its script.
_spec = importlib.util.spec_from_file_location("released", ROOT / "flow" / "gsf_fitter" / "floorplan.py")
released = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(released)

snap = released.snap
SITE_WIDTH = released.SITE_WIDTH
ROW_HEIGHT = released.ROW_HEIGHT
TILE_Y_GRID = released.TILE_Y_GRID
SRAM_Y_GRID = released.SRAM_Y_GRID
X_GRID = released.X_GRID
SRAM_256X32 = released.SRAM_256X32
SRAM_128X64 = released.SRAM_128X64
HALO = released.MACRO_ROW_HALO
CORE_MARGIN = released.CORE_MARGIN
MAX_TILE_GAP = released.MAX_TILE_GAP
GRID = released.GRID

# Plan estimate of the tile, used until the tile flow writes its outline.
TILE_ESTIMATE = (118.0, 70.5)

# ----------------------------------------------------------------------------
# Top region
# ----------------------------------------------------------------------------
# Cells of the top region after placement in run N1, with scan flops, taps
# and the placement's repair; the plan had estimated 11,800 um2.
PLACED_CELL_AREA = 11738.0

# Shares of the top's cell area by spine band from north to south, from the
# released units with the collapse and the result unit scaled to twelve
# tiles' children and components.
BAND_SHARES = {
    "ingress":      0.07,
    "scheduler":    0.07,
    "collapse":     0.58,
    "result":       0.15,
    "register bus": 0.13,
}

# ----------------------------------------------------------------------------
# Strips beside the input SRAM block
# ----------------------------------------------------------------------------
# Vertical layers and the share of their tracks that global routing may use
# (fastroute.tcl). Over the SRAMs, which block M1 to M4, only M5 and M7.
VERTICAL = {"M3": (0.036, 0.75), "M5": (0.048, 0.90), "M7": (0.064, 0.90)}
OVER_SRAM = ("M5", "M7")
# Tile pins whose net is the same in every tile of a column (broadcast lanes,
# frame bus, reset and test controls); the stall goes to a group of tiles,
# and the tie and clock pins need no track along the strip.
COLUMN_PINS = ("bcast_", "frame_", "core_rst_n", "scan_en", "test_mode")
GROUP_PINS = ("stall_in",)
LOCAL_PINS = ("tile_index", "core_clk", "VDD", "VSS", "scan_in")
STALL_COPIES = 4


def read_outline(path):
    numbers = [float(word) for word in re.findall(r"[-+]?\d+(?:\.\d+)?", path.read_text())]
    if len(numbers) < 2 or min(numbers[:2]) <= 0:
        raise SystemExit(f"floorplan.py: {path} holds no width and height")
    return numbers[0], numbers[1]


def tile_pin_nets(lef):
    """Nets that one tile adds to a strip, by kind, from the tile's LEF."""
    counts = {"column": 0, "group": 0, "tile": 0}
    for name in re.findall(r"^\s*PIN\s+(\S+)", lef.read_text(), re.M):
        if name.startswith(LOCAL_PINS):
            continue
        kind = "column" if name.startswith(COLUMN_PINS) else "group" if name.startswith(GROUP_PINS) else "tile"
        counts[kind] += 1
    return counts


def sram_pins(name):
    """Signal pins of a platform SRAM, all on its pin edge."""
    lef = PLATFORM_LEF / f"{name}.lef"
    names = re.findall(r"^\s*PIN\s+(\S+)", lef.read_text(), re.M)
    return sum(1 for pin in names if pin not in ("VDD", "VSS"))


def strip_tracks(width, layers, straps=True):
    """Usable vertical tracks across a stretch of this width."""
    total = 0.0
    for layer in layers:
        pitch, use = VERTICAL[layer]
        free = 1.0
        if straps and layer in GRID:
            strap_width, spacing, strap_pitch = GRID[layer]
            free -= 2 * (strap_width + pitch) / strap_pitch
        total += width / pitch * free * use
    return total


# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------
def derive(options):
    notes = []
    tiles_count = options.tiles
    if tiles_count % STALL_COPIES or tiles_count % 2:
        raise SystemExit(f"floorplan.py: {tiles_count} tiles do not split into {STALL_COPIES} stall groups")
    column_tiles = tiles_count // 2
    group_tiles = tiles_count // STALL_COPIES

    outline = Path(options.tile_outline)
    if outline.is_file():
        tile_width, tile_height = read_outline(outline)
        notes.append(f"tile outline read from {outline}")
    else:
        tile_width, tile_height = TILE_ESTIMATE
        notes.append(f"{outline} is missing: the plan's tile estimate is used")

    lef = Path(options.tile_lef) if options.tile_lef else outline.parent / "views" / "gsf_tile.lef"
    if lef.is_file():
        pin_nets = tile_pin_nets(lef)
        notes.append(f"tile pins read from {lef}")
    else:
        pin_nets = {"column": 296, "group": 1, "tile": 117}
        notes.append(f"{lef} is missing: the tile's port list gives its nets")

    cell_area = options.top_cell_area
    region_area = (cell_area + released.sram_area()) / released.TOP_UTILIZATION

    # ------------------------------------------------------------------------
    # SRAM block, as released: four columns R0 MY | channel | R0 MY, three rows
    # ------------------------------------------------------------------------
    escape_tracks_per_um = 1 / 0.036 + 1 / released.TRACKS["M5"]
    channel = snap(released.SRAM_PINS_256X32 / (escape_tracks_per_um * released.TRACK_USE) + 2 * HALO,
                   4 * SITE_WIDTH, "up")
    block_width = released.sram_block_width(channel)
    row_gap = snap(2 * HALO + released.HOLD_ROWS * ROW_HEIGHT, SRAM_Y_GRID, "up")

    def outline_for(strip):
        spine, by_area, widest = released.spine_width(tile_width, tile_height, column_tiles, region_area,
                                                      block_width + 2 * strip)
        if spine > widest + 1e-6:
            raise SystemExit(f"floorplan.py: a tile of {tile_width:g} x {tile_height:g} um leaves its "
                             f"column's gaps over {MAX_TILE_GAP:g} um")
        core_width = snap(2 * tile_width + spine, SITE_WIDTH, "up")
        core_height = snap(released.ASPECT * (core_width + 2 * CORE_MARGIN) - 2 * CORE_MARGIN, ROW_HEIGHT)
        return core_width, core_height, by_area, widest

    # The strips carry every net of the tiles beside the block along it, and
    # the outer SRAM columns' pins face them. The nets may cross the block
    # on M5 and M7, so each strip also has half the block's tracks there.
    # The crossing gap under the north SRAM row reaches down past the west
    # channel (below the north tile), so that the ingress, which stands at
    # the channel's outer end, reaches every SRAM column through it: over
    # the SRAMs only M6 runs across.
    west_need = released.channel_need(released.WEST_PORTS)
    crossing_gap = snap(max(released.CROSSING_GAP, tile_height + west_need + HALO - SRAM_256X32[1]),
                        SRAM_Y_GRID, "up")
    block_height = 3 * SRAM_256X32[1] + row_gap + crossing_gap
    outer_pins = sram_pins("fakeram_256x64") + 2 * sram_pins("fakeram7_256x32")
    over_block = strip_tracks(block_width / 2, OVER_SRAM)
    strip_least = 2 * HALO + 2.0
    core_width, core_height, by_area, widest = outline_for(strip_least)
    pitch = (core_height - tile_height) / (column_tiles - 1)
    block_bottom = CORE_MARGIN + core_height - block_height
    beside = [j for j in range(column_tiles)
              if CORE_MARGIN + core_height - j * pitch - tile_height / 2 + 21.4 > block_bottom - HALO]
    groups = len({j // group_tiles for j in beside})
    demand = pin_nets["column"] + len(beside) * pin_nets["tile"] + groups * pin_nets["group"] + outer_pins
    strip = (core_width - 2 * tile_width - block_width) / 2
    if strip_tracks(strip, VERTICAL) + over_block < demand:
        while strip_tracks(strip, VERTICAL) + over_block < demand:
            strip += X_GRID
        core_width, core_height, by_area, widest = outline_for(strip)
        notes.append(f"the strips' {demand} nets widen the spine to {core_width - 2 * tile_width:.2f} um, "
                     f"beyond the {by_area:.2f} um that the region's area asks for")
    strip_plan = {"demand": demand, "beside": beside}

    spine = core_width - 2 * tile_width
    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)
    core_top, core_bottom = core[3], core[1]
    spine_west = core[0] + tile_width
    spine_east = spine_west + spine

    # ------------------------------------------------------------------------
    # Spine bands, north to south
    # ------------------------------------------------------------------------
    block_top = core_top
    block_bottom = block_top - block_height
    below = {name: share for name, share in BAND_SHARES.items() if name != "ingress"}
    bands = [("input SRAMs and ingress", block_bottom, block_top)]
    top = block_bottom
    for name, share in below.items():
        height = (block_bottom - core_bottom) * share / sum(below.values())
        bands.append((name, top - height, top))
        top -= height
    band = {name: (low, high) for name, low, high in bands}

    # ------------------------------------------------------------------------
    # Tile columns
    # ------------------------------------------------------------------------
    slack = core_height - column_tiles * tile_height
    uniform = slack / (column_tiles - 1)

    def gap_centre(index):
        return core_top - (index + 1) * tile_height - (index + 0.5) * uniform

    def nearest_gap(y):
        return min(range(column_tiles - 1), key=lambda index: abs(gap_centre(index) - y))

    west_gap = nearest_gap((block_top + block_bottom) / 2)
    east_gap = nearest_gap(sum(band["result"]) / 2)

    def column_rows(wide_index, wide_need):
        wide = min(max(wide_need, uniform), slack)
        other = (slack - wide) / (column_tiles - 2)
        if other > MAX_TILE_GAP + 1e-6:
            raise SystemExit(f"floorplan.py: column gaps of {other:.2f} um are over {MAX_TILE_GAP:g}")
        top = math.floor((core_top - tile_height) / TILE_Y_GRID + 1e-6)
        bottom = math.ceil(core_bottom / TILE_Y_GRID - 1e-6)
        least_step = math.ceil(tile_height / TILE_Y_GRID - 1e-6)
        gaps = [wide if index == wide_index else other for index in range(column_tiles - 1)]
        steps = [max(least_step, math.floor((tile_height + gap) / TILE_Y_GRID + 1e-6)) for gap in gaps]
        spare = top - bottom - sum(steps)
        for index in sorted(range(column_tiles - 1), key=lambda index: -gaps[index])[:max(0, -spare)]:
            if steps[index] > least_step:
                steps[index] -= 1
                spare += 1
        if spare < 0:
            raise SystemExit(f"floorplan.py: a column of {column_tiles} tiles does not fit {core_height:.3f} um")
        order = sorted(range(column_tiles - 1), key=lambda index: gaps[index])
        for index in range(spare):
            steps[order[index % len(order)]] += 1
        rows, y = [], top
        for index in range(column_tiles):
            rows.append(round(y * TILE_Y_GRID, 3))
            if index < column_tiles - 1:
                y -= steps[index]
        return rows

    west_rows = column_rows(west_gap, released.channel_need(released.WEST_PORTS))
    east_rows = column_rows(east_gap, released.channel_need(released.EAST_PORTS))
    west_x = snap(core[0], X_GRID, "up")
    east_x = snap(core[2] - tile_width, X_GRID, "down")
    tiles = [(j, west_x, west_rows[j], "R0") for j in range(column_tiles)]
    tiles += [(column_tiles + j, east_x, east_rows[j], "MY") for j in range(column_tiles)]

    gaps = {}
    for name, rows in (("west", west_rows), ("east", east_rows)):
        gaps[name] = [round(rows[index] - rows[index + 1] - tile_height, 3) for index in range(column_tiles - 1)]
        if max(gaps[name]) > MAX_TILE_GAP + 1e-6 or min(gaps[name]) < 0:
            raise SystemExit(f"floorplan.py: the {name} column's gaps are out of range")

    def channel_span(rows, index):
        return (round(rows[index + 1] + tile_height, 3), rows[index])

    # Tile pin bands (pins.tcl of the tile): broadcast below the centre, the
    # other signals above it
    def pin_band(y):
        centre = y + tile_height / 2
        return (round(centre - 21.6, 3), round(centre + 21.4, 3))

    # ------------------------------------------------------------------------
    # Input SRAM block
    # ------------------------------------------------------------------------
    block_west = snap((spine_west + spine_east - block_width) / 2, X_GRID, "down")
    block_west = released.clear_of_straps(block_west, [0, SRAM_256X32[0], 2 * SRAM_256X32[0], 2 * SRAM_256X32[0]
                                                       + channel, 3 * SRAM_256X32[0] + channel, block_width],
                                          core[0])
    column_x = [block_west, block_west + SRAM_256X32[0],
                block_west + 2 * SRAM_256X32[0] + channel, block_west + 3 * SRAM_256X32[0] + channel]
    column_x = [round(x, 3) for x in column_x]
    orient = ["R0", "MY", "R0", "MY"]
    row_y = [snap(block_top - SRAM_256X32[1], SRAM_Y_GRID, "down")]
    west_channel = channel_span(west_rows, west_gap)
    if west_channel[1] <= row_y[0]:
        crossing_gap = max(crossing_gap, snap(row_y[0] - west_channel[0] + HALO, SRAM_Y_GRID, "up"))
    row_y.append(snap(row_y[0] - crossing_gap - SRAM_256X32[1], SRAM_Y_GRID, "down"))
    row_y.append(snap(row_y[1] - row_gap - SRAM_256X32[1], SRAM_Y_GRID, "down"))
    seed = (column_x[0], row_y[0], "R0")
    places = [(row, column) for row in range(3) for column in range(4) if not (row == 0 and column < 2)]
    hits = [(column_x[column], row_y[row], orient[column]) for row, column in places]
    block = (block_west, row_y[2], round(block_west + block_width, 3), round(row_y[0] + SRAM_256X32[1], 3))
    middle_channel = (column_x[1] + SRAM_256X32[0], block[1], column_x[2], block[3])
    row_gaps = [(spine_west, round(row_y[2] + SRAM_256X32[1], 3), spine_east, row_y[1])]
    crossing = (spine_west, round(row_y[1] + SRAM_256X32[1], 3), spine_east, row_y[0])
    strips = [(spine_west, block[1], block[0], block[3]), (block[2], block[1], spine_east, block[3])]
    # The strips' demand again, from the tiles that the drawn block faces
    facing = [j for j, x, y, o in tiles if pin_band(y)[1] > block[1] - HALO]
    beside = [j for j in facing if j < column_tiles]
    strip_plan["beside"] = beside
    strip_plan["demand"] = (pin_nets["column"] + len(beside) * pin_nets["tile"]
                            + len({j // group_tiles for j in beside}) * pin_nets["group"] + outer_pins)
    strip_plan["width"] = round(block[0] - spine_west, 3)
    strip_plan["capacity"] = strip_tracks(strip_plan["width"], VERTICAL) + over_block
    if strip_plan["width"] < strip_least - 1e-6 or strip_plan["capacity"] < strip_plan["demand"]:
        raise SystemExit(f"floorplan.py: the strips beside the SRAM block are {strip_plan['width']:.2f} um, "
                         f"with {strip_plan['capacity']:.0f} tracks for {strip_plan['demand']} nets")

    # ------------------------------------------------------------------------
    # Result SRAMs
    # ------------------------------------------------------------------------
    # Stacked as released, in the middle of the spine with their pins east to
    # the egress, and centred on the east channel. Side by side they blocked
    # M1 to M4 over 60% of the spine there, and the south tiles' vertical
    # nets overflowed on M3 beside them.
    east_channel = channel_span(east_rows, east_gap)
    stack = 2 * SRAM_128X64[1] + row_gap
    result_x = snap((spine_west + spine_east - SRAM_128X64[0]) / 2, X_GRID, "down")
    result_x = released.clear_of_straps(result_x, [0, SRAM_128X64[0]], core[0])
    result_bottom = snap(sum(east_channel) / 2 - stack / 2, SRAM_Y_GRID, "nearest")
    result_top = snap(result_bottom + SRAM_128X64[1] + row_gap, SRAM_Y_GRID, "up")
    results = [(result_x, result_top, "MY"), (result_x, result_bottom, "MY")]
    result_box = (result_x - HALO, result_bottom - HALO, result_x + SRAM_128X64[0] + HALO,
                  result_top + SRAM_128X64[1] + HALO)
    for j, x, y, o in tiles:
        low, high = pin_band(y)
        if low < result_box[3] and high > result_box[1]:
            notes.append(f"the result SRAMs face tile {j}'s pins ({low:.1f} to {high:.1f} um)")

    # ------------------------------------------------------------------------
    # Power grid offsets and bumps, as released
    # ------------------------------------------------------------------------
    width, spacing, pitch = GRID["M9"]
    columns = int((die_width - released.BUMP_PAD) // released.BUMP_STEP) + 1
    rows = int((die_height - released.BUMP_PAD) // released.BUMP_STEP) + 1
    first_x = (die_width - (columns - 1) * released.BUMP_STEP) / 2
    first_y = (die_height - (rows - 1) * released.BUMP_STEP) / 2
    offsets = dict(released.GRID_OFFSET)
    offsets["M9"] = round((first_x - pitch / 4 - core[0]) % pitch, 3)
    m7_width, m7_spacing, m7_pitch = GRID["M7"]
    offsets["M7"] = round(((spine_west + spine_east) / 2 - (m7_width + m7_spacing) / 2 - core[0]) % m7_pitch, 3)
    straps = {"VDD": core[0] + offsets["M9"], "VSS": core[0] + offsets["M9"] + width + spacing}
    bumps = {"VDD": [], "VSS": []}
    for i in range(columns):
        for k in range(rows):
            bumps["VDD" if (i + k) % 2 == 0 else "VSS"].append(
                (round(first_x + i * released.BUMP_STEP, 3), round(first_y + k * released.BUMP_STEP, 3)))
    feeds = {"VDD": [], "VSS": []}
    inside = released.BUMP_PAD / 2 - width / 2
    for net, points in bumps.items():
        for x, y in points:
            first = straps[net] + math.ceil((x - inside - straps[net]) / pitch) * pitch
            under = [first + index * pitch for index in range(int(2 * inside // pitch) + 1)
                     if first + index * pitch <= x + inside]
            if not under:
                raise SystemExit(f"floorplan.py: the {net} bump at {x:.3f} {y:.3f} covers no {net} strap")
            for strap_x in under:
                for step in range(int(released.BUMP_PAD // released.FEED_STEP)):
                    feed_y = y - released.BUMP_PAD / 2 + released.FEED_STEP / 2 + step * released.FEED_STEP
                    if core[1] <= feed_y <= core[3]:
                        feeds[net].append((round(strap_x, 3), round(feed_y, 3)))

    return {
        "notes": notes,
        "tile": (tile_width, tile_height),
        "column_tiles": column_tiles,
        "cell_area": cell_area,
        "region_area": region_area,
        "spine": (spine_west, spine_east),
        "spine_by_area": by_area,
        "spine_widest": widest,
        "gaps": gaps,
        "die": (0.0, 0.0, round(die_width, 3), round(die_height, 3)),
        "core": tuple(round(value, 3) for value in core),
        "bands": bands,
        "tiles": tiles,
        "west_channel": west_channel,
        "east_channel": east_channel,
        "west_gap": west_gap,
        "east_gap": east_gap,
        "seed": seed,
        "hits": hits,
        "results": results,
        "block": block,
        "middle_channel": middle_channel,
        "row_gaps": row_gaps,
        "crossing": crossing,
        "strips": strips,
        "strip": strip_plan,
        "facing": facing,
        "pin_nets": pin_nets,
        "channel": channel,
        "row_gap": row_gap,
        "clock_x": round(die_width / 2, 3),
        "south": (round(spine_west + 2.0, 3), round(spine_east - 2.0, 3)),
        "offsets": offsets,
        "bumps": bumps,
        "feeds": feeds,
    }


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def fmt(*values):
    return " ".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in values)


HEADER = "# Written by flow/gsf_fitter_n12/floorplan.py; do not edit."


def write_tcl(plan, path):
    lines = [
        HEADER,
        "namespace eval ::floorplan {",
        f"  variable die            {{{fmt(*plan['die'])}}}",
        f"  variable core           {{{fmt(*plan['core'])}}}",
        f"  variable tile_size      {{{fmt(*map(float, plan['tile']))}}}",
        f"  variable column_tiles   {plan['column_tiles']}",
        f"  variable spine          {{{fmt(*plan['spine'])}}}",
        f"  variable halo           {HALO:.3f}",
        "  variable tiles {",
    ]
    lines += [f"    {{{fmt(j, float(x), float(y), orient)}}}" for j, x, y, orient in plan["tiles"]]
    lines += ["  }",
              f"  variable seed_sram      {{{fmt(*plan['seed'])}}}",
              "  variable hit_srams {"]
    lines += [f"    {{{fmt(*place)}}}" for place in plan["hits"]]
    lines += ["  }", "  variable result_srams {"]
    lines += [f"    {{{fmt(*place)}}}" for place in plan["results"]]
    lines += ["  }",
              f"  variable sram_block     {{{fmt(*plan['block'])}}}",
              f"  variable middle_channel {{{fmt(*plan['middle_channel'])}}}",
              "  variable row_gaps {"]
    lines += [f"    {{{fmt(*gap)}}}" for gap in plan["row_gaps"]]
    lines += ["  }",
              f"  variable crossing_gap   {{{fmt(*plan['crossing'])}}}",
              "  variable strips {"]
    lines += [f"    {{{fmt(*strip)}}}" for strip in plan["strips"]]
    lines += ["  }",
              f"  variable west_channel   {{{fmt(*plan['west_channel'])}}}",
              f"  variable east_channel   {{{fmt(*plan['east_channel'])}}}",
              f"  variable clock_x        {plan['clock_x']:.3f}",
              f"  variable south_pins     {{{fmt(*plan['south'])}}}",
              "  variable straps {"]
    for layer, (width, spacing, pitch) in GRID.items():
        lines.append(f"    {layer} {{{fmt(width, spacing, pitch, plan['offsets'][layer])}}}")
    lines += ["  }", "  variable cut_pitch {"]
    lines += [f"    {{{layers}}} {pitch:.3f}" for layers, pitch in released.CUT_PITCH.items()]
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def write_make(plan, path, numbers):
    path.write_text(f"{HEADER}\n"
                    f"export DIE_AREA          = {fmt(*plan['die'])}\n"
                    f"export CORE_AREA         = {fmt(*plan['core'])}\n"
                    f"export FLOORPLAN_NUMBERS = {numbers}\n")


def write_sources(plan, path):
    lines = [HEADER,
             f"# Feed points on the M9 straps under {released.BUMP_PAD:g} um bumps on a "
             f"{released.BUMP_STEP:g} um grid.",
             "[power]"]
    for net, points in plan["feeds"].items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
    path.write_text("\n".join(lines) + "\n")


def summary(plan):
    die, core = plan["die"], plan["core"]
    west, east = plan["spine"]
    tile_width, tile_height = plan["tile"]
    used = plan["cell_area"] + released.sram_area()
    strip = plan["strip"]
    print("Twelve-tile top floorplan")
    for note in plan["notes"]:
        print(f"  note: {note}")
    rows = [
        ("die (um)", f"{die[2]:.3f} x {die[3]:.3f}, ratio {die[3] / die[2]:.4f}"),
        ("core (um)", fmt(*core)),
        ("tile (um)", f"{tile_width:g} x {tile_height:g}, {plan['column_tiles']} a column"),
        ("spine (um)", f"{west:.3f} to {east:.3f}, {east - west:.3f} wide "
                       f"(area {plan['spine_by_area']:.2f}, widest {plan['spine_widest']:.2f})"),
        ("west gaps (um)", " ".join(f"{gap:.3f}" for gap in plan["gaps"]["west"])),
        ("east gaps (um)", " ".join(f"{gap:.3f}" for gap in plan["gaps"]["east"])),
        ("top cells (um2)", f"{plan['cell_area']:.0f} and {released.sram_area():.0f} of SRAM"),
        ("spine utilization", f"{100 * used / ((east - west) * (core[3] - core[1])):.1f} %"),
        ("west channel (um)", f"gap {plan['west_gap']}, {fmt(*plan['west_channel'])}"),
        ("east channel (um)", f"gap {plan['east_gap']}, {fmt(*plan['east_channel'])}"),
        ("SRAM block (um)", f"{fmt(*plan['block'])}, {plan['block'][2] - plan['block'][0]:.3f} x "
                            f"{plan['block'][3] - plan['block'][1]:.3f}, middle channel {plan['channel']:.3f}, "
                            f"row gap {plan['row_gap']:.3f}"),
        ("crossing gap (um)", fmt(plan['crossing'][1], plan['crossing'][3])),
        ("strips (um)", f"{strip['width']:.3f} wide beside tiles {' '.join(map(str, plan['facing']))}; "
                        f"{strip['demand']} nets each against {strip['capacity']:.0f} tracks "
                        f"(tile pins {plan['pin_nets']})"),
        ("result SRAMs (um)", " ".join(fmt(*place) for place in plan["results"])),
        ("bumps", f"{len(plan['bumps']['VDD'])} VDD, {len(plan['bumps']['VSS'])} VSS"),
    ]
    for name, value in rows:
        print(f"  {name:<20} {value}")
    print("  bands (um)")
    for name, low, high in plan["bands"]:
        print(f"    {name:<26} {low:8.2f} {high:8.2f}")
    print("  tiles (um)")
    for j, x, y, orient in plan["tiles"]:
        print(f"    {j:2d}  {x:8.3f} {y:8.3f}  {orient}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("make_include")
    parser.add_argument("--tile-outline", default=str(ROOT / "build" / "gsf_tile_n12" / "outline.txt"))
    parser.add_argument("--tile-lef", help="tile abstract; default: views/gsf_tile.lef beside the outline")
    parser.add_argument("--top-cell-area", type=float, default=PLACED_CELL_AREA,
                        help="placed cell area of the top's own logic in um2")
    parser.add_argument("--tiles", type=int, default=12)
    options = parser.parse_args()

    plan = derive(options)
    include = Path(options.make_include).absolute()
    include.parent.mkdir(parents=True, exist_ok=True)
    numbers = include.parent / "numbers.tcl"
    write_tcl(plan, numbers)
    write_sources(plan, include.parent / "power_sources.toml")
    write_make(plan, include, numbers)
    summary(plan)
    return 0


if __name__ == "__main__":
    sys.exit(main())
