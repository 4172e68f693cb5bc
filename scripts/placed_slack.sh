#!/bin/bash
# Fails on negative placed setup slack of a level unless signoff/pending lists it.
set -eu
level="$1"
key="placed_setup_$level"
status=0
for report in build/$level/reports/place_FUNC_HI.txt build/$level/reports/place_FUNC_LO.txt build/$level/reports/place_SHIFT.txt; do
  if [ ! -f "$report" ]; then
    echo "missing $report"
    exit 1
  fi
  slack=$(awk '/^worst slack max/ {print $4}' "$report")
  if [ -z "$slack" ]; then
    echo "no worst slack line in $report"
    exit 1
  fi
  echo "$report: worst setup slack $slack ps"
  if awk -v s="$slack" 'BEGIN {exit !(s < 0)}'; then
    if grep -qE "^$key[[:space:]]" signoff/pending 2>/dev/null; then
      echo "  negative, listed in signoff/pending as $key"
    else
      echo "  negative and not listed in signoff/pending"
      status=1
    fi
  fi
done
exit $status
