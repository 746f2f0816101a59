#!/usr/bin/env bash
# ASAP7 simulation models from Liberty

set -euo pipefail
out=$1
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$(dirname "$out")"

# Read the functions of every cell at one corner
libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_211120.lib.gz \
    "$platform"/lib/NLDM/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_SS_nldm_220122.lib.gz \
    "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib) || exit 2
commands=""
for library in $libraries; do
    commands="$commands read_liberty -ignore_miss_func $library;"
done
echo "cells: models of $(echo "$libraries" | wc -w) Liberty files into $out"
TMPDIR=/tmp yosys -q -p "$commands write_verilog -noattr $out.$$"

# Add the clock gates, whose latch Yosys leaves out, as a latch open while CLK is low
for gate in $(zcat -f $libraries | sed -n 's/^\s*cell\s*(\s*"\?\(ICG[^")]*\)"\?\s*).*/\1/p' | sort -u); do
    cat >> "$out.$$" <<MODEL

module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
done

# Add empty taps, fill and decap
for cell in $(sed -n 's/^MACRO \(\(TAPCELL\|FILLER\|DECAP\)\S*\)/\1/p' "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef | sort -u); do
    printf '\nmodule %s;\nendmodule\n' "$cell" >> "$out.$$"
done
mv "$out.$$" "$out"
echo "cells: $(grep -c '^module' "$out") modules"
