source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/floorplan_util.tcl

read_verilog $::env(NETLIST)
link_design crp_face
set block [ord::get_db_block]

# OUTLINE
# The core stands 1.08 um (four rows) inside the die, so that supply straps end
# short of the pins on the die edge.
set die_width 128.088
set die_height 312.12
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# MACROS
# Four columns of macros in three bands. The outer columns stand flush with the
# core edge, the inner two back to back, so every pin edge faces one of the two
# channels between them. Band bottoms sit on multiples of 0.048 um to put the
# macro pins on M4 tracks.
set ram_width 16.72
set ram_height 84.0
set channel [expr {($core_x1 - $core_x0 - 4 * $ram_width) / 2.0}]
set column_x [list $core_x0 \
  [on_site [expr {$core_x0 + $ram_width + $channel}]]]
lappend column_x [format %.3f [expr {[lindex $column_x 1] + $ram_width}]]
lappend column_x [on_site [expr {$core_x1 - $ram_width}]]
set column_orient {MY R0 MY R0}

set south_strip 16.2
set gradient_strip 10.56
set linebuf_y [on_step [expr {$core_y0 + $south_strip}] 0.048]
set hist_low_y [on_step [expr {$linebuf_y + $ram_height + $gradient_strip}] 0.048]
# The two histogram bands stand 0.48 um apart. Abutted, the M4 pin shapes of
# the macros meet at their corners and break the M4 spacing rule.
set band_gap 0.48
set hist_high_y [expr {$hist_low_y + $ram_height + $band_gap}]
set north_strip [expr {$core_y1 - $hist_high_y - $ram_height}]
puts [format "bands at y %.3f, %.3f and %.3f um, north strip %.3f um" $linebuf_y $hist_low_y $hist_high_y $north_strip]

proc place_band {names y} {
  if {[llength $names] != 4} {
    error "band at $y um wants 4 macros, found [llength $names]: $names"
  }
  foreach name $names x $::column_x orient $::column_orient {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  }
}

proc grid_macros {grid} {
  return [macros_like "grid\\\[?$grid\\\]?\\."]
}
place_band [macros_like {u_linebuf\.}] $linebuf_y
place_band [concat [grid_macros 0] [grid_macros 1]] $hist_low_y
place_band [concat [grid_macros 2] [grid_macros 3]] $hist_high_y

set placed_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "macro [$inst getName] has no slot in the floorplan"
    }
    incr placed_macros
  }
}
puts "placed $placed_macros macros"

# ROWS AND TAPS
set halo 1.08
tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PIN EDGE BLOCKAGES
# A soft blockage keeps global placement out of a strip in front of every
# macro pin edge, so that the pin escapes route and the hold buffers on the
# memory inputs find room there later. It starts one endcap past the row ends.
set strip 3.0
set endcap 0.54
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set near [expr {$x1 + $halo + $endcap}]
    set region [list $near $y0 [expr {$near + $strip}] $y1]
  } else {
    set near [expr {$x0 - $halo - $endcap}]
    set region [list [expr {$near - $strip}] $y0 $near $y1]
  }
  create_blockage -region $region -soft
}

# PINS
set south [face_south_pins $::env(HUB_PINS)]
spread_pins $south bottom M5 [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}]

set north {}
foreach pattern {res_valid res_kind* res_grid* res_col* res_row* res_cell* \
                 core_rst_n scan_mode scan_en \
                 reg_valid reg_write reg_addr* reg_wdata* reg_ack reg_rdata*} {
  lappend north {*}[port_bits $pattern]
}
spread_pins $north top M5 [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}]

# Scan pins stand beside the south and north strips, where no macro blocks M4
# at the edge. Chains 0 to 3 start and end in the south, 4 to 7 in the north.
set south_y0 [expr {$core_y0 + 2.0}]
set south_y1 [expr {$linebuf_y - 3.0}]
set north_y0 [expr {$hist_high_y + $ram_height + 4.0}]
set north_y1 [expr {$core_y1 - 2.0}]
foreach {edge pattern} {left scan_in right scan_out} {
  set bits [port_bits $pattern*]
  spread_pins [lrange $bits 0 3] $edge M4 $south_y0 $south_y1
  spread_pins [lrange $bits 4 7] $edge M4 $north_y0 $north_y1
}

foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} {
    error "port [$term getName] has no edge in the floorplan"
  }
}

save_stage 1_floorplan
