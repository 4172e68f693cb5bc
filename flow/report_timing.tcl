source $::env(FLOW_DIR)/setup.tcl
set stage $::env(STAGE)
load_stage $stage
set ::clock_tree_built 1
# The routed top's port budgets count from the registers that its extracted
# wires give, as in sign-off, and every mode's clocks are then set here.
if {[info exists ::env(PORTS)]} {
  source $::env(FLOW_DIR)/ports.tcl
  read_port_references $::env(PORTS) [expr {[info exists ::env(PORTS_MIN)] ? $::env(PORTS_MIN) : {}}]
}
read_modes [list FUNC_HI $::env(FLOW_SDC) FUNC_LO $::env(FUNC_LO_SDC) SHIFT $::env(SHIFT_SDC)]
foreach mode {FUNC_HI FUNC_LO SHIFT} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
switch $::env(PARASITICS) {
  placement { set_wire_rc -clock -layer M5; estimate_parasitics -placement }
  extracted { read_spef $level_dir/$stage.spef }
}

file mkdir $level_dir/reports
sta::redirect_file_begin $level_dir/reports/${stage}_timing.txt
puts "stage $stage, $::env(PARASITICS) parasitics, propagated clocks"
report_design_area

# SLACK BY SCENE
puts [format "\n%-12s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene [get_scenes] {
  puts [format "%-12s %10.1f %12.1f %10.1f %12.1f" [get_name $scene] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# CLOCK TREES
foreach scene [get_scenes] {
  puts "\nscene [get_name $scene]"
  report_clock_latency -scenes $scene -digits 1
  report_clock_skew -scenes $scene -digits 1
  report_clock_skew -hold -scenes $scene -digits 1
}

# WORST PATHS
foreach scene [get_scenes] {
  puts "\nscene [get_name $scene]"
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format end -digits 1
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
sta::redirect_file_end
