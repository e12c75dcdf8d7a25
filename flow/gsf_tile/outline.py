#!/usr/bin/env python3
# ============================================================================
# outline.py : tile outline from the synthesized area
# ============================================================================
"""Derive the tile's outline from its synthesized netlist at the target utilization."""

import argparse
import math
import os
import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MARGIN_X = 0.864               # 16 sites each side
MARGIN_Y = 1.080               # 4 rows each side
TAP_SPACING = 25.0             # the platform's tap cell distance
UTILIZATION = 0.68


def macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("include", help="make include to write")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeated")
    parser.add_argument("--aspect", type=float, required=True, help="core width over height")
    options = parser.parse_args()

    sizes = macro_sizes(options.lef)
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", re.M)
    masters = instance.findall(Path(options.netlist).read_text())
    missing = sorted({master for master in masters if master not in sizes})
    if missing:
        raise SystemExit(f"outline.py: no LEF size for {' '.join(missing[:5])}")

    # Every DFFHQN becomes its SDFH twin after the floorplan.
    cells = sum(sizes[master] for master in masters)
    scan = 0.0
    for master in masters:
        match = re.match(r"DFFHQN(x\d)_ASAP7_75t_(\w+)$", master)
        if match:
            scan += sizes[f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}"] - sizes[master]

    # Taps follow the core, so the outline is found by a few rounds.
    tap = sizes["TAPCELL_ASAP7_75t_L"]
    taps = 0.0
    for _ in range(4):
        core = (cells + scan + taps) / UTILIZATION
        rows = math.ceil(math.sqrt(core / options.aspect) / ROW_HEIGHT)
        height = rows * ROW_HEIGHT
        sites = math.ceil(core / height / SITE_WIDTH)
        width = sites * SITE_WIDTH
        taps = rows * max(2, math.floor(width / TAP_SPACING)) * tap

    die = (width + 2 * MARGIN_X, height + 2 * MARGIN_Y)
    Path(options.include).parent.mkdir(parents=True, exist_ok=True)
    Path(options.include).write_text(
        f"# Written by {Path(__file__).name} from {Path(options.netlist).name}\n"
        f"export DIE_AREA  = 0 0 {die[0]:.3f} {die[1]:.3f}\n"
        f"export CORE_AREA = {MARGIN_X:.3f} {MARGIN_Y:.3f} {width + MARGIN_X:.3f} {height + MARGIN_Y:.3f}\n")
    print(f"cells {cells:.1f} um2, scan {scan:.1f}, taps {taps:.1f}; core {width:.3f} x {height:.3f} um "
          f"({100 * (cells + scan + taps) / (width * height):.1f}%), die {die[0]:.3f} x {die[1]:.3f} um")


if __name__ == "__main__":
    main()
