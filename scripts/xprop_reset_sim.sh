#!/usr/bin/env bash
# Reset X-propagation simulation

set -uo pipefail
cd "$(dirname "$0")/.."
source=${1:-rtl}
part_netlist=${2:-}
out=build/checks/xprop/$(basename "${source%.v}")
mkdir -p "$out"

# Take the RTL, or a top netlist with the cell models and the partition netlist
if [ "$source" = rtl ]; then
    sources=(rtl/*.v)
    echo "xprop: gemv_top RTL"
elif [ -r "$source" ]; then
    sources=("$source")
    if grep -q '^\s*gemv_part\s' "$source"; then
        if [ ! -r "$part_netlist" ]; then
            echo "CHECK ERROR: $source instantiates gemv_part, give its netlist as the second argument"
            exit 2
        fi
        sources+=("$part_netlist")
    fi
    if grep -q '_ASAP7_75t_' "${sources[@]}"; then
        scripts/sim_cells.sh build/checks/sim/asap7_cells.v || { echo "CHECK ERROR: cell models failed"; exit 2; }
        sources+=(build/checks/sim/asap7_cells.v)
    fi
    echo "xprop: gemv_top from ${sources[*]}"
else
    echo "CHECK ERROR: no RTL or netlist ($source)"
    exit 2
fi

# Build the bench
if ! iverilog -g2012 -o "$out/xprop.vvp" -I rtl -s xprop_reset_tb \
        tb/xprop/xprop_reset_tb.sv tb/fakeram_256x64.sv "${sources[@]}" > "$out/compile.log" 2>&1; then
    tail -n 20 "$out/compile.log"
    echo "CHECK ERROR: the bench did not compile"
    exit 2
fi

# Run, and take the verdict from the bench
exec scripts/sim_verdict.sh "$out/xprop.vvp" 1800 "$out/sim.log"
