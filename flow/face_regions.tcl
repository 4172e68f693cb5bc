# CLOCK MUX REGION
# The glitch-free mux, its enable flops and its status synchronizer are held
# to the west end of the south strip, beside the camera clock pins. Left free,
# global placement pulls them north to the register slave that drives the
# select, and both camera clocks then cross the face twice before they reach
# the pixel capture in the south strip.
# The region fills the south strip up to the row cut below the lowest macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set lowest [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
  }
}
set box [list [$core xMin] [$core yMin] \
  [expr {[$core xMin] + [ord::microns_to_dbu 14.0]}] [expr {min([$core yMin] + [ord::microns_to_dbu 16.0], $lowest - [ord::microns_to_dbu 1.08])}]]

set region [odb::dbRegion_create $block region_clock_mux]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$box
set group [odb::dbGroup_create $region region_clock_mux]

set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clk_mux\.} [string map {\\ {}} [$inst getName]]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no cell of u_clk_mux found for the clock mux region"
}
puts [format "region_clock_mux: x %.3f to %.3f, y %.3f to %.3f um, %d cells" \
        {*}[lmap v [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] {ord::dbu_to_microns $v}] $members]
