#!/bin/bash
# Rebuilds every level from the committed files, signs each off whole and runs the project's own checks on it.
set -u
cd "$(dirname "$0")/.."

THREADS="${THREADS:-4}"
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
  local level="$1"
  signoff run "signoff/$level.toml" -j "$THREADS" --out "build/signoff/$level" --record
  python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; print("verdict", verdict); sys.exit(verdict != "PASS")' \
      "build/signoff/$level/report.json"
}

# RELEASE 1.0
# The layouts of release 1.0 signed off as they were released: make signoff RELEASE=1.0.
release_1_0() {
  # FACE
  check flow_crp_face make final equiv LEVEL=crp_face THREADS="$THREADS"

  # The face's whole sign-off runs beside the top's layout, which reads only the face views.
  signoff_level crp_face > "$log_dir/signoff_crp_face.log" 2>&1 &
  face_pid=$!
  check flow_crp_top make final equiv LEVEL=crp_top THREADS="$THREADS"
  wait "$face_pid"
  report signoff_crp_face $?

  # TOP
  # The top's levels check needs the face's run to have passed on the same GDS and RTL.
  check signoff_crp_top signoff_level crp_top

  # OWN CHECKS
  for level in crp_face crp_top; do
    check "floorplan_$level" make flow-check LEVEL="$level"
    check "routed_checks_$level" scripts/routed_checks.sh "$level"
  done
  check vt_share make vt-share
  check cell_counts make cell-counts
  check clock_figures make clock-figures THREADS="$THREADS"
  check sim_rate_switch_rtl make sim-rate-switch
  check sim_rate_switch_refuses_bad_reverse make sim-rate-switch-reverse-bad
  check sim_rate_switch_face_netlist make sim-rate-switch RATE_FACE=netlist
  check sim_reset_x make sim-reset-x
  check sim_scan_shift_face make sim-scan-shift
  check sim_scan_shift_top make sim-scan-shift-top
  check flat_timing make flat-timing THREADS="$THREADS"
  check pin_order make pin-order THREADS="$THREADS"
  check handoff make handoff THREADS="$THREADS"
  check handoff_sdc_refuses_bad_ports make handoff-sdc-bad THREADS="$THREADS"
  check pin_order_refuses_bad_list make pin-order-bad THREADS="$THREADS"
}

# RELEASE 1.1
# Release 1.0's layouts are built as the start of the ECO, which changes the routed face. The changed face and the
# top on it are signed off, and every check of the project runs on that build.
release_1_1() {
  check flow_crp_face make final equiv LEVEL=crp_face THREADS="$THREADS"
  check eco_face make eco-face eco-synth THREADS="$THREADS"
  check eco_equiv make eco-equiv THREADS="$THREADS"

  # The changed face's whole sign-off runs beside the top's layout of release 1.0, which the ECO keeps.
  signoff_level crp_face_eco > "$log_dir/signoff_crp_face_eco.log" 2>&1 &
  local face_pid=$!
  check flow_crp_top make final equiv LEVEL=crp_top THREADS="$THREADS"
  check eco_top make eco-top THREADS="$THREADS"
  wait "$face_pid"
  report signoff_crp_face_eco $?

  # The top's levels check needs the changed face's run to have passed on the same GDS and RTL.
  check signoff_crp_top_eco signoff_level crp_top_eco

  # OWN CHECKS
  check floorplan_crp_face_eco make eco-floorplan
  check floorplan_crp_top make flow-check LEVEL=crp_top
  check routed_checks_crp_face_eco scripts/routed_checks.sh crp_face_eco build/crp_face_eco/reports
  check routed_checks_crp_top_eco scripts/routed_checks.sh crp_top_eco build/crp_top_eco/reports
  check vt_share make eco-vt-share
  check cell_counts make eco-cell-counts
  check clock_figures make eco-clock-figures THREADS="$THREADS"
  check sim_rate_switch_rtl make eco-sim-rate-switch
  check sim_rate_switch_face_netlist make eco-sim-rate-switch RATE_FACE=netlist
  check sim_rate_poll_rtl make eco-sim-rate-poll
  check sim_rate_poll_face_netlist make eco-sim-rate-poll RATE_FACE=netlist
  check sim_rate_poll_late_resolution make eco-sim-rate-poll SIM_ARGS=+meta_ns=3.0 ECO_SIMS_DIR=build/sims_eco_late
  check sim_rate_poll_fails_on_release_1_0_rtl make sim-rate-poll-release-miss
  check sim_rate_poll_fails_on_release_1_0_netlist make sim-rate-poll-release-miss RATE_FACE=netlist
  check sim_rate_switch_refuses_bad_reverse make sim-rate-switch-reverse-bad
  check sim_reset_x make eco-sim-reset-x
  check sim_reset_x_refuses_reset_clear make eco-sim-reset-x-bad
  check sim_scan_shift_face make eco-sim-scan-shift
  check sim_scan_shift_top make eco-sim-scan-shift-top
  check eco_equiv_refuses_bad_netlist make eco-equiv-bad THREADS="$THREADS"
  check flat_timing make eco-flat-timing THREADS="$THREADS"
  check pin_order make eco-pin-order THREADS="$THREADS"
  check handoff make eco-handoff THREADS="$THREADS"
  check handoff_sdc_refuses_bad_ports make handoff-sdc-bad THREADS="$THREADS"
  check pin_order_refuses_bad_list make pin-order-bad THREADS="$THREADS"
}

case "${RELEASE:-1.1}" in
  1.0) release_1_0 ;;
  1.1) release_1_1 ;;
  *) echo "unknown release ${RELEASE}"; exit 2 ;;
esac

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
