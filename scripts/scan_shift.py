#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================
"""Trace every scan chain of a final netlist, then shift patterns through it."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "scripts" / "scan_shift_tb.sv"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class NetlistError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def bit(self, name, index):
        msb, lsb = self.ranges.get(name, (0, 0))
        position = msb - index if msb >= lsb else index - msb
        return self.bits(name)[position]


def constant_bits(text):
    width, value = text.split("'")
    base = value[1] if value[0] in "sS" else value[0]
    digits = value[2:] if value[0] in "sS" else value[1:]
    digits = digits.replace("_", "")
    if base in "hH":
        binary = "".join(f"{int(d, 16):04b}" if d not in "xXzZ" else d * 4 for d in digits)
    elif base in "dD":
        binary = f"{int(digits):b}"
    else:
        binary = digits
    binary = binary.rjust(int(width), "0")[-int(width):]
    return [f"const{digit.lower()}" for digit in binary]


def parse_expression(tokens, position, module):
    """Bits of one expression, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        if re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
            count = int(tokens[position])
            inner, position = parse_expression(tokens, position + 1, module)
            bits = inner * count
            if tokens[position] != "}":
                raise NetlistError(f"{module.name}: replication not closed")
            return bits, position + 1
        while True:
            inner, position = parse_expression(tokens, position, module)
            bits += inner
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] == "}":
                return bits, position + 1
            raise NetlistError(f"{module.name}: unexpected '{tokens[position]}' in a concatenation")
    if "'" in token:
        return constant_bits(token), position + 1
    if re.fullmatch(r"\d+", token):
        return constant_bits(f"32'd{token}"), position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            bits = [module.bit(name, index) for index in range(first, last + step, step)]
            return bits, position + 5
        return [module.bit(name, first)], position + 3
    return module.bits(name), position


def parse_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if module is None:
            if token != "module":
                position += 1
                continue
            module = Module(tokens[position + 1])
            position += 2
            if tokens[position] == "#":
                depth = 0
                while True:
                    depth += tokens[position] == "("
                    depth -= tokens[position] == ")"
                    position += 1
                    if depth == 0 and tokens[position - 1] == ")":
                        break
            if tokens[position] == "(":
                end = tokens.index(")", position)
                module.ports = [t for t in tokens[position + 1:end] if t != ","]
                position = end + 1
            position += 1
            continue

        if token == "endmodule":
            modules[module.name] = module
            module = None
            position += 1
            continue

        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        keyword = statement[0]

        # Declarations
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            rest = statement[1:]
            if rest and rest[0] in ("wire", "reg", "logic"):
                rest = rest[1:]
            span = None
            if rest and rest[0] == "[":
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (t for t in rest if t != ","):
                if span:
                    module.ranges[name] = span
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
            continue

        # Continuous assignments
        if keyword == "assign":
            split = statement.index("=")
            left, _ = parse_expression(statement, 1, module)
            right, _ = parse_expression(statement, split + 1, module)
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
            continue

        # Instances
        master = keyword
        cursor = 1
        if statement[cursor] == "#":
            depth = 0
            while True:
                depth += statement[cursor] == "("
                depth -= statement[cursor] == ")"
                cursor += 1
                if depth == 0 and statement[cursor - 1] == ")":
                    break
        name = statement[cursor]
        cursor += 2
        connections = {}
        while cursor < len(statement) and statement[cursor] == ".":
            pin = statement[cursor + 1]
            if statement[cursor + 3] == ")":
                connections[pin] = []
                cursor += 4
            else:
                bits, cursor = parse_expression(statement, cursor + 3, module)
                connections[pin] = bits
                cursor += 1
            if statement[cursor] == ",":
                cursor += 1
        module.instances.append((master, name, connections))
    return modules


# ============================================================================
# Chain tracing
# ============================================================================

