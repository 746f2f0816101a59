#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail
cd "$(dirname "$0")/.."
if [ $# -lt 3 ]; then
    echo "usage: scan_shift_sim.sh gemv_part|gemv_top NETLIST TEST_MAP [PART_NETLIST PART_TEST_MAP]"
    echo "CHECK ERROR: missing arguments"
    exit 2
fi
level=$1
netlist=$2
map=$3
part_netlist=${4:-}
part_map=${5:-}
out=build/checks/scan/$level
mkdir -p "$out"

# Stop with exit code 2 when an input is missing
need() {
    if [ ! -r "$1" ]; then
        echo "CHECK ERROR: no $2 ($1)"
        exit 2
    fi
}
need "$netlist" "netlist"
need "$map" "test map"
sources=("$netlist")

# Count the flops of each chain in a test map
chain_lengths() {
    awk -v file="$1" '
        /^[ \t]*(#|$)/ { next }
        /^[0-9]+ [0-9]+ [^ ]+$/ { count[$1]++; next }
        { printf "CHECK ERROR: %s line %d unparsed: %s\n", file, NR, $0; bad = 1; exit }
        END { if (!bad) for (chain in count) print chain, count[chain] }
    ' "$1"
}

# Give every scan port its chain length: partition chain c of copy p is top chain 20p + c
lengths=$(chain_lengths "$map")
if [[ $lengths == *"CHECK ERROR"* ]]; then
    echo "$lengths"
    exit 2
fi
if [ "$level" = gemv_top ]; then
    need "$part_netlist" "partition netlist"
    need "$part_map" "partition test map"
    sources+=("$part_netlist")
    part_lengths=$(chain_lengths "$part_map")
    if [[ $part_lengths == *"CHECK ERROR"* ]]; then
        echo "$part_lengths"
        exit 2
    fi
    lengths=$(echo "$part_lengths" | awk '{ for (p = 0; p < 4; p++) print 20 * p + $1, $2 }'; echo "$lengths")
    chains=96
    define=-DSCAN_TOP
elif [ "$level" = gemv_part ]; then
    chains=20
    define=-DSCAN_PART
else
    echo "CHECK ERROR: unknown level $level"
    exit 2
fi
echo "$lengths" | sort -n | awk -v chains=$chains '
    { if ($1 >= chains || seen[$1]++) { print "CHECK ERROR: chain " $1 " out of range or twice"; exit 1 } len[$1] = $2 }
    END { for (c = 0; c < chains; c++) printf "%x\n", len[c] + 0 }
' > "$out/lengths.hex" || { cat "$out/lengths.hex"; exit 2; }
echo "scan: $level, $chains chains, lengths in $out/lengths.hex"

# Build the cell models and the bench
scripts/sim_cells.sh build/checks/sim/asap7_cells.v || { echo "CHECK ERROR: cell models failed"; exit 2; }
echo "scan: compiling ${sources[*]}"
if ! iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tb $define -DSCAN_CHAINS=$chains \
        -DSCAN_LENGTHS=\"$out/lengths.hex\" tb/scan/scan_shift_tb.sv tb/fakeram_256x64.sv \
        build/checks/sim/asap7_cells.v "${sources[@]}" > "$out/compile.log" 2>&1; then
    tail -n 20 "$out/compile.log"
    echo "CHECK ERROR: the bench did not compile"
    exit 2
fi

# Shift, and take the verdict from the bench
exec scripts/sim_verdict.sh "$out/scan.vvp" 3600 "$out/sim.log"
