source $::env(FLOW_DIR)/setup.tcl
load_stage 3_2_scan_stitch
read_mode_sdc $::env(FLOW_SDC)

# Repair keeps off weak drives, which crowd the pins, and off scan flops and
# clock gates, which only the scan scripts put in. SLVT stays as synthesis left
# it, to hold its share.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

# ELECTRICAL REPAIR
# scan_en reaches every flop straight from its port after the swap, and gets
# its buffer tree here.
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_R/H
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 3_place
