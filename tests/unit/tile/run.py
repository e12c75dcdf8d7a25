#!/usr/bin/env python3
# ============================================================================
# run.py : lint, build and run the tile unit testbench
# ============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "tile_unit"
THREADS = "4"

# Each case: generator options, then bench options. Stall is the chance in
# percent that a stall starts in a cycle; stalls then go on at random, so
# that about 40% of cycles are held at stall=30.
CASES = {
    "plain":     (["--seed", "1", "--tile-index", "0"], ["+stall=0"]),
    "stalls":    (["--seed", "2", "--tile-index", "0"], ["+stall=30"]),
    "index":     (["--seed", "3"], ["+stall=25", "+collapse=20"]),
    "second":    (["--seed", "4", "--tile-index", "1"], ["+stall=30", "+collapse=3"]),
    "last_tile": (["--seed", "5", "--tile-index", "11"], ["+stall=20"]),
    "tiles8":    (["--seed", "6", "--tiles", "8"], ["+stall=25"]),
    "tiles6":    (["--seed", "7", "--tiles", "6", "--tile-index", "5"], ["+stall=25", "+collapse=12"]),
    "reset":     (["--seed", "8", "--tile-index", "0", "--reset-frame", "150"], ["+stall=25"]),
    "full":      (["--seed", "9", "--tile-index", "0", "--start-chance", "1.0"], ["+stall=30"]),
    "loop72":    (["--seed", "10", "--tile-index", "0", "--start-chance", "1.0"], ["+stall=30", "+collapse=26"]),
}

RTL = sorted((ROOT / "rtl").glob("gsf_tile*.sv")) + [
    ROOT / "rtl" / "gsf_recip_table.sv",
    ROOT / "rtl" / "gsf_rsqrt_table.sv",
    ROOT / "rtl" / "gsf_exp_table.sv",
]


def run(command, **options):
    print("+", " ".join(str(word) for word in command), flush=True)
    return subprocess.run([str(word) for word in command], **options)


def main():
    parser = argparse.ArgumentParser(description="Run the tile unit tests.")
    parser.add_argument("cases", nargs="*", help="cases to run; all by default")
    parser.add_argument("--frames", default="1200")
    args = parser.parse_args()

    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown cases: {' '.join(unknown)}")

    # Lint. The checks' arming registers take an initial value and a
    # procedural write on purpose (they are armed once a reset is seen), which
    # Verilator 5.046 reports as PROCASSINIT.
    lint = run(["verilator", "--lint-only", "-Wall", "-Wno-PROCASSINIT", "--top-module", "gsf_tile", *RTL])
    if lint.returncode != 0:
        print("TILE FAIL: lint")
        return 1

    # Bench
    binary = BUILD / "obj" / "tile_tb"
    (BUILD / "obj").mkdir(parents=True, exist_ok=True)
    build = run(["verilator", "--binary", "--timing", "--assert", "-j", THREADS,
                 "--top-module", "tile_tb", "-Mdir", BUILD / "obj", "-o", "tile_tb",
                 HERE / "tile_tb.sv", *RTL], stdout=subprocess.DEVNULL)
    if build.returncode != 0 or not binary.exists():
        print("TILE FAIL: bench build")
        return 1

    failed = []
    for name in names:
        generate, bench = CASES[name]
        vectors = BUILD / name
        made = run([sys.executable, HERE / "gen_vectors.py", "--out", vectors,
                    "--frames", args.frames, *generate])
        if made.returncode != 0:
            failed.append(name)
            continue
        seed = generate[generate.index("--seed") + 1]
        result = run([binary, f"+vectors={vectors}", f"+seed={seed}", *bench],
                     capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
        for line in lines:
            if line.startswith(("BENCH", "stalled", "FIGURE")) or "Assertion" in line:
                print(f"  {name}: {line}")
        passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" \
            and not any("BENCH FAIL" in line or "Error" in line for line in lines + result.stderr.splitlines())
        if not passed:
            print(result.stderr, end="")
            failed.append(name)

    if failed:
        print(f"TILE FAIL: {' '.join(failed)}")
        return 1
    print(f"TILE PASS: {len(names)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
