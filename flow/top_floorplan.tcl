source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/floorplan_util.tcl

read_verilog $::env(NETLIST)
link_design crp_top
set block [ord::get_db_block]

# FACES
# The four faces stand in a row on the south margin, u_face0 in the west. Face
# origins lie on multiples of 0.432 um in x (sites and M5 tracks) and of 2.16 um
# in y (rows and M4 tracks), so that the face pins meet the top tracks.
set faces {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "crp_face"} {
    lappend faces [$inst getName]
  }
}
set faces [lsort -dictionary $faces]
if {[llength $faces] != 4} {
  error "the top holds [llength $faces] faces, not 4"
}
set face_master [[$block findInst [lindex $faces 0]] getMaster]
set face_width [ord::dbu_to_microns [$face_master getWidth]]
set face_height [ord::dbu_to_microns [$face_master getHeight]]
set pitch [format %.3f [expr {round(($face_width + 10.0) / 0.432) * 0.432}]]

# OUTLINE
# The die is the west margin, four faces and three channels, and the east
# column in width, and the south margin, a face and the north strip in height,
# in whole sites and rows. The core stands 1.08 um (four rows) inside the die.
# The north strip's memories stand flush with its top, and the rest of it is
# the only east-west corridor, since faces block M1 to M6. At 45.36 um that
# corridor did not route with the register bus's midway stage.
set margin 1.08
set west_margin 4.32
set south_margin 8.64
set east_column 38.664
set north_strip 48.6
set die_width [expr {ceil(($west_margin + 3 * $pitch + $face_width + $east_column + $margin) / 0.054 - 1e-6) * 0.054}]
set die_height [expr {ceil(($south_margin + $face_height + $north_strip + $margin) / 0.27 - 1e-6) * 0.27}]
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set index 0
foreach name $faces {
  set x [format %.3f [expr {$west_margin + $index * $pitch}]]
  place_macro -macro_name $name -location [list $x $south_margin] -orientation R0 -exact
  set face_x($index) $x
  incr index
}
set faces_east [expr {$face_x(3) + $face_width}]
puts [format "die %.3f x %.3f um, faces at %.3f um pitch, channels %.3f um, east column %.3f um" \
        $die_width $die_height $pitch [expr {$pitch - $face_width}] [expr {$core_x1 - $faces_east}]]

# NORTH STRIP MACROS
# Each face's three close memories and its region memory stand flush with the
# north edge of the core, directly above the face, in two pairs that face each
# other across a channel of 20 um: close 0 and 1, then close 2 and region.
# Bottoms sit on multiples of 0.048 um to put the memory pins on M4 tracks.
set ram_width 16.72
set pair_channel 20.0
set gap [expr {($face_width - 4 * $ram_width - 2 * $pair_channel) / 3.0}]
set offsets [list $gap [expr {$gap + $ram_width + $pair_channel}]]
lappend offsets [expr {[lindex $offsets 1] + $ram_width + $gap}]
lappend offsets [expr {[lindex $offsets 2] + $ram_width + $pair_channel}]
set orients {MY R0 MY R0}

for {set face 0} {$face < 4} {incr face} {
  set close [macros_like "face\\\[?$face\\\]?\\.u_close\\."]
  set region [macros_like "face\\\[?$face\\\]?\\.u_region\\."]
  if {[llength $close] != 3 || [llength $region] != 1} {
    error "face $face has [llength $close] close and [llength $region] region memories"
  }
  foreach name [concat $close $region] offset $offsets orient $orients {
    set height [ord::dbu_to_microns [[[$block findInst $name] getMaster] getHeight]]
    set x [on_site [expr {$face_x($face) + $offset}]]
    set y [on_step [expr {$core_y1 - $height}] 0.048]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "macro [$inst getName] has no slot in the floorplan"
  }
}

# ROWS AND TAPS
# Row pieces under 14 um wide, in the face channels and west of face 0, are
# dropped: they would get no taps. The channels carry wires only.
set halo 1.08
tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo -row_min_width 14 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
# Every pin is on the south edge in the order of the hub list. A face's pixel
# pins stand exactly below the face's own pins, and the rest are spread over
# the south end of the east column.
set stream [open $::env(HUB_PINS)]
set hub {}
foreach line [split [read $stream] "\n"] {
  set line [lindex [regexp -inline {\S+} $line] 0]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend hub $line
  }
}
close $stream

set rest {}
foreach name $hub {
  if {[regexp {^(pclk_hi|pclk_lo|pix)([0-3])(_.*)?$} $name -> head face tail]} {
    set face_inst [$block findInst [lindex $faces $face]]
    set pin [[$face_inst findITerm "$head$tail"] getBBox]
    set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  } else {
    lappend rest $name
  }
}
spread_pins $rest bottom M5 [expr {$faces_east + 2.0}] [expr {$core_x1 - 1.0}]

foreach term [$block getBTerms] {
  if {[lsearch -exact $hub [$term getName]] < 0} {
    error "port [$term getName] is not in the hub pin list"
  }
}

save_stage 1_floorplan
