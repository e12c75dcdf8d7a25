#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : builds the testbench and runs every bench entry
# ============================================================================
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
design=${1:-design.json}
jobs=4

# Each design file builds in a folder of its own, so that the release and the
# derivative can run side by side.
out=build/bench
if [ "$design" != design.json ]; then
  out=build/bench-$(basename "$design" .json)
fi

if [ ! -f "$design" ]; then
  echo "run_bench: $design not found" >&2
  exit 2
fi

# ----------------------------------------------------------------------------
# Sources and runs from the design description
# ----------------------------------------------------------------------------
# Macro models are added unless the description lists them itself.
readarray -t settings < <(python3 - "$design" <<'PY'
import glob, json, shlex, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = design["files"] + bench["files"]
files += [model for model in sorted(glob.glob("tb/models/*.sv")) if model not in files]
includes = design.get("inc") or []
includes += bench.get("inc") or []
defines = (design.get("defines") or []) + (bench.get("defines") or [])
print(bench["top"])
print(bench.get("timescale") or "1ns/1ps")
print(design["clocks"][0]["period_ns"])
print(" ".join(shlex.quote(path) for path in files))
print(" ".join(shlex.quote("-I" + path) for path in includes))
print(" ".join(shlex.quote("-D" + name) for name in defines))
for entry in bench["plusargs"]:
    print("RUN " + entry)
PY
) || { echo "run_bench: cannot read $design" >&2; exit 2; }

top=${settings[0]}
timescale=${settings[1]}
period=${settings[2]}
eval "files=(${settings[3]})"
eval "includes=(${settings[4]})"
eval "defines=(${settings[5]})"
runs=()
for line in "${settings[@]:6}"; do
  runs+=("${line#RUN }")
done

# The index checks are bound inside the design. The sign-off bench must stay
# at the ports, so they are added here and not in the design description.
if [ "$top" = gsf_fitter_tb ]; then
  files+=(tb/gsf_index_checks.sv)
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
mkdir -p "$out"
if ! verilator --binary --timing -j "$jobs" --timescale "$timescale" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --top-module "$top" -Mdir "$out/obj" -o bench \
    "${includes[@]}" "${defines[@]}" "${files[@]}" > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log" >&2
  echo "run_bench: build failed, see $out/build.log" >&2
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$name.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/bench" $plusargs "+period_ns=$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  last=$(grep -v -E '^(- |FIGURE |SIGNOFF )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  figures=$(grep -E '^FIGURE ' "$log" | sed 's/^FIGURE //' | paste -sd ' ' -)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -E 'ERROR|%Error|%Fatal' "$log")
    [ "$code" -eq 124 ] && reason="timed out after 600 s"
    printf 'FAIL  %-24s %6.1f s  %s\n' "$name" "$seconds" "${reason:-$last}"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
