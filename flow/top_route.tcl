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
# No electrical repair here. On the top's global routes it found one slew miss
# but buffered about 11,000 nets into or over the faces to sharpen their edges,
# which took setup from -118 to -273 ps. Setup repair alone is run, and hold
# waits for the extracted wires, as at the tree.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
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
# Hold is repaired here alone. Sign-off read the register bus to face 0 18 ps
# worse than this extraction, so setup is repaired with 20 ps in hand, and it
# read the lockup latches after the faces up to 16 ps worse at FF, so hold
# takes the margin that the flow sets for this stage (20 ps at the top).
source $::env(TOOL_HOOKS)/routing.tcl
repair_on_extracted_wires 20 $::env(HOLD_MARGIN) $platform/rcx_patterns.rules
detailed_route -check_only

save_stage 5_route
