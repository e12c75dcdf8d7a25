#!/usr/bin/env python3
# ============================================================================
# floorplan.py : top outline, spine, tile and SRAM positions
# ============================================================================
"""Derive the top's floorplan from the tile outline and the top region's area.

    floorplan.py [MAKE_INCLUDE] [--tile-outline FILE] [--top-cell-area UM2] [--tiles N]

Writes MAKE_INCLUDE (DIE_AREA, CORE_AREA and FLOORPLAN_NUMBERS), and beside
it numbers.tcl (numbers for the layout hooks) and power_sources.toml (bump
feed points), and prints a summary.
"""

import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# ----------------------------------------------------------------------------
# Process grid (ASAP7, um)
# ----------------------------------------------------------------------------
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TRACKS = {"M4": 0.048, "M5": 0.048, "M6": 0.064}
TILE_Y_GRID = 0.192          # M4 and M6 tracks both repeat here
SRAM_Y_GRID = 0.048          # M4 tracks, where the SRAM pins lie
X_GRID = SITE_WIDTH

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
SRAM_256X32 = (8.360, 42.000)
SRAM_256X64 = (16.720, 42.000)
SRAM_128X64 = (16.720, 21.600)
SRAM_PINS_256X32 = 75        # signal pins on the pin edge
HIT_BUFFERS = 10
RESULT_BUFFERS = 2

# Plan estimate of the tile, used until the tile flow writes its outline.
TILE_ESTIMATE = (85.0, 55.0)

# ----------------------------------------------------------------------------
# Top region
# ----------------------------------------------------------------------------
FLOP_AREA = 0.3645           # SDFHx1
CELL_AREA = 0.08             # mean of the other cells
TOP_UTILIZATION = 0.62
ASPECT = 1.6
CORE_MARGIN = 1.08
MACRO_ROW_HALO = 2.0         # MACRO_ROWS_HALO_X and _Y of the flow
MAX_TILE_GAP = 12.0

# Cells of the top region after placement in run P17, with scan flops, taps
# and the buffers and sizes of the placement's repair. It replaces the plan's
# estimate below, which left the region at 67.3% once placed (run P5), and
# the area of run P5, which placement repair has since outgrown.
PLACED_CELL_AREA = 7719.0

# Units of the top, as (cells, flops), by spine band from north to south.
UNITS = {
    "ingress":      [(1000, 300), (1500, 500)],
    "scheduler":    [(3000, 800)],
    "collapse":     [(17000, 6800)],
    "result":       [(5000, 1600)],
    "register bus": [(5500, 2500), (800, 150), (200, 20)],
}

# Stream ports on each side, as the interface lists them
WEST_PORTS = (1 + 1 + 64) + (1 + 1 + 128 + 1)
EAST_PORTS = 1 + 1 + 128 + 1

# ----------------------------------------------------------------------------
# SRAM block
# ----------------------------------------------------------------------------
CROSSING_GAP = 29.0          # least gap under the north SRAM row, at the north tiles' pins
# Tile pin bands, as pins.tcl places them: the broadcast below the clock pin
BROADCAST_BAND = (0.6, 21.6)  # from and to, below the tile's centre
OTHER_BAND = (0.9, 21.4)      # the other signals, above it
TRACK_USE = 0.7              # share of the channel's tracks that escapes may take
HOLD_ROWS = 8                # cell rows kept in each gap between SRAM rows

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Stripes as (width, spacing between the two nets, pitch); offsets follow.
GRID = {
    "M5": (0.120, 0.072, 5.40),
    "M6": (0.288, 0.096, 5.40),
    "M7": (0.544, 0.128, 10.80),
    "M8": (1.600, 2.400, 8.00),
    "M9": (1.600, 2.400, 8.00),
}
GRID_OFFSET = {"M5": 0.300, "M6": 0.513, "M7": 1.000, "M8": 2.000}
CUT_PITCH = {"M6 M7": 0.078, "M7 M8": 0.114, "M8 M9": 0.114}
BUMP_STEP = 20.0             # between neighbouring bumps, which alternate nets;
                             # half the M9 pitch, modulo the pitch
BUMP_PAD = 16.0              # pad width; feed points lie on the straps under it
FEED_STEP = 4.0              # between feed points along a strap


