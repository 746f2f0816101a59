#!/usr/bin/env bash
# Report excerpts of a sign-off run, written into runs/LEVEL/reports/
#
# usage: scripts/report_excerpts.sh RUN_NAME [BUILD_DIR]
# Writes, for each level, the worst setup path at SS and the worst hold path
# at FF in func from sign-off's timing reports, and the final congestion
# table of the flow's global route. A missing report or section fails.
set -euo pipefail

run=${1:?usage: report_excerpts.sh RUN_NAME [BUILD_DIR]}
build=${2:-build}

# Path of least slack in a timing report, with a header that names its source.
# Sign-off's report lists its paths group by group, so the first is not always the worst.
worst_path() {
  local report=$1 out=$2 what=$3
  [ -s "$report" ] || { echo "report_excerpts: ERROR no report $report" >&2; exit 1; }
  {
    echo "# $what, run $run: path of least slack in sign-off's $(basename "$report")"
    echo "# Written by scripts/report_excerpts.sh from $report"
    echo
    awk '
      /^Startpoint/ { n++ }
      n > 0 { text[n] = text[n] $0 "\n" }
      n > 0 && $2 == "slack" { if (best == "" || $1 + 0 < least) { least = $1 + 0; best = n } }
      END { if (best != "") printf "%s", text[best] }
    ' "$report"
  } > "$out"
  grep -q "slack" "$out" || { echo "report_excerpts: ERROR no slack line in $report" >&2; exit 1; }
}

for level in gemv_part gemv_top; do
  dir=runs/$level/reports
  mkdir -p "$dir"
  timing=$build/signoff/$level/timing/func
  worst_path "$timing/SS/setup.rpt" "$dir/final_setup_ss.txt" "$level, func mode at SS, worst setup path"
  worst_path "$timing/FF/hold.rpt" "$dir/final_hold_ff.txt" "$level, func mode at FF, worst hold path"

  # The last congestion table of global route
  log=$build/$level/logs/asap7/$level/base/5_1_grt.log
  [ -s "$log" ] || { echo "report_excerpts: ERROR no log $log" >&2; exit 1; }
  table=$(awk '/GRT-0096/ { buf = ""; keep = 1 } keep { buf = buf $0 "\n" } /GRT-0018/ && keep { keep = 0; last = buf } END { printf "%s", last }' "$log")
  [ -n "$table" ] || { echo "report_excerpts: ERROR no congestion report in $log" >&2; exit 1; }
  {
    echo "# $level, run $run: final congestion report of global route"
    echo "# Written by scripts/report_excerpts.sh from $log"
    echo
    printf "%s\n" "$table"
  } > "$dir/global_route_congestion.txt"
  echo "report_excerpts: $dir"
done
