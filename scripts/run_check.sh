#!/usr/bin/env bash
# Own check runner

set -uo pipefail
if [ $# -lt 3 ]; then
    echo "usage: run_check.sh LOG SECONDS COMMAND..." >&2
    exit 2
fi
log=$1
seconds=$2
shift 2
mkdir -p "$(dirname "$log")"

# Run the check under a time limit
echo "run: $* (log $log, limit ${seconds}s)"
timeout --kill-after=30 "$seconds" "$@" > >(tee "$log") 2>&1
code=$?
wait
verdict=$(grep -E '^CHECK (PASS|FAIL|ERROR)' "$log" | tail -n 1)

# Accept a pass or a miss only with the check's own verdict line, so that a
# crash, a time-out or a script error never reads as either.
if [ "$code" -eq 0 ] && [[ $verdict == "CHECK PASS"* ]]; then
    exit 0
fi
if [ "$code" -eq 1 ] && [[ $verdict == "CHECK FAIL"* ]]; then
    exit 1
fi
if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
    echo "CHECK ERROR: time-out after ${seconds}s" | tee -a "$log"
else
    echo "CHECK ERROR: could not run (exit $code${verdict:+, last verdict \"$verdict\"})" | tee -a "$log"
fi
exit 2
