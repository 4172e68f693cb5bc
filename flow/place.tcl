source $::env(FLOW_DIR)/setup.tcl
load_stage 3_2_scan_stitch
read_mode_sdc $::env(FLOW_SDC)

# Clock nets are estimated on M5, where the tree will be routed. The
# platform's clock value is over twice M5's resistance and would make the
# enables of the clock gates look late.
set_wire_rc -clock -layer M5

# Repair keeps off weak drives, which crowd the pins, and off scan flops and
# clock gates, which only the scan scripts put in. SLVT is open to repair,
# because without it the gradient adders stop at about 0 ps. The share it
# reaches is counted in the placement reports.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# GLOBAL PLACEMENT
# Regions guide global placement only. Placement and legalization keep every
# other cell out of them, so they are removed before repair, whose buffers on
# the long east-west nets must stand in the north strip. For the same reason
# the placer inserts no buffers of its own while they stand.
set block [ord::get_db_block]
set guided [llength [$block getRegions]]
if {$guided} {
  global_placement -timing_driven -skip_initial_place -keep_resize_below_overflow 0 \
    -density $::env(PLACE_DENSITY)
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
} else {
  global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)
}

# A few cells are left over the hard blocks when global placement stops.
# Legalizing them here, ahead of repair, lets repair time the places they end in.
detailed_placement

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that no port pin drives or
# is driven by logic. Clock ports and the ports under case analysis are left
# out (scan_en gets its tree from the repair below).
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# scan_en reaches every flop straight from its port after the swap, and gets
# its buffer tree here.
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_R/H
estimate_parasitics -placement
source $::env(TOOL_HOOKS)/repair.tcl
repair_to_limits
repair_design

# TIMING REPAIR
# The margin is kept for the clock tree, whose skew the ideal clocks here do not see.
repair_timing -setup -setup_margin 20

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 3_place
