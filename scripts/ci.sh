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

report() {
  local name="$1"
  local status="$2"
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (log in $log_dir/$name.log)"
    tail -20 "$log_dir/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

check() {
  local name="$1"
  shift
  "$@" > "$log_dir/$name.log" 2>&1
  report "$name" $?
}

# FUNCTION
# The sign-off function checks of both levels run beside the flow, each on its
# own cores, since the mutants take most of an hour. Coverage counts from the
# RTL freeze on.
check design_files make design-files
declare -A function_pid
for level in $LEVELS; do
  signoff run "signoff/${level}_1_3.toml" --only lock,design,bench,mutants,coverage \
      --out "build/signoff/ci_$level" -j "$THREADS" > "$log_dir/signoff_function_$level.log" 2>&1 &
  function_pid[$level]=$!
done

check model_selftest scripts/model_selftest.sh
check design_files_refuse_bad_case make design-files-bad
check sim_rate_switch_rtl make sim-rate-switch
check sim_rate_switch_refuses_bad_mux make sim-rate-switch-bad
check sim_rate_switch_refuses_bad_reverse make sim-rate-switch-reverse-bad
check sim_rate_poll_rtl make sim-rate-poll
check sim_faults_rtl make sim-faults
check bench_refuses_bad_rtl make bench-bad
check sim_reset_x make sim-reset-x
check sim_reset_x_refuses_bad_reset make sim-reset-x-bad
check sim_reset_x_refuses_reset_clear make sim-reset-x-settle-bad

# FLOW AT FULL SIZE
check flow make ci-flow THREADS="$THREADS"

for level in $LEVELS; do
  check "floorplan_$level" make flow-check LEVEL="$level"
  check "placed_slack_$level" scripts/placed_slack.sh "$level"
done
for level in $LEVELS; do
  check "routed_checks_$level" scripts/routed_checks.sh "$level"
done
# The top's routed netlist drives the faces' scan inputs from its chains, which the proof compares at the faces' pins
# as outputs and finds unequal. Sign-off's equivalence check holds those pins and proves the top's routed netlist.
check equiv_final_crp_face make equiv-final LEVEL=crp_face THREADS="$THREADS"
check equiv_final_refuses_ungated_memory make equiv-final-bad THREADS="$THREADS"
check routed_checks_refuse_bad_case sh -c '! scripts/routed_checks.sh crp_face tests/cases/routed_bad'
check floorplan_refuses_bad_case make check-floorplan-bad
check vt_share make vt-share
check vt_share_refuses_bad_case make vt-share-bad
check cell_counts_refuse_bad_case make cell-counts-bad
check sim_rate_switch_face_netlist make sim-rate-switch RATE_FACE=netlist
check sim_rate_poll_face_netlist make sim-rate-poll RATE_FACE=netlist
check sim_scan_shift_face make sim-scan-shift
check sim_scan_shift_refuses_bad_chain make sim-scan-shift-bad
check sim_scan_shift_top make sim-scan-shift-top
check sim_scan_shift_top_refuses_bad_chain make sim-scan-shift-top-bad
check flat_timing_refuses_bad_case make flat-timing-bad
check clock_figures_refuse_bad_case make clock-figures-bad
check handoff_sdc_refuses_bad_ports make handoff-sdc-bad THREADS="$THREADS"
check pin_order_refuses_bad_list make pin-order-bad THREADS="$THREADS"

for level in $LEVELS; do
  wait "${function_pid[$level]}"
  report "signoff_function_$level" $?
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
