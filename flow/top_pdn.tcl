source $::env(FLOW_DIR)/setup.tcl
load_stage 1_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps serve the top's own rows, as in the faces. M7
# straps cross the faces to reach their M6 supply pins, and M8 and M9 carry the
# supply over the whole die. The faces draw about 400 mW through the M7
# straps, so these stand every 10.8 um although M7 is the only signal layer
# over the faces: at 21.6 um the drop in the middle of a face was 2.7%. The 16
# memories of the north strip draw most of the top's own power, so M8 runs at
# 10.8 um and M9 at 21.6 um, and each M7 strap is fed every 10.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from M6 up and between M8 and M9 need wider cut pitches than pdngen
# picks, or the V6 spacing and the M9 wire rules fail at sign-off.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# FACE GRIDS
# A face brings its supply as M6 straps; the core M7 straps over it join them.
define_pdn_grid -name faces -voltage_domains CORE -macro -cells {crp_face}
add_pdn_connect -grid faces -layers {M6 M7} -cut_pitch 0.078

# MEMORY GRIDS
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -halo 0.54
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
