#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
"""Hold a level's placed design and flow settings to its floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def read_config(path):
    """The plain 'export NAME = value' settings of a level's config.mk."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# The tile macro that each top level places
TILE_LEVEL = {"gsf_fitter": "gsf_tile", "gsf_fitter_n12": "gsf_tile_n12"}
INPUT_SRAMS = ("fakeram7_256x32", "fakeram_256x64")


def load(def_file, level):
    from openroad import Design, Tech

    tech = Tech()
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += sorted((PLATFORM / "lef").glob("fakeram*.lef"))
    tile_lef = ROOT / "build" / TILE_LEVEL.get(level, "gsf_tile") / "views" / "gsf_tile.lef"
    if tile_lef.is_file():
        lefs.append(tile_lef)
    for lef in lefs:
        tech.readLef(str(lef))
    design = Design(tech)
    design.readDef(str(def_file))
    return tech, design


class Report:
    def __init__(self):
        self.failed = 0

    def __call__(self, name, passed, detail):
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def side_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    gaps = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(gaps, key=gaps.get)


def check(block, settings, limits, report):
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    logic = [inst for inst in cells if not inst.getMaster().getName().startswith(PHYSICAL_ONLY)]

    # Placement
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    report("placed", not unplaced, f"{len(unplaced)} unplaced of {len(insts)}")

    # Utilization: cells and taps over the core; at the top, over the core less the tile columns
    def area(inst):
        master = inst.getMaster()
        return um(block, master.getWidth()) * um(block, master.getHeight())

    cell_area = sum(area(inst) for inst in cells if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    region = um(block, core.dx()) * um(block, core.dy())
    tiles = [inst for inst in macros if inst.getMaster().getName() == "gsf_tile"]
    sram_area = sum(area(inst) for inst in macros if inst not in tiles)
    for column in columns(tiles).values():
        boxes = [inst.getBBox() for inst in column]
        width = um(block, max(b.xMax() for b in boxes) - min(b.xMin() for b in boxes))
        height = um(block, max(b.yMax() for b in boxes) - min(b.yMin() for b in boxes))
        region -= width * height
    utilization = 100.0 * (cell_area + sram_area) / region
    target = float(settings["TARGET_UTILIZATION"])
    report("utilization", target - 3 <= utilization <= target + 8,
           f"{utilization:.1f}% placed, target {target:.0f}% (-3 to +8 points for repair); "
           f"cells {cell_area:.0f} um2, macros {sram_area:.0f} um2, region {region:.0f} um2")

    # Outline
    width, height = um(block, die.dx()), um(block, die.dy())
    if "TARGET_ASPECT" in settings:
        aspect = float(settings["TARGET_ASPECT"])
        report("outline aspect", abs(height / width / aspect - 1) <= 0.02,
               f"{width:.2f} x {height:.2f} um, height/width {height / width:.3f}, target {aspect}")
    else:
        report("outline", True, f"{width:.2f} x {height:.2f} um")

    # Pin sides
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for rule in settings["PIN_SIDES"].split():
            pattern, side = rule.rsplit(":", 1)
            if fnmatch.fnmatchcase(bterm.getName(), pattern):
                if side_of(block, bterm) != side:
                    misplaced.append(f"{bterm.getName()} on {side_of(block, bterm)}")
                break
        else:
            misplaced.append(f"{bterm.getName()} without a rule")
    report("pin sides", not misplaced, f"{len(misplaced)} off their side {' '.join(misplaced[:5])}")

    # Pin shapes inside the outline, each on its own edge
    shapes, outside = 0, []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = side_of(block, bterm)
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes += 1
                inside = (box.xMin() >= die.xMin() and box.xMax() <= die.xMax()
                          and box.yMin() >= die.yMin() and box.yMax() <= die.yMax())
                edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                        "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}[side]
                if not (inside and edge):
                    outside.append(f"{bterm.getName()} ({box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()})")
    report("pin shapes", shapes > 0 and not outside,
           f"{shapes} shapes, {len(outside)} outside the outline or off their edge {' '.join(outside[:3])}")

    for name in settings.get("CENTRED_PINS", "").split():
        bterm = block.findBTerm(name)
        if bterm is None:
            report(f"{name} centred", False, "port missing")
            continue
        box = bterm.getBBox()
        side = side_of(block, bterm)
        if side in ("east", "west"):
            offset = um(block, (box.yMin() + box.yMax()) / 2 - (die.yMin() + die.yMax()) / 2)
        else:
            offset = um(block, (box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
        report(f"{name} centred", abs(offset) <= 1.0, f"{offset:+.2f} um from the middle of the {side} edge")

    # Macros: orientation, halos, channels
    if macros:
        centre_x = (die.xMin() + die.xMax()) / 2
        wrong = []
        for inst in macros:
            orient = inst.getOrient()
            if inst in tiles:
                west = (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 < centre_x
                allowed = ("R0", "MX") if west else ("MY", "R180")
            else:
                allowed = ("R0", "MX", "MY", "R180")
            if orient not in allowed:
                wrong.append(f"{inst.getName()}({orient})")
        report("macro orientation", not wrong, f"{len(wrong)} of {len(macros)} wrong {' '.join(wrong[:4])}")

        halo = round(float(settings.get("MACRO_ROWS_HALO_X", "2")) * block.getDbUnitsPerMicron())
        crowded = []
        for inst in macros:
            box = inst.getBBox()
            for cell in cells:
                cell_box = cell.getBBox()
                if (cell_box.xMax() > box.xMin() - halo and cell_box.xMin() < box.xMax() + halo
                        and cell_box.yMax() > box.yMin() - halo and cell_box.yMin() < box.yMax() + halo):
                    crowded.append(inst.getName())
                    break
        report("macro halos", not crowded, f"{len(crowded)} macros with cells inside {um(block, halo):.2f} um")

        limit = float(settings["MAX_CHANNEL"])
        widest = 0.0
        for column in columns(tiles).values():
            boxes = sorted((inst.getBBox() for inst in column), key=lambda b: b.yMin())
            for lower, upper in zip(boxes, boxes[1:]):
                widest = max(widest, um(block, upper.yMin() - lower.yMax()))
        report("channels", widest <= limit, f"widest {widest:.2f} um between tiles, limit {limit:.0f} um")
    else:
        report("macros", True, "none at this level")

    if "STRIP_LAYERS" in settings:
        check_strips(block, settings, macros, tiles, report)

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    report("routing layers", settings.get("MAX_ROUTING_LAYER") == top_layer,
           f"flow {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, limit {top_layer}")
    levels = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
    highest = ""
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and levels.get(layer.getName(), 0) > levels.get(highest, 0):
                    highest = layer.getName()
    report("supply layers", highest == supply_layer, f"straps up to {highest or 'none'}, limit {supply_layer}")

    # Threshold voltage share
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in logic)
    share = 100.0 * slvt / max(1, len(logic))
    report("SLVT share", share <= 35.0, f"{share:.1f}% of {len(logic)} cells, limit 35%")

    # Scan chains
    check_chains(block, settings, report)


def check_strips(block, settings, macros, tiles, report):
    """Vertical nets beside the input SRAM block against the tracks of the
    strip on that side, at cuts 2 um apart. Nets may cross the block on its
    free layers to reach tile pins on M6, so all nets are held to the strip
    and its half of the block, and those to a tile pin on M4 to the strip."""
    srams = [inst.getBBox() for inst in macros if inst.getMaster().getName() in INPUT_SRAMS]
    west_tiles = [inst.getBBox() for inst in tiles if inst.getOrient() in ("R0", "MX")]
    east_tiles = [inst.getBBox() for inst in tiles if inst.getOrient() in ("MY", "R180")]
    if not srams or not west_tiles or not east_tiles:
        report("strip capacity", False, "no input SRAM block between two tile columns")
        return
    low, high = min(b.yMin() for b in srams), max(b.yMax() for b in srams)
    block_west, block_east = min(b.xMin() for b in srams), max(b.xMax() for b in srams)
    spine_west, spine_east = max(b.xMax() for b in west_tiles), min(b.xMin() for b in east_tiles)
    middle = (block_west + block_east) // 2
    margin = block.getDbUnitsPerMicron() // 2
    step = 2 * block.getDbUnitsPerMicron()
    cuts = list(range(low + step // 2, high, step))

    # Usable tracks at a cut, less those under a supply strap that crosses it
    shares = dict(item.split(":") for item in settings["STRIP_LAYERS"].split())
    over = settings.get("STRIP_OVER_SRAMS", "").split()
    tech = block.getTech()
    straps = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() in shares:
                    straps.setdefault(shape.getTechLayer().getName(), []).append(
                        (shape.xMin(), shape.xMax(), shape.yMin(), shape.yMax()))

    def capacity(cut, ranges):
        total = 0.0
        for name, share in shares.items():
            layer = tech.findLayer(name)
            grid = block.findTrackGrid(layer)
            pitch = layer.getPitch()
            blocked = [(x0 - pitch // 2, x1 + pitch // 2) for x0, x1, y0, y1 in straps.get(name, [])
                       if y0 <= cut <= y1]
            for x0, x1, layers in ranges:
                if name not in layers:
                    continue
                free = [x for x in grid.getGridX() if x0 <= x < x1 and not any(a <= x <= b for a, b in blocked)]
                total += len(free) * float(share)
        return total

    sides = {
        "west": [(spine_west, block_west, list(shares)), (block_west, middle, over)],
        "east": [(block_east, spine_east, list(shares)), (middle, block_east, over)],
    }

    # Tile pins on M4, which only the strip reaches
    low_pins = set()
    for inst in tiles[:1]:
        for mterm in inst.getMaster().getMTerms():
            for mpin in mterm.getMPins():
                if any(box.getTechLayer().getName() == "M4" for box in mpin.getGeometry()):
                    low_pins.add(mterm.getName())

    # Nets by the pins that stand in the spine or on the tiles' pin edges
    demand = {side: [0] * len(cuts) for side in sides}
    strip_demand = {side: [0] * len(cuts) for side in sides}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        points, columns_reached, low = [], set(), False
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getName() == "gsf_tile":
                columns_reached.add("west" if inst.getOrient() in ("R0", "MX") else "east")
                low |= iterm.getMTerm().getName() in low_pins
            if inst.getMaster().isBlock():
                found, x, y = iterm.getAvgXY()
                if not found:
                    continue
            else:
                box = inst.getBBox()
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            if spine_west - margin <= x <= spine_east + margin:
                points.append((x, y))
        if len(points) < 2:
            continue
        bottom, top = min(y for x, y in points), max(y for x, y in points)
        if top < cuts[0] or bottom > cuts[-1]:
            continue
        # A net of one column's tiles runs beside that column; others by their pins
        if len(columns_reached) == 1:
            side = columns_reached.pop()
        else:
            side = "west" if sum(x for x, y in points) / len(points) < middle else "east"
        for index, cut in enumerate(cuts):
            if bottom < cut < top:
                demand[side][index] += 1
                strip_demand[side][index] += low

    failed, details = False, []
    for side, ranges in sides.items():
        worst = None
        for index, cut in enumerate(cuts):
            strip_tracks = capacity(cut, ranges[:1])
            tracks = strip_tracks + capacity(cut, ranges[1:])
            ratio = max(demand[side][index] / tracks if tracks else float("inf"),
                        strip_demand[side][index] / strip_tracks if strip_tracks else float("inf"))
            if worst is None or ratio > worst[0]:
                worst = (ratio, cut, demand[side][index], tracks, strip_demand[side][index], strip_tracks)
        ratio, cut, nets, tracks, low_nets, low_tracks = worst
        width = um(block, ranges[0][1] - ranges[0][0])
        failed |= ratio > 1.0
        details.append(f"{side} {width:.2f} um, worst at y {um(block, cut):.1f} um: {nets} nets for {tracks:.0f} "
                       f"tracks, {low_nets} to M4 pins for the strip's {low_tracks:.0f}")
    report("strip capacity", not failed, "; ".join(details))


def columns(tiles):
    found = {}
    for inst in tiles:
        found.setdefault(inst.getBBox().xMin(), []).append(inst)
    return found


def next_hop(net, chain):
    """The next scan pin behind a net, through buffers and inverters.

    Up to 64 levels are followed: the placement's timing repair can leave a
    long buffer string on a scan input that crosses the die.
    """
    frontier, visited = [net], set()
    for _ in range(64):
        following = []
        for current in frontier:
            if current.getName() in visited:
                continue
            visited.add(current.getName())
            if any(bterm.getName() == f"scan_out[{chain}]" for bterm in current.getBTerms()):
                return "end", None
            for iterm in current.getITerms():
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                master = inst.getMaster()
                if pin == "SI" and master.getName().startswith("SDFH"):
                    return inst.getName(), inst.findITerm("QN")
                if master.isBlock() and pin.startswith("scan_in["):
                    return "", inst.findITerm(pin.replace("scan_in", "scan_out"))
                if iterm.isInputSignal() and master.getName().startswith(("BUF", "INV", "HB")):
                    output = next(term for term in inst.getITerms() if term.isOutputSignal())
                    if output.getNet() is not None:
                        following.append(output.getNet())
        frontier = following
    return None, None


def check_chains(block, settings, report):
    """Trace each chain from its scan input port to its scan output port."""
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    chained = set()
    counts = []
    problems = []
    not_last = settings.get("SCAN_NOT_LAST", "").split()
    plan = settings["SCAN_CHAINS"].split()
    chains = sum(int(count) for count in plan[1::2])
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length, last = 0, None
        while net is not None:
            name, step = next_hop(net, chain)
            if name == "end":
                break
            if name:
                if name in chained:
                    step = None
                else:
                    chained.add(name)
                    length, last = length + 1, name
            net = step.getNet() if step is not None else None
        counts.append(length)
        if net is None:
            problems.append(f"chain {chain} broken after {length} flops")
        elif last and any(fnmatch.fnmatchcase(last, pattern) for pattern in not_last):
            problems.append(f"chain {chain} ends on {last}")
    # Scan enable: a buffer tree, no net with more than 64 scan flops
    enable_nets = {}
    for inst in block.getInsts():
        if inst.getName() in flops:
            net = inst.findITerm("SE").getNet()
            enable_nets[net.getName() if net else ""] = enable_nets.get(net.getName() if net else "", 0) + 1
    widest = max(enable_nets.values(), default=0)
    report("scan_en tree", "" not in enable_nets and widest <= 64,
           f"{len(enable_nets)} nets reach the scan flops' SE, at most {widest} on one")

    missing = len(flops - chained)
    report("scan chains", not problems and missing == 0 and min(counts, default=0) > 0,
           f"{chains} chains of {'/'.join(map(str, counts))} flops, {missing} scan flops outside"
           + (f"; {'; '.join(problems[:3])}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["gsf_tile", "gsf_fitter", "gsf_tile_n12", "gsf_fitter_n12"])
    parser.add_argument("--def", dest="def_file", help="placed design; default: the flow's 3_place.def")
    parser.add_argument("--config", help="flow settings; default: flow/LEVEL/config.mk")
    options = parser.parse_args(os.environ.get("CHECK_FLOORPLAN_ARGS", "").split() or None)

    try:
        import odb  # noqa: F401
    except ImportError:
        # Run again inside the layout database's Python.
        environment = dict(os.environ, CHECK_FLOORPLAN_ARGS=" ".join(sys.argv[1:]))
        command = ["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve())]
        return subprocess.run(command, env=environment).returncode

    level = options.level
    def_file = Path(options.def_file or ROOT / f"build/{level}/results/asap7/{level}/base/3_place.def")
    config = Path(options.config or ROOT / f"flow/{level}/config.mk")
    limits_file = ROOT / f"signoff/{level}.limits.toml"
    for path in (def_file, config, limits_file):
        if not path.is_file():
            print(f"FAIL  inputs                 {path} is missing")
            return 1

    settings = read_config(config)
    limits = tomllib.loads(limits_file.read_text())
    print(f"{level}: {def_file}")
    report = Report()
    try:
        tech, design = load(def_file, level)
        check(block=design.getBlock(), settings=settings, limits=limits, report=report)
    except Exception as error:  # a check that cannot run fails
        report("run", False, f"{type(error).__name__}: {error}")
    print(f"{level}: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
