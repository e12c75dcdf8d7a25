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

# The session's time and peak memory go to the log's last line.
timeout "${TIMING_TIMEOUT:-1800}" \
  /usr/bin/time -a -o "$log.time" -f "session: wall %e s, peak memory %M kB" \
  laypnr -threads 4 -no_splash -exit "$script" >"$log" 2>&1
status=$?
cat "$log.time" >>"$log" 2>/dev/null
rm -f "$log.time"
exit $status
