source $::env(FLOW_DIR)/setup.tcl
load_stage 6_final

# VIEW CONSTRAINTS
# Only the port clocks, so that the level above pays drivers, derates and the choice of camera clock once, in its
# own constraints. The arcs carry the latency of the routed trees.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $level_dir/6_final.spef
report_clock_properties

# VIEWS
# Each corner is written in a session of its own, because with several corners
# loaded the fast view takes the slow clock-to-output.
write_timing_model -library_name ${level}_$corner $level_dir/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