def snap(value, grid, mode="nearest"):
    steps = value / grid
    steps = {"down": math.floor(steps + 1e-6), "up": math.ceil(steps - 1e-6)}.get(mode, round(steps))
    return round(steps * grid, 3)


def unit_areas(top_cell_area):
    areas = {name: sum(flops * FLOP_AREA + (cells - flops) * CELL_AREA for cells, flops in parts)
             for name, parts in UNITS.items()}
    scale = top_cell_area / sum(areas.values()) if top_cell_area else 1.0
    return {name: area * scale for name, area in areas.items()}


def sram_area():
    return (HIT_BUFFERS * SRAM_256X32[0] * SRAM_256X32[1] + SRAM_256X64[0] * SRAM_256X64[1]
            + RESULT_BUFFERS * SRAM_128X64[0] * SRAM_128X64[1])


def read_outline(path):
    text = path.read_text()
    numbers = [float(word) for word in re.findall(r"[-+]?\d+(?:\.\d+)?", text)]
    if len(numbers) < 2 or min(numbers[:2]) <= 0:
        raise SystemExit(f"floorplan.py: {path} holds no width and height")
    return numbers[0], numbers[1]


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
def channel_need(ports):
    """Gap that gives every stream port of one side two free track slots, on
    M4 and on M6 less the straps."""
    slots_per_um = 1 / TRACKS["M4"] + 0.85 / TRACKS["M6"]
    return min(MAX_TILE_GAP, 2 * ports / slots_per_um + 0.5)


def spine_width(width, height, column_tiles, region_area, least):
    """Spine width for the region's area in a 1.6:1 die, widened where the
    SRAM block or the tile column needs it, and the widest that keeps the
    tiles of a column at most 12 um apart."""
    margins = 2 * CORE_MARGIN
    # s * (ASPECT * (2w + s + margins) - margins) = region_area
    a = ASPECT
    b = ASPECT * (2 * width + margins) - margins
    by_area = (-b + math.sqrt(b * b + 4 * a * region_area)) / (2 * a)
    # Each gap may round up by one step of the tile grid.
    column = (column_tiles * height + max(channel_need(WEST_PORTS), channel_need(EAST_PORTS))
              + (column_tiles - 1) * TILE_Y_GRID)
    narrowest = (column + margins) / ASPECT - 2 * width - margins
    # The core snaps to rows and the tiles to their grid, which can add a step to a gap.
    widest = ((column_tiles * height + (column_tiles - 1) * MAX_TILE_GAP + margins - ROW_HEIGHT - TILE_Y_GRID)
              / ASPECT - 2 * width - margins)
    return max(min(by_area, widest), least, narrowest), by_area, widest


def orientation_fits(width, height, column_tiles, region_area, least):
    """The column fits without widening the spine beyond its area or the
    SRAM block."""
    spine, by_area, widest = spine_width(width, height, column_tiles, region_area, least)
    return spine <= widest and spine <= max(by_area, least) + 1e-6


def fitting_outline(area, column_tiles, region_area, least, gap):
    """Tile outline of this area whose column, with one stream channel and
    the other gaps at gap, fills a 1.6:1 die around a spine at the region's
    utilization."""
    def excess(height):
        width = area / height
        spine, by_area, _ = spine_width(width, height, column_tiles, region_area, least)
        die_width = 2 * width + max(by_area, least) + 2 * CORE_MARGIN
        column = column_tiles * height + max(channel_need(WEST_PORTS), channel_need(EAST_PORTS)) \
            + (column_tiles - 2) * gap
        return ASPECT * die_width - 2 * CORE_MARGIN - column
    low, high = math.sqrt(area) / 4, math.sqrt(area) * 4
    for _ in range(60):
        middle = (low + high) / 2
        low, high = (middle, high) if excess(middle) > 0 else (low, middle)
    return area / low, low


def fitting_heights(width, column_tiles, region_area, least):
    """Tile heights at this width for which the spine keeps its area and the
    column's gaps stay within 12 um."""
    heights = [step * ROW_HEIGHT for step in range(1, 1000)]
    return [height for height in heights if orientation_fits(width, height, column_tiles, region_area, least)]


