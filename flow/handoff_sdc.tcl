source $::env(FLOW_DIR)/setup.tcl
load_stage 6_final

# MODE CONSTRAINTS
# The project's constraints source procs of their own and loop over faces and clocks. The hand-off copy is written
# back resolved, so that it reads alone, against the routed netlist.
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(OUT)
