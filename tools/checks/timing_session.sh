#!/bin/bash
# ============================================================================
# timing_session.sh : one timing session of a check script
# ============================================================================
# timing_session.sh SCRIPT LOG runs the OpenROAD script in laypnr, which
# times a flat hierarchy in a fraction of sta's time. The script takes its
# inputs from the environment.

set -o pipefail
script=$1
log=$2

timeout "${TIMING_TIMEOUT:-1800}" \
  laypnr -threads 4 -no_splash -exit "$script" >"$log" 2>&1
