#!/bin/bash
# Fails on negative routed slack or a router marker of a level unless signoff/pending lists it.
set -eu
level="$1"
reports="${2:-build/$level/reports}"
report="$reports/6_final_timing.txt"
markers="$reports/final_drc.rpt"
status=0

listed() {
  grep -qE "^$1[[:space:]]" signoff/pending 2>/dev/null
}

if [ ! -f "$report" ] || [ ! -f "$markers" ]; then
  echo "missing $report or $markers"
  exit 1
fi

rows=$(awk '$1 ~ /^(FUNC_LO_|SHIFT_)?(SS|FF)$/ && NF == 5' "$report")
if [ "$(echo "$rows" | grep -c .)" -lt 6 ]; then
  echo "expected six mode and corner rows in $report"
  exit 1
fi
while read -r scene setup_wns setup_tns hold_wns hold_tns; do
  echo "$scene: setup $setup_wns ps, hold $hold_wns ps"
  if awk -v s="$setup_wns" 'BEGIN {exit !(s < 0)}' && ! listed "routed_setup_$level"; then
    echo "  negative setup slack, not listed in signoff/pending"
    status=1
  fi
  if awk -v s="$hold_wns" 'BEGIN {exit !(s < 0)}' && ! listed "routed_hold_$level"; then
    echo "  negative hold slack, not listed in signoff/pending"
    status=1
  fi
done <<< "$rows"

count=$(cat $markers | grep -c . || true)
echo "router markers: $count"
if [ "$count" -gt 0 ] && ! listed "router_drc_$level"; then
  echo "  router markers not listed in signoff/pending"
  status=1
fi
exit $status
