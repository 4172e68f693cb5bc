#!/bin/bash
# Runs the checks of a landing and prints one line a check, then the totals.
set -u
cd "$(dirname "$0")/.."

THREADS="${THREADS:-4}"
LEVELS="crp_face crp_top"
passed=0
failed=0
log_dir=build/ci
mkdir -p "$log_dir"

check() {
  local name="$1"
  shift
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (log in $log_dir/$name.log)"
    tail -20 "$log_dir/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}


# FUNCTION
for level in $LEVELS; do
  check "signoff_function_$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants \
      --out "build/signoff/ci_$level" -j "$THREADS"
done

check model_selftest scripts/model_selftest.sh

# FLOW AT FULL SIZE
check flow make ci-flow THREADS="$THREADS"

for level in $LEVELS; do
  check "floorplan_$level" make flow-check LEVEL="$level"
  check "placed_slack_$level" scripts/placed_slack.sh "$level"
done
check floorplan_refuses_bad_case make check-floorplan-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