class Design:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.traced = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for master, name, connections in module.instances:
            block = self.modules.get(master)
            for pin, bits in connections.items():
                if block is not None:
                    output = block.directions.get(pin) == "output"
                else:
                    output = pin in CELL_OUTPUTS
                if not output:
                    continue
                msb, lsb = block.ranges.get(pin, (0, 0)) if block is not None else (0, 0)
                for position, bit in enumerate(bits):
                    index = msb - position if msb >= lsb else msb + position
                    drivers[bit] = ("instance", master, name, pin, index, connections)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module_name, chain):
        """Flop count, inversion and block segments of one chain, from its output back to its input."""
        key = (module_name, chain)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        scan_in = module.bit("scan_in", chain)
        net = module.bit("scan_out", chain)
        flops = 0
        inverted = 0
        segments = []
        seen = set()
        while net != scan_in:
            if net in seen:
                raise NetlistError(f"{module_name} chain {chain}: loop at {net}")
            seen.add(net)
            if net.startswith("const"):
                raise NetlistError(f"{module_name} chain {chain}: tied to {net[5:]} after {flops} flops from the output")
            if module.directions.get(net.split("[")[0]) == "input":
                raise NetlistError(f"{module_name} chain {chain}: starts at {net}, not {scan_in}")
            driver = drivers.get(net)
            if driver is None:
                raise NetlistError(f"{module_name} chain {chain}: net {net} has no driver, {flops} flops from the output")
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, master, name, pin, index, connections = driver
            if master in self.modules:
                if pin != "scan_out":
                    raise NetlistError(f"{module_name} chain {chain}: passes {name}/{pin}")
                inner = self.trace(master, index)
                flops += inner["flops"]
                inverted ^= inner["inverted"]
                segments.append((name, index, inner["flops"]))
                net = self.pin_bit(master, connections, "scan_in", index)
            elif re.match(r"(BUF|HB)", master) and pin == "Y":
                net = connections["A"][0]
            elif master.startswith("INV") and pin == "Y":
                inverted ^= 1
                net = connections["A"][0]
            elif master.startswith("SDF") and pin == "QN":
                flops += 1
                inverted ^= 1
                net = connections["SI"][0]
            else:
                raise NetlistError(f"{module_name} chain {chain}: passes {name}/{pin} ({master}) at {net}")
        result = {"flops": flops, "inverted": inverted, "segments": segments[::-1]}
        self.traced[key] = result
        return result

    def pin_bit(self, master, connections, pin, index):
        block = self.modules[master]
        bits = connections.get(pin, [])
        width = len(block.bits(pin))
        if len(bits) != width:
            raise NetlistError(f"{master}/{pin} has {len(bits)} of {width} bits connected")
        msb, lsb = block.ranges.get(pin, (0, 0))
        return bits[msb - index if msb >= lsb else index - msb]


def chain_file(path):
    """Flops per chain and the clock of each chain, from the flow's scan_chains.tsv."""
    counts = {}
    clocks = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["chain", "clock", "position", "element"]:
        raise NetlistError(f"{path}: not a scan chain table")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise NetlistError(f"{path}:{number}: unreadable line")
        chain = int(fields[0])
        clocks[chain] = fields[1]
        counts.setdefault(chain, 0)
        if int(fields[2]) > 0:
            counts[chain] += 1
    return counts, clocks


# ============================================================================
# Cell models
# ============================================================================

