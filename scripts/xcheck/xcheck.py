#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state reset run of the RTL top
# ============================================================================
"""Run the RTL top from X through its resets and judge the harness's log."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HARNESS = ROOT / "scripts" / "xcheck" / "gsf_xcheck_tb.sv"

# Falling edges that the harness must have checked in a whole run
CORE_EDGES = 2990
FAB_EDGES = 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description with the RTL list")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--simulator", required=True, help="command that runs the simulation")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--undriven", default="", help="reset port left floating, to see the check fail")
    args = parser.parse_args()

    started = time.monotonic()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / "simulation.log"
    log_path.unlink(missing_ok=True)

    design = json.loads(Path(args.design).read_text())
    files = [ROOT / name for name in design["files"]] + [Path(name) for name in args.model] + [HARNESS]
    missing = [str(name) for name in files if not name.is_file()]
    failures = [f"missing file {name}" for name in missing]

    if not failures:
        command = [args.simulator, str(work), "gsf_xcheck_tb", str(log_path), *(str(name.resolve()) for name in files)]
        command += [f"+define+{define}" for define in design.get("defines") or []]
        if args.undriven:
            command.append(f"+undriven={args.undriven}")
        code = subprocess.run(command).returncode
        if code != 0:
            failures.append(f"the simulation ended with code {code}")

    log = log_path.read_text() if log_path.is_file() else ""
    lines = [line for line in log.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(line)

    checked = re.search(r"^XCHECK CHECKED core (\d+) fab (\d+)$", log, re.M)
    if not checked:
        failures.append("no count of checked edges in the log")
    elif int(checked.group(1)) < CORE_EDGES or int(checked.group(2)) < FAB_EDGES:
        failures.append(f"only {checked.group(1)} core and {checked.group(2)} fab edges were checked")
    if any(line.startswith(("XCHECK FAIL", "XCHECK unknown")) for line in lines):
        failures.append("control outputs were unknown")
    if "XCHECK PASS" not in lines:
        failures.append("no pass line in the log")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"XCHECK {'FAIL' if failures else 'PASS'} in {time.monotonic() - started:.0f} s (log {log_path})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
