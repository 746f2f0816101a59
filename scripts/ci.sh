#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
failures=()

# Record one check from its exit code
record() {
    local name=$1 code=$2
    if [ "$code" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: FAIL $name (exit $code, log $out/$name.log)"
        tail -n 25 "$out/$name.log" | sed 's/^/    /'
    fi
}

# Run one check in the background
start() {
    local name=$1
    shift
    echo "ci: start $name: $*"
    ( "$@" >"$out/$name.log" 2>&1; echo $? >"$out/$name.rc" ) &
}

# Wait for checks and record them
finish() {
    wait
    for rc in "$out"/*.rc; do
        [ -e "$rc" ] || continue
        name=$(basename "$rc" .rc)
        record "$name" "$(cat "$rc")"
        rm -f "$rc"
    done
}

# Function checks of the top, with mutants and coverage
start top_function signoff run signoff/gemv_top.toml --only lock,design,bench,mutants,coverage --out "$out/signoff_top_function"

# Function checks of the partition, tested where it stands
start part_function signoff run signoff/gemv_part.toml --only lock,design,bench,coverage --out "$out/signoff_part_function"

# Partition through global placement, its early sign-off and floorplan check, then the top
start flow bash -c "make ci-flow && \
    signoff run signoff/gemv_part.toml --early build/gemv_part/results/asap7/gemv_part/base/3_4_place_resized.odb --out $out/signoff_part_early && \
    make NUM_CORES=4 gemv_top-views gemv_top-synth && \
    signoff run signoff/gemv_top.toml --early build/gemv_top/results/asap7/gemv_top/base/1_2_yosys.v --out $out/signoff_top_early"

# Model self-checks and the project's own checks on bad inputs
start model make model
start own_check_faults make check-own-faults

# Flow test of the chain order by clock leaf
start scan_order make test-scan-order

finish

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