def clear_of_straps(x, edges, core_west):
    """Moves x by whole sites to the nearest place where no M5 strap lies
    across an SRAM edge, where it would cover too little of a supply pin for
    a via."""
    width, spacing, pitch = GRID["M5"]
    centres = [GRID_OFFSET["M5"], GRID_OFFSET["M5"] + width + spacing]
    for shift in sorted(range(-40, 41), key=abs):
        place = round(x + shift * X_GRID, 3)
        if all(min(abs((place + edge - core_west - centre + pitch / 2) % pitch - pitch / 2) for centre in centres)
               > width / 2 + 0.1 for edge in edges):
            return place
    return x


def sram_block_width(channel):
    return 4 * SRAM_256X32[0] + channel


def derive(options):
    notes = []
    column_tiles = options.tiles // 2
    if options.tiles % 2 or not 6 <= options.tiles <= 12:
        raise SystemExit("floorplan.py: the tile count must be 6, 8, 10 or 12")

    # Tile outline, drawn with its pin edge on the east
    outline = Path(options.tile_outline)
    measured = outline.is_file()
    if measured:
        tile_width, tile_height = read_outline(outline)
        notes.append(f"tile outline read from {outline}")
    else:
        tile_width, tile_height = TILE_ESTIMATE
        notes.append(f"{outline} is missing: the plan's tile estimate is used")

    areas = unit_areas(options.top_cell_area)
    cell_area = sum(areas.values())
    region_area = (cell_area + sram_area()) / TOP_UTILIZATION

    # Middle channel of the SRAM block: half the facing pins escape at each end
    # on M3 and M5, and rows between the two halos take the hold and repair
    # buffers of the inner columns' inputs, which otherwise stand in the strips
    # and reach the pins over an outer column on M6 alone.
    escape_tracks_per_um = 1 / 0.036 + 1 / TRACKS["M5"]
    channel = snap(SRAM_PINS_256X32 / (escape_tracks_per_um * TRACK_USE) + 2 * MACRO_ROW_HALO,
                   4 * SITE_WIDTH, "up")
    strip_least = 2 * MACRO_ROW_HALO + 2.0
    least_spine = sram_block_width(channel) + 2 * strip_least

    # The estimate may be turned; a drawn tile may not, because its pin edge
    # must face the spine.
    if not measured:
        turned = (tile_height, tile_width)
        fits = orientation_fits(tile_width, tile_height, column_tiles, region_area, least_spine)
        turned_fits = orientation_fits(*turned, column_tiles, region_area, least_spine)
        if not fits and turned_fits:
            tile_width, tile_height = turned
        notes.append(f"tile {tile_width:g} wide by {tile_height:g} high: the turned outline "
                     + ("also fits" if fits and turned_fits else "does not fit a 1.6:1 die at the region's "
                        f"utilization with columns of {column_tiles} tiles at most {MAX_TILE_GAP:g} um apart"))

    spine, spine_by_area, spine_widest = spine_width(tile_width, tile_height, column_tiles, region_area, least_spine)
    best_width, best_height = fitting_outline(tile_width * tile_height, column_tiles, region_area, least_spine,
                                              2 * MACRO_ROW_HALO)
    heights = fitting_heights(tile_width, column_tiles, region_area, least_spine)
    fitting = f"{heights[0]:.2f} to {heights[-1]:.2f} um" if heights else "none"
    if spine > spine_widest:
        raise SystemExit(f"floorplan.py: a tile of {tile_width:g} x {tile_height:g} um leaves its column's "
                         f"gaps over {MAX_TILE_GAP:g} um; heights that fit at this width: {fitting}")
    if spine_by_area > spine_widest + 1e-6:
        notes.append(f"the columns' {MAX_TILE_GAP:g} um gaps cap the spine at {spine_widest:.2f} um, "
                     f"under the {spine_by_area:.2f} um that the region's area asks for")
    if spine > max(spine_by_area, least_spine) + 1e-6:
        notes.append(f"the tile column widens the spine to {spine:.2f} um, so the region "
                     f"is under its utilization; heights that fit at this width: {fitting}; a tile of the same area "
                     f"fits as {best_width:.1f} x {best_height:.1f} um")

    core_width = snap(2 * tile_width + spine, SITE_WIDTH, "up")
    spine = core_width - 2 * tile_width
    die_width = core_width + 2 * CORE_MARGIN
    core_height = snap(ASPECT * die_width - 2 * CORE_MARGIN, ROW_HEIGHT)
    die_height = core_height + 2 * CORE_MARGIN
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)
    core_top, core_bottom = core[3], core[1]
    spine_west = core[0] + tile_width
    spine_east = spine_west + spine

    # ------------------------------------------------------------------------
    # Spine bands, north to south
    # ------------------------------------------------------------------------
    row_gap = snap(2 * MACRO_ROW_HALO + HOLD_ROWS * ROW_HEIGHT, SRAM_Y_GRID, "up")
    # The gap reaches down past the north tiles' broadcast pins, so that the
    # broadcast reaches them without crossing an SRAM, where M6 is the only
    # free horizontal layer.
    north_tile_centre = math.floor((core_top - tile_height) / TILE_Y_GRID + 1e-6) * TILE_Y_GRID + tile_height / 2
    broadcast_low = north_tile_centre - BROADCAST_BAND[1] - MACRO_ROW_HALO
    crossing_gap = snap(max(CROSSING_GAP, core_top - SRAM_256X32[1] - broadcast_low), SRAM_Y_GRID, "up")
    block_height = 3 * SRAM_256X32[1] + row_gap + crossing_gap
    block_top = core_top
    block_bottom = block_top - block_height
    below = {name: areas[name] for name in ("scheduler", "collapse", "result", "register bus")}
    below["result"] += RESULT_BUFFERS * SRAM_128X64[0] * SRAM_128X64[1]
    bands = [("input SRAMs and ingress", block_bottom, block_top)]
    top = block_bottom
    for name, area in below.items():
        height = (block_bottom - core_bottom) * area / sum(below.values())
        bands.append((name, top - height, top))
        top -= height
    band = {name: (low, high) for name, low, high in bands}
    if band["collapse"][0] > core_bottom + (core_top - core_bottom) / 2:
        notes.append("the collapse band lies wholly north of the die's centre")

    # ------------------------------------------------------------------------
    # Tile columns
    # ------------------------------------------------------------------------
    slack = core_height - column_tiles * tile_height
    uniform = slack / (column_tiles - 1)

    def gap_centres(gaps):
        centres, y = [], core_top
        for index in range(column_tiles - 1):
            y -= tile_height
            centres.append(y - gaps[index] / 2)
            y -= gaps[index]
        return centres

    def nearest_gap(y):
        centres = gap_centres([uniform] * (column_tiles - 1))
        return min(range(column_tiles - 1), key=lambda index: abs(centres[index] - y))

    west_gap = nearest_gap((block_top + block_bottom) / 2)
    east_gap = nearest_gap(sum(band["result"]) / 2)

    # Rows are counted in steps of the tile grid from the core's north edge,
    # so that no gap can round below zero and the south row ends flush.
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
        # Snapping the core's edges can take a step or two from the gaps.
        for index in sorted(range(column_tiles - 1), key=lambda index: -gaps[index])[:max(0, -spare)]:
            if steps[index] > least_step:
                steps[index] -= 1
                spare += 1
        if spare < 0:
            raise SystemExit(f"floorplan.py: a column of {column_tiles} tiles {tile_height:g} um high "
                             f"does not fit {core_height:.3f} um")
        order = sorted(range(column_tiles - 1), key=lambda index: gaps[index])
        for index in range(spare):
            steps[order[index % len(order)]] += 1
        rows, y = [], top
        for index in range(column_tiles):
            rows.append(round(y * TILE_Y_GRID, 3))
            if index < column_tiles - 1:
                y -= steps[index]
        return rows

    west_rows = column_rows(west_gap, channel_need(WEST_PORTS))
    east_rows = column_rows(east_gap, channel_need(EAST_PORTS))
    west_x = snap(core[0], X_GRID, "up")
    east_x = snap(core[2] - tile_width, X_GRID, "down")
    tiles = [(j, west_x, west_rows[j], "R0") for j in range(column_tiles)]
    tiles += [(column_tiles + j, east_x, east_rows[j], "MY") for j in range(column_tiles)]

    def channel_span(rows, index):
        return (round(rows[index + 1] + tile_height, 3), rows[index])

    gaps = {}
    for name, rows in (("west", west_rows), ("east", east_rows)):
        gaps[name] = [round(rows[index] - rows[index + 1] - tile_height, 3) for index in range(column_tiles - 1)]
        if max(gaps[name]) > MAX_TILE_GAP + 1e-6 or min(gaps[name]) < 0:
            raise SystemExit(f"floorplan.py: the {name} column's gaps ({min(gaps[name]):.3f} to "
                             f"{max(gaps[name]):.3f} um) are out of range")

    # ------------------------------------------------------------------------
    # Input SRAM block: four columns R0 MY | channel | R0 MY, three rows
    # ------------------------------------------------------------------------
    block_width = sram_block_width(channel)
    block_west = snap((spine_west + spine_east - block_width) / 2, X_GRID, "down")
    block_west = clear_of_straps(block_west, [0, SRAM_256X32[0], 2 * SRAM_256X32[0], 2 * SRAM_256X32[0] + channel,
                                              3 * SRAM_256X32[0] + channel, block_width], core[0])
    column_x = [block_west, block_west + SRAM_256X32[0],
                block_west + 2 * SRAM_256X32[0] + channel, block_west + 3 * SRAM_256X32[0] + channel]
    column_x = [round(x, 3) for x in column_x]
    orient = ["R0", "MY", "R0", "MY"]
    # The north row stands at the core's top. Under it the crossing gap takes
    # the north tiles' buses across the spine on every horizontal layer, since
    # over an SRAM only M6 is free; the two lower rows keep the hold rows'
    # gap between them.
    row_y = [snap(block_top - SRAM_256X32[1], SRAM_Y_GRID, "down")]
    row_y.append(snap(row_y[0] - crossing_gap - SRAM_256X32[1], SRAM_Y_GRID, "down"))
    row_y.append(snap(row_y[1] - row_gap - SRAM_256X32[1], SRAM_Y_GRID, "down"))
    seed = (column_x[0], row_y[0], "R0")
    places = [(row, column) for row in range(3) for column in range(4) if not (row == 0 and column < 2)]
    hits = [(column_x[column], row_y[row], orient[column]) for row, column in places]
    block = (block_west, row_y[2], round(block_west + block_width, 3), round(row_y[0] + SRAM_256X32[1], 3))
    middle_channel = (column_x[1] + SRAM_256X32[0], block[1], column_x[2], block[3])
    row_gaps = [(spine_west, round(row_y[2] + SRAM_256X32[1], 3), spine_east, row_y[1])]
    crossing = (spine_west, round(row_y[1] + SRAM_256X32[1], 3), spine_east, row_y[0])
    strip = block_west - spine_west
    if strip < strip_least - 1e-6:
        raise SystemExit(f"floorplan.py: the strips beside the SRAM block are {strip:.2f} um, under {strip_least:g}")

    # Result SRAMs: stacked in the spine's middle, pins east to the egress,
    # just above the south tiles' pins and below the middle tiles' broadcast,
    # so that no tile's buses cross the spine over them.
    stack = 2 * SRAM_128X64[1] + row_gap
    south_pins_top = west_rows[-1] + tile_height / 2 + OTHER_BAND[1]
    middle_broadcast_low = min(west_rows[1], east_rows[1]) + tile_height / 2 - BROADCAST_BAND[1]
    # Each row's two tiles face each other across the spine, so every
    # broadcast net crosses the spine in the band of their broadcast pins.
    broadcast_bands = [(round(min(west, east) + tile_height / 2 - BROADCAST_BAND[1], 3),
                        round(max(west, east) + tile_height / 2 - BROADCAST_BAND[0], 3))
                       for west, east in zip(west_rows, east_rows)]
    # The middle tiles' broadcast must not face the SRAM block, over which
    # M6 is the only free horizontal layer.
    if block[1] - MACRO_ROW_HALO < broadcast_bands[1][1] - 1e-6:
        raise SystemExit(f"floorplan.py: the SRAM block's halo (from y {block[1] - MACRO_ROW_HALO:.3f} um) "
                         f"reaches the middle tiles' broadcast pins (up to y {broadcast_bands[1][1]:.3f} um)")
    result_bottom = snap(south_pins_top + MACRO_ROW_HALO, SRAM_Y_GRID, "up")
    if result_bottom + stack + MACRO_ROW_HALO > middle_broadcast_low:
        raise SystemExit("floorplan.py: the result SRAMs do not fit between the south tiles' pins "
                         "and the middle tiles' broadcast")
    result_x = snap((spine_west + spine_east - SRAM_128X64[0]) / 2, X_GRID, "down")
    result_x = clear_of_straps(result_x, [0, SRAM_128X64[0]], core[0])
    result_top = snap(result_bottom + SRAM_128X64[1] + row_gap, SRAM_Y_GRID, "up")
    results = [(result_x, result_top, "MY"), (result_x, result_bottom, "MY")]

    # ------------------------------------------------------------------------
    # Power grid offsets and bumps
    # ------------------------------------------------------------------------
    centre_x = die_width / 2
    width, spacing, pitch = GRID["M9"]
    # Bumps fill the die on a square grid, centred, with the nets alternating
    # along rows and columns, so that each corner of an even array has both.
    # Neighbouring columns are half a strap pitch apart, modulo the pitch, and
    # the straps sit a quarter pitch off the first column, so that every pad
    # covers two straps of each net. Strap offsets are to the strap's centre.
    columns = int((die_width - BUMP_PAD) // BUMP_STEP) + 1
    rows = int((die_height - BUMP_PAD) // BUMP_STEP) + 1
    first_x = (die_width - (columns - 1) * BUMP_STEP) / 2
    first_y = (die_height - (rows - 1) * BUMP_STEP) / 2
    offsets = dict(GRID_OFFSET)
    offsets["M9"] = round((first_x - pitch / 4 - core[0]) % pitch, 3)
    # M7 straps stand in pairs centred on the spine's middle line, so that the
    # two strips beside the SRAM block match, each with one pair by the SRAM
    # halo, and no pair lies over a tile's pin edge.
    m7_width, m7_spacing, m7_pitch = GRID["M7"]
    m7_pair_centre = (spine_west + spine_east) / 2
    offsets["M7"] = round((m7_pair_centre - (m7_width + m7_spacing) / 2 - core[0]) % m7_pitch, 3)
    straps = {"VDD": core[0] + offsets["M9"], "VSS": core[0] + offsets["M9"] + width + spacing}
    bumps = {"VDD": [], "VSS": []}
    for i in range(columns):
        for k in range(rows):
            bumps["VDD" if (i + k) % 2 == 0 else "VSS"].append(
                (round(first_x + i * BUMP_STEP, 3), round(first_y + k * BUMP_STEP, 3)))
    feeds = {"VDD": [], "VSS": []}
    inside = BUMP_PAD / 2 - width / 2
    for net, points in bumps.items():
        for x, y in points:
            first = straps[net] + math.ceil((x - inside - straps[net]) / pitch) * pitch
            under = [first + index * pitch for index in range(int(2 * inside // pitch) + 1)
                     if first + index * pitch <= x + inside]
            if not under:
                raise SystemExit(f"floorplan.py: the {net} bump at {x:.3f} {y:.3f} covers no {net} strap")
            for strap in under:
                for step in range(int(BUMP_PAD // FEED_STEP)):
                    feed_y = y - BUMP_PAD / 2 + FEED_STEP / 2 + step * FEED_STEP
                    if core[1] <= feed_y <= core[3]:
                        feeds[net].append((round(strap, 3), round(feed_y, 3)))

    # Pin stretches
    clock_x = round(centre_x, 3)
    south = (round(spine_west + 2.0, 3), round(spine_east - 2.0, 3))

    return {
        "notes": notes,
        "measured": measured,
        "tile": (tile_width, tile_height),
        "column_tiles": column_tiles,
        "areas": areas,
        "cell_area": cell_area,
        "region_area": region_area,
        "spine": (spine_west, spine_east),
        "spine_by_area": spine_by_area,
        "spine_widest": spine_widest,
        "fitting": fitting,
        "best_outline": (best_width, best_height),
        "gaps": gaps,
        "die": (0.0, 0.0, round(die_width, 3), round(die_height, 3)),
        "core": tuple(round(value, 3) for value in core),
        "bands": bands,
        "tiles": tiles,
        "west_channel": channel_span(west_rows, west_gap),
        "east_channel": channel_span(east_rows, east_gap),
        "west_gap": west_gap,
        "east_gap": east_gap,
        "seed": seed,
        "hits": hits,
        "results": results,
        "block": block,
        "middle_channel": middle_channel,
        "row_gaps": row_gaps,
        "crossing": crossing,
        "broadcast_bands": broadcast_bands,
        "strip": strip,
        "channel": channel,
        "row_gap": row_gap,
        "clock_x": clock_x,
        "south": south,
        "offsets": offsets,
        "bumps": bumps,
        "feeds": feeds,
    }


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def fmt(*values):
    return " ".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in values)


def write_tcl(plan, path):
    lines = [
        "# Written by flow/gsf_fitter/floorplan.py; do not edit.",
        "namespace eval ::floorplan {",
        f"  variable die            {{{fmt(*plan['die'])}}}",
        f"  variable core           {{{fmt(*plan['core'])}}}",
        f"  variable tile_size      {{{fmt(*map(float, plan['tile']))}}}",
        f"  variable column_tiles   {plan['column_tiles']}",
        f"  variable spine          {{{fmt(*plan['spine'])}}}",
        f"  variable halo           {MACRO_ROW_HALO:.3f}",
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
              "  variable broadcast_bands {"]
    lines += [f"    {{{fmt(*band)}}}" for band in plan["broadcast_bands"]]
    lines += ["  }",
              f"  variable west_channel   {{{fmt(*plan['west_channel'])}}}",
              f"  variable east_channel   {{{fmt(*plan['east_channel'])}}}",
              f"  variable clock_x        {plan['clock_x']:.3f}",
              f"  variable south_pins     {{{fmt(*plan['south'])}}}",
              "  variable straps {"]
    for layer, (width, spacing, pitch) in GRID.items():
        lines.append(f"    {layer} {{{fmt(width, spacing, pitch, plan['offsets'][layer])}}}")
    lines += ["  }", "  variable cut_pitch {"]
    lines += [f"    {{{layers}}} {pitch:.3f}" for layers, pitch in CUT_PITCH.items()]
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def write_make(plan, path, numbers):
    path.write_text("# Written by flow/gsf_fitter/floorplan.py; do not edit.\n"
                    f"export DIE_AREA          = {fmt(*plan['die'])}\n"
                    f"export CORE_AREA         = {fmt(*plan['core'])}\n"
                    f"export FLOORPLAN_NUMBERS = {numbers}\n")


def write_sources(plan, path):
    lines = ["# Written by flow/gsf_fitter/floorplan.py; do not edit.",
             f"# Feed points on the M9 straps under {BUMP_PAD:g} um bumps on a {BUMP_STEP:g} um grid.",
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
    used = plan["cell_area"] + sram_area()
    print("Top floorplan")
    for note in plan["notes"]:
        print(f"  note: {note}")
    rows = [
        ("die (um)", f"{die[2]:.3f} x {die[3]:.3f}, ratio {die[3] / die[2]:.4f}"),
        ("core (um)", fmt(*core)),
        ("tile (um)", f"{tile_width:g} x {tile_height:g}, {plan['column_tiles']} a column"),
        ("spine (um)", f"{west:.3f} to {east:.3f}, {east - west:.3f} wide "
                       f"(area {plan['spine_by_area']:.2f}, widest {plan['spine_widest']:.2f})"),
        ("tile heights (um)", f"{plan['fitting']} fit at this width; at its area "
                              f"{plan['best_outline'][0]:.1f} x {plan['best_outline'][1]:.1f} fits best"),
        ("west gaps (um)", " ".join(f"{gap:.3f}" for gap in plan["gaps"]["west"])),
        ("east gaps (um)", " ".join(f"{gap:.3f}" for gap in plan["gaps"]["east"])),
        ("top cells (um2)", f"{plan['cell_area']:.0f} and {sram_area():.0f} of SRAM"),
        ("spine utilization", f"{100 * used / ((east - west) * (core[3] - core[1])):.1f} %"),
        ("west channel (um)", f"gap {plan['west_gap']}, {fmt(*plan['west_channel'])}"),
        ("east channel (um)", f"gap {plan['east_gap']}, {fmt(*plan['east_channel'])}"),
        ("SRAM block (um)", f"{fmt(*plan['block'])}, middle channel {plan['channel']:.3f}, "
                            f"row gap {plan['row_gap']:.3f}, strips {plan['strip']:.3f}"),
        ("crossing gap (um)", fmt(plan['crossing'][1], plan['crossing'][3])),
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
    parser.add_argument("make_include", nargs="?", default=str(ROOT / "build" / "top_floorplan" / "floorplan.mk"))
    parser.add_argument("--tile-outline", default=str(ROOT / "build" / "tile_outline.txt"))
    parser.add_argument("--top-cell-area", type=float, default=PLACED_CELL_AREA,
                        help="cell area of the top's own logic in um2 (default: as placed in run P5; "
                             "0 takes the plan's estimate)")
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
