#!/bin/bash
# ============================================================================
# simulate.sh : four-state simulation for the project's own checks
# ============================================================================
# simulate.sh WORK TOP LOG FILE_OR_PLUSARG...
# Runs in WORK, where the harness finds its generated includes and writes
# its own files. The exit code is poppy's, or 124 at the time limit.

set -o pipefail
work=$1
top=$2
log=$3
shift 3

cd "$work" || exit 2
timeout "${SIMULATE_TIMEOUT:-1800}" \
  poppy sim --threads 4 --build-threads 4 -nospecify --timescale 1ns/1ps \
    +incdir+"$work" --top "$top" "$@" >"$log" 2>&1
