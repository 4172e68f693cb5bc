# ROUTER COMMANDS OF ITS OWN
# Trial route of a copy of the placed design, for its congestion summary.
proc trial_route {report_file} {
  return [check_routability -allow_congestion -report_file $report_file]
}

# Setup and hold repair on extracted wires of a routed design.
proc repair_on_extracted_wires {setup_margin hold_margin rules_file} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules_file]
}
