source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place

# VIEW CONSTRAINTS
# Only the port clocks, so that the top pays drivers, derates and the choice of
# camera clock once, in its own constraints.
read_sdc $::env(VIEWS_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_properties

# VIEWS
# Each corner is written in a session of its own, because with several corners
# loaded the fast view takes the slow clock-to-output.
write_timing_model -library_name crp_face_$corner $level_dir/crp_face_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/crp_face.lef
}
