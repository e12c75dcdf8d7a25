#!/usr/bin/env python3
# ============================================================================
# flow_gate.py : routed level against its router and timing bars
# ============================================================================

import argparse
import fnmatch
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Bars
# ============================================================================
# Each item reads one figure of the flow's metrics and fails beyond its bar.
ITEMS = [
    ("drc",     "5_2_route.json", "detailedroute__route__drc_errors",      lambda v: v == 0, "router DRC violations"),
    ("antenna", "5_2_route.json", "detailedroute__antenna__violating__nets", lambda v: v == 0, "nets over the antenna rule"),
    ("setup",   "6_report.json",  "finish__timing__setup__ws",             lambda v: v >= 0, "worst setup slack, ps"),
    ("hold",    "6_report.json",  "finish__timing__hold__ws",              lambda v: v >= 0, "worst hold slack, ps"),
    ("slew",    "6_report.json",  "finish__timing__drv__max_slew",         lambda v: v == 0, "pins over the slew limit"),
    ("cap",     "6_report.json",  "finish__timing__drv__max_cap",          lambda v: v == 0, "pins over the capacitance limit"),
]

# The layout plan asks for no overflow at the top's first global route. The
# flow's metrics keep only the route after the repairs, so the figure is read
# from the stage's log: the total of the first congestion report.
FIRST_ROUTE = ("overflow", "5_1_grt.log", lambda v: v == 0, "tracks over the adjusted capacity at the first global route")
LOG_ITEMS = {
    "gsf_fitter": [FIRST_ROUTE],
    "gsf_fitter_n12": [FIRST_ROUTE],
}


def first_route_overflow(path):
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        if "Final congestion report" in line:
            for row in lines[index + 1:]:
                if row.startswith("Total"):
                    return int(row.split()[-1])
            break
    raise ValueError("no total row after the first congestion report")


def pending_keys(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--logs", help="folder of the flow's metrics")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    args = parser.parse_args()

    logs = Path(args.logs or ROOT / "build" / args.level / "logs" / "asap7" / args.level / "base")
    listed = pending_keys(Path(args.pending))
    failed = 0

    # ------------------------------------------------------------------------
    # Figures
    # ------------------------------------------------------------------------
    for name, source, key, good, what in ITEMS:
        path = logs / source
        try:
            value = json.loads(path.read_text())[key]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL  {args.level}.flow.{name}  cannot read {key} from {path}: {error}")
            failed += 1
            continue
        label = f"{args.level}.flow.{name}"
        if good(value):
            print(f"PASS  {label}  {what} {value}")
        elif any(fnmatch.fnmatch(label, key) for key in listed):
            print(f"OPEN  {label}  {what} {value} (listed in signoff/pending)")
        else:
            print(f"FAIL  {label}  {what} {value}")
            failed += 1

    log_items = LOG_ITEMS.get(args.level, [])
    for name, source, good, what in log_items:
        path = logs / source
        label = f"{args.level}.flow.{name}"
        try:
            value = first_route_overflow(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {label}  cannot read the first route's overflow from {path}: {error}")
            failed += 1
            continue
        if good(value):
            print(f"PASS  {label}  {what} {value}")
        elif any(fnmatch.fnmatch(label, key) for key in listed):
            print(f"OPEN  {label}  {what} {value} (listed in signoff/pending)")
        else:
            print(f"FAIL  {label}  {what} {value}")
            failed += 1

    print(f"{len(ITEMS) + len(log_items) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
