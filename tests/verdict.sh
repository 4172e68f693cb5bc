#!/bin/sh
# Judges a simulation log: verdict.sh STATUS LOG, or verdict.sh STATUS LOG PATTERN for a
# bad input, which passes only when the run failed on a check whose message holds PATTERN.
set -u
status=$1
log=$2
pattern=${3:-}

grep -E '^(FIGURE|CHAIN|CHECKED|BENCH)' "$log"
grep -m 5 'BENCH CHECK FAILED' "$log"

if [ -z "$pattern" ]; then
    if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
        exit 0
    fi
    echo "failed (status $status, log in $log)"
    tail -5 "$log"
    exit 1
fi

if [ "$status" -ne 0 ] && grep -q "BENCH CHECK FAILED.*$pattern" "$log" && ! grep -q '^BENCH PASS' "$log"; then
    echo "the bad input fails as it must (log in $log)"
    exit 0
fi
echo "the bad input was not caught (status $status, log in $log)"
exit 1
