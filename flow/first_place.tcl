source $::env(FLOW_DIR)/setup.tcl
load_stage 2_pdn
if {$level eq "crp_top"} {
  source $::env(FLOW_DIR)/top_regions.tcl
} else {
  source $::env(FLOW_DIR)/face_regions.tcl
}

# A quick placement by wire length alone gives the flop positions that the scan
# chains are stitched by.
global_placement -density $::env(PLACE_DENSITY)

save_stage 3_1_first_place
