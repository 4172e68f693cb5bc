source $::env(FLOW_DIR)/setup.tcl
load_stage 4_cts
set ::clock_tree_built 1
# Port paths keep PORT_MARGIN in hand over their budgets (port_margin in the constraints).
set ::port_margin $::env(PORT_MARGIN)
read_modes [list FUNC_HI $::env(FLOW_SDC) SHIFT $::env(SHIFT_SDC)]
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
file mkdir $level_dir/reports

# GLOBAL ROUTE
global_route -congestion_report_file $level_dir/reports/route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is kept only to
# stop the flow if a rule ever appears. There is no diode cell to repair with.
set antennas [check_antennas]
if {$antennas > 0} {
  error "$antennas nets break antenna rules, and the kit has no diode cell"
}

# DETAILED ROUTE
detailed_route -output_drc $level_dir/reports/route_drc.rpt

# REPAIR ON EXTRACTED WIRES
# The global routes read some scan-input hold paths up to 13 ps better than
# extraction does, so hold is repaired once more on the routed wires. Setup
# keeps 10 ps in hand, because sign-off chose another port reference register
# on face-13 and read a register-bus input 5 ps worse than the flow's report.
source $::env(TOOL_HOOKS)/routing.tcl
repair_on_extracted_wires 10 $::env(HOLD_MARGIN) $platform/rcx_patterns.rules
detailed_route -check_only

save_stage 5_route
