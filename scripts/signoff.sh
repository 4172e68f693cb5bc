#!/bin/bash
# Rebuilds every level from the committed files, signs each off whole and runs the project's own checks on it.
set -u
cd "$(dirname "$0")/.."

THREADS="${THREADS:-4}"

# Releases 1.0, 1.1 and 1.2 are signed off in trees exported from their own commits, by make signoff RELEASE=VERSION.
case "${RELEASE:-1.3}" in
  1.3) ;;
  1.0 | 1.1 | 1.2) echo "release $RELEASE is signed off from its own commit: make signoff RELEASE=$RELEASE"; exit 2 ;;
  *) echo "unknown release $RELEASE"; exit 2 ;;
esac

passed=0
failed=0
log_dir=build/signoff_logs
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

# Only SIGNOFF PASS signs a level off. OPEN and PARTIAL exit 0 but count as misses here.
signoff_level() {
  local name="$1"
  signoff run "signoff/$name.toml" -j "$THREADS" --out "build/signoff/$name" --record
  python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; print("verdict", verdict); sys.exit(verdict != "PASS")' \
      "build/signoff/$name/report.json"
}

# FACE
check design_files make design-files
check flow_crp_face make final equiv LEVEL=crp_face THREADS="$THREADS"

# The face's whole sign-off runs beside the top's layout, which reads only the face views.
signoff_level crp_face_1_3 > "$log_dir/signoff_crp_face_1_3.log" 2>&1 &
face_pid=$!
check flow_crp_top make final equiv LEVEL=crp_top THREADS="$THREADS"
wait "$face_pid"
report signoff_crp_face_1_3 $?

# TOP
# The top's levels check needs the face's run to have passed on the same GDS and RTL.
check signoff_crp_top_1_3 signoff_level crp_top_1_3

# OWN CHECKS
for level in crp_face crp_top; do
  check "floorplan_$level" make flow-check LEVEL="$level"
  check "routed_checks_$level" scripts/routed_checks.sh "$level"
done
# The top's routed netlist drives the faces' scan inputs from its chains, which the proof compares at the faces' pins
# as outputs and finds unequal. Sign-off's equivalence check holds those pins and proves the top's routed netlist.
check equiv_final_crp_face make equiv-final LEVEL=crp_face THREADS="$THREADS"
check vt_share make vt-share
check cell_counts make cell-counts
check clock_figures make clock-figures THREADS="$THREADS"
check sim_rate_switch_rtl make sim-rate-switch
check sim_rate_switch_face_netlist make sim-rate-switch RATE_FACE=netlist
check sim_rate_poll_rtl make sim-rate-poll
check sim_rate_poll_face_netlist make sim-rate-poll RATE_FACE=netlist
# The late arm flops are forced in the RTL only.
check sim_rate_poll_late_resolution make sim-rate-poll SIM_ARGS=+meta_ns=3.0 SIMS_DIR=build/sims_late
check sim_reset_x make sim-reset-x
check sim_faults_rtl make sim-faults
check sim_scan_shift_face make sim-scan-shift
check sim_scan_shift_top make sim-scan-shift-top
check flat_timing make flat-timing THREADS="$THREADS"
check pin_order make pin-order THREADS="$THREADS"
check handoff make handoff THREADS="$THREADS"

# BAD CASES
check sim_rate_poll_fails_on_release_1_0_rtl make sim-rate-poll-release-miss
check sim_rate_switch_refuses_bad_reverse make sim-rate-switch-reverse-bad
check sim_reset_x_refuses_bad_reset make sim-reset-x-bad
check sim_reset_x_refuses_reset_clear make sim-reset-x-settle-bad
check cell_counts_refuse_bad_case make cell-counts-bad
check design_files_refuse_bad_case make design-files-bad
check equiv_final_refuses_ungated_memory make equiv-final-bad THREADS="$THREADS"
check handoff_sdc_refuses_bad_ports make handoff-sdc-bad THREADS="$THREADS"
check pin_order_refuses_bad_list make pin-order-bad THREADS="$THREADS"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
