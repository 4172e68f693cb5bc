set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$ram.lef
}
if {$level eq "crp_top"} {
  read_lef $::env(FACE_LEF)
}

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
# The memories have a typical view only, which serves every corner.
foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$ram.lib
}
if {$level eq "crp_top"} {
  read_liberty $::env(FACE_LIB_$corner)
}

# STAGE DATABASES
proc load_stage {name} {
  read_db $::level_dir/$name.odb
  set_layers
}

proc set_layers {} {
  set top $::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal M2-$top -clock M4-$top
}

proc save_stage {name} {
  write_db $::level_dir/$name.odb
  write_def $::level_dir/$name.def
}

proc read_mode_sdc {path} {
  read_sdc $path
  source $::platform/setRC.tcl
}
