source $::env(FLOW_DIR)/setup.tcl
load_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_route"}]

# FILL
# Decaps take the larger gaps and plain fillers the rest. Both have only
# supply pins, so the routed signal wires stay as they are.
set fillers {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fillers DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# CHECKS
# The route stage's own report is written after its first pass, which its
# repair on extracted wires routes again, so the markers are counted here.
detailed_route -check_only -output_drc $level_dir/reports/final_drc.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 6_final
write_verilog $level_dir/6_final.v

# The parasitics of record are extracted from the DEF in a stage of their own (flow/extract.tcl).