def sequential_model(master):
    """A behavioural flop whose output changes in the nonblocking region.

    The kit's flop models switch in the active region, which races the
    zero-delay clock tree, so flops are modelled here and the rest of the
    kit's models are used as they are.
    """
    base = master.split("_")[0]
    if re.fullmatch(r"SDF[HL]x\d", base):
        edge = "posedge" if base[3] == "H" else "negedge"
        return (f"module {master} (QN, D, SE, SI, CLK);\n"
                f"  output reg QN;\n  input D, SE, SI, CLK;\n"
                f"  always @({edge} CLK) QN <= ~(SE ? SI : D);\nendmodule\n")
    if re.fullmatch(r"DFF[HL]QNx\d", base):
        edge = "posedge" if base[3] == "H" else "negedge"
        return (f"module {master} (QN, D, CLK);\n"
                f"  output reg QN;\n  input D, CLK;\n"
                f"  always @({edge} CLK) QN <= ~D;\nendmodule\n")
    if re.fullmatch(r"DFFASRHQNx\d", base):
        return (f"module {master} (QN, D, RESETN, SETN, CLK);\n"
                f"  output reg QN;\n  input D, RESETN, SETN, CLK;\n"
                f"  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                f"    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= ~D;\nendmodule\n")
    return None


def write_cells(kit, masters, path):
    """Models of every master, from the kit's RVT models renamed to each threshold flavour."""
    kit_modules = {}
    primitives = {}
    for source in sorted(Path(kit).glob("asap7sc7p5t_*.v")):
        text = source.read_text()
        for match in re.finditer(r"primitive\s+(\w+).*?endprimitive", text, re.S):
            primitives[match.group(1)] = match.group(0)
        for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\b.*?endmodule", text, re.S):
            kit_modules[match.group(1)] = match.group(0)
    if not kit_modules:
        raise NetlistError(f"no cell models in {kit}")

    parts = ["`timescale 1ns / 1ps\n"]
    missing = []
    for master in sorted(masters):
        model = sequential_model(master)
        if model:
            parts.append(model)
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
        if match and match.group(1) in kit_modules:
            parts.append(kit_modules[match.group(1)].replace("_ASAP7_75t_R", f"_ASAP7_75t_{match.group(2)}", 1))
        elif master.startswith(PHYSICAL_ONLY):
            parts.append(f"module {master};\nendmodule\n")
        else:
            missing.append(master)
    parts += primitives.values()
    Path(path).write_text("\n".join(parts))
    return missing


# ============================================================================
# Patterns
# ============================================================================

def pattern(chain, length):
    """Alternating, paired and walking bits, then a PRBS-15 seeded by the chain."""
    bits = [index % 2 for index in range(32)]
    bits += [(index // 2) % 2 for index in range(32)]
    bits += [1 if index % 17 == chain % 17 else 0 for index in range(68)]
    bits += [0 if index % 17 == chain % 17 else 1 for index in range(68)]
    state = 0x5A5A ^ (chain * 0x1357) & 0x7FFF or 1
    while len(bits) < length:
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(feedback)
    return bits[:length]


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", required=True, help="the level's scan_chains.tsv")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST:CHAINS",
                        help="a hardened block's final netlist and its scan_chains.tsv")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value; other inputs are held at 0")
    parser.add_argument("--simulator", required=True, help="command that runs the simulation")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--extra", type=int, default=300, help="pattern bits beyond the longest chain")
    args = parser.parse_args()

    started = time.monotonic()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("response.txt", "simulation.log", "report.txt"):
        (work / stale).unlink(missing_ok=True)
    report = []

    def say(line=""):
        print(line)
        report.append(line)

    failures = []

    # Netlists
    modules = parse_netlist(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"{args.netlist} has no module {args.top}")
    block_tables = {}
    block_files = []
    for entry in args.block:
        netlist, table = entry.rsplit(":", 1)
        block_modules = parse_netlist(netlist)
        modules.update(block_modules)
        for name in block_modules:
            block_tables[name] = table
        block_files.append(netlist)
    top = modules[args.top]
    design = Design(modules)
    chain_count = len(top.bits("scan_out"))

    # Chains by tracing, against the flow's record
    own_counts, clocks = chain_file(args.chains)
    block_counts = {name: chain_file(table)[0] for name, table in block_tables.items()}
    lengths = {}
    inversion = {}
    say(f"Scan chains of {args.top} ({args.netlist})")
    say()
    say(f"{'Chain':<6} {'Clock':<9} {'Flops':>6} {'Own':>6} {'Blocks':>7} {'Inverts':>8}  Record")
    for chain in range(chain_count):
        try:
            traced = design.trace(args.top, chain)
        except NetlistError as error:
            failures.append(f"trace: {error}")
            say(f"{chain:<6} {clocks.get(chain, '?'):<9} {'broken':>6}")
            continue
        block_flops = sum(flops for _, _, flops in traced["segments"])
        own = traced["flops"] - block_flops
        agree = own_counts.get(chain) == own
        if not agree:
            failures.append(f"record: chain {chain} traces {own} flops of its own, "
                            f"scan_chains.tsv has {own_counts.get(chain)}")
        for name, index, flops in traced["segments"]:
            master = next(m for m, n, _ in top.instances if n == name)
            recorded = block_counts.get(master, {}).get(index)
            if recorded != flops:
                agree = False
                failures.append(f"record: {name} chain {index} traces {flops} flops, its scan_chains.tsv has {recorded}")
        lengths[chain] = traced["flops"]
        inversion[chain] = traced["inverted"]
        say(f"{chain:<6} {clocks.get(chain, '?'):<9} {traced['flops']:>6} {own:>6} {block_flops:>7} "
            f"{'yes' if traced['inverted'] else 'no':>8}  {'agrees' if agree else 'DIFFERS'}")
        for name, index, flops in traced["segments"]:
            shown = name.lstrip("\\")
            say(f"{'':<6} {'':<9} {'':>6} {'':>6} {flops:>7}  {shown} chain {index}")

    # A broken chain of a level without blocks is still shifted, at the
    # length that the flow recorded, so that the simulation shows the break.
    for chain in range(chain_count):
        if chain not in lengths and not block_tables and chain in own_counts:
            lengths[chain] = own_counts[chain]
            inversion[chain] = own_counts[chain] % 2
    if not lengths:
        failures.append("no chain has a known length: the shift was not run")
        finish(work, report, failures, started, say)

    # Stimulus and harness
    cycles = max(lengths.values()) + args.extra
    stimulus = [pattern(chain, cycles) for chain in range(chain_count)]
    with open(work / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")
    (work / "scan_shift_size.svh").write_text(
        f"localparam int CHAINS = {chain_count};\nlocalparam int CYCLES = {cycles};\n")

    ties = dict(entry.split("=", 1) for entry in args.tie)
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port == "scan_in":
            connections.append(f"    .{port} (scan_in)")
        elif port == "scan_out":
            connections.append(f"    .{port} (scan_out)")
        elif port in args.clock:
            connections.append(f"    .{port} (clock)")
        elif direction == "input":
            value = ties.pop(port, "0")
            connections.append(f"    .{port} ({len(top.bits(port))}'d{value})")
        else:
            connections.append(f"    .{port} ()")
    if ties:
        failures.append(f"tied ports not in {args.top}: {', '.join(ties)}")
    missing_clocks = [clock for clock in args.clock if clock not in top.ports]
    if missing_clocks:
        failures.append(f"clocks not in {args.top}: {', '.join(missing_clocks)}")
    (work / "scan_shift_dut.svh").write_text(f"  {args.top} dut (\n" + ",\n".join(connections) + "\n  );\n")

    masters = {master for module in modules.values() for master, _, _ in module.instances} - set(modules)
    model_names = set()
    for model in args.model:
        model_names |= set(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    missing = write_cells(args.cells, masters - model_names, work / "cells.v")
    if missing:
        failures.append(f"no model for {', '.join(sorted(missing))}")

    # Simulation
    files = [str(Path(name).resolve()) for name in (HARNESS, args.netlist, *block_files, work / "cells.v", *args.model)]
    simulated = time.monotonic()
    result = subprocess.run([args.simulator, str(work), "scan_shift_tb", str(work / "simulation.log"), *files])
    simulated = time.monotonic() - simulated
    if result.returncode != 0:
        failures.append(f"the simulation ended with code {result.returncode} (see {work / 'simulation.log'})")
    log = (work / "simulation.log").read_text() if (work / "simulation.log").is_file() else ""
    if f"SHIFT DONE {cycles} cycles" not in log:
        failures.append("the simulation did not reach the end of the shift")

    # Judgement
    responses = []
    if (work / "response.txt").is_file():
        responses = (work / "response.txt").read_text().split()
    if len(responses) != cycles or any(len(line) != chain_count for line in responses):
        failures.append(f"response has {len(responses)} of {cycles} lines, or lines of the wrong width")
    else:
        say()
        say(f"Shift of {cycles} cycles at 10 ns, scan_en = test_mode = 1, in {simulated:.1f} s")
        say()
        say(f"{'Chain':<6} {'Length':>7} {'Seen':>7} {'Checked':>8} {'Wrong':>6} {'Unknown':>8}")
        for chain in range(chain_count):
            column = [line[chain_count - 1 - chain] for line in responses]
            observed = {k + 1: column[k] for k in range(cycles)}
            seen = observed_delay(observed, stimulus[chain], cycles)
            length = lengths.get(chain)
            if length is None:
                say(f"{chain:<6} {'?':>7} {seen if seen is not None else 'none':>7}")
                continue
            wrong = unknown = 0
            for k in range(length, cycles + 1):
                expected = str(stimulus[chain][k - length] ^ inversion[chain])
                if observed[k] not in "01":
                    unknown += 1
                elif observed[k] != expected:
                    wrong += 1
            checked = cycles + 1 - length
            say(f"{chain:<6} {length:>7} {seen if seen is not None else 'none':>7} {checked:>8} {wrong:>6} {unknown:>8}")
            if checked < 64:
                failures.append(f"shift: chain {chain} checked on only {checked} bits")
            if wrong or unknown:
                failures.append(f"shift: chain {chain} of {length} flops gave {wrong} wrong and {unknown} unknown bits "
                                f"(pattern seen after {seen if seen is not None else 'no'} cycles)")
    finish(work, report, failures, started, say)


def observed_delay(observed, bits, cycles):
    """The delay, with either polarity, after which the output repeats the input, if any."""
    for delay in range(1, cycles - 63):
        for flip in (0, 1):
            if all(observed.get(k) == str(bits[k - delay] ^ flip) for k in range(delay, cycles + 1)):
                return delay
    return None


def finish(work, report, failures, started, say):
    say()
    for failure in failures:
        say(f"FAIL {failure}")
    say(f"SCAN SHIFT {'FAIL' if failures else 'PASS'} in {time.monotonic() - started:.0f} s")
    (work / "report.txt").write_text("\n".join(report) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
