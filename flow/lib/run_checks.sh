#!/usr/bin/env bash
# Flow checks of one database in every mode

block=$1
database=$2
shift 2
status=0

for mode in func shift mbist; do
  sdc=${CHECK_SDC_DIR:-$PWD/constraints}/${block}_${mode}.sdc
  log=$PWD/build/$block/checks_$mode.log
  echo "[$block checks] $mode mode on $(basename "$database")"
  FLOW_DB=$database CHECK_SDC=$sdc CHECK_MODE=$mode "$@" run RUN_SCRIPT=$PWD/flow/lib/checks.tcl \
    RUN_LOG_NAME_STEM=checks_$mode > "$log" 2>&1

  # Show the verdict of each item
  grep -E '^(ok|MISS|  )' "$log" | grep -v '^  *[0-9]' | head -40

  # Turn the warnings of the constraints into misses
  warnings=$(sed -n '/^== sdc begin/,/^== sdc end/p' "$log" | grep -E '\[(WARNING|ERROR) (STA|ORD)-')
  if [ -n "$warnings" ]; then
    echo "$warnings"
    echo "MISS: the $mode constraints raise STA warnings"
    status=1
  fi

  if ! grep -q '^CHECKS PASS' "$log"; then
    echo "[$block checks] $mode FAILED, see $log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "[$block checks] all modes pass"
fi
exit $status
