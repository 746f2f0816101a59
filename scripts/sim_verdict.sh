#!/usr/bin/env bash
# Simulation with the bench's verdict
# Usage: sim_verdict.sh VVP SECONDS LOG

vvp_file=$1
seconds=$2
log=$3

# Run, and take the verdict from the bench's last CHECK line
timeout "$seconds" vvp -n "$vvp_file" | tee "$log"
code=${PIPESTATUS[0]}
verdict=$(grep -E '^CHECK (PASS|FAIL|ERROR)' "$log" | tail -n 1)
case "$code:$verdict" in
    "0:CHECK PASS"*) exit 0 ;;
    "0:CHECK FAIL"*) exit 1 ;;
esac
echo "CHECK ERROR: simulation ended without a verdict (exit $code)"
exit 2
