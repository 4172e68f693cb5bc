set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$ram.lef
}
if {[info exists ::env(FACE_LEF)]} {
  read_lef $::env(FACE_LEF)
}
read_def $::env(DEF)

# Standard cells are drawn only where a row is at least about one pixel tall,
# so the picture stays at 0.25 um a pixel.
set options {
  -display_option {Misc/Instances/Names false}
  -display_option {Nets/Power false}
  -display_option {Nets/Ground false}
  -display_option {Instances/Physical/* false}
}
save_image -resolution 0.25 {*}$options $::env(PNG)

# SMALL PICTURE
if {[info exists ::env(SMALL_PNG)]} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  save_image -resolution [expr {max(0.25, $width / $::env(SMALL_WIDTH))}] {*}$options $::env(SMALL_PNG)
}
