set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner [lindex $corners 0]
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

# Stages that repair hold load the slow and the fast corner together.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
proc read_corner_liberty {name path} {
  lappend ::corner_libraries($name) $path
  if {[llength $::corners] > 1} {
    read_liberty -corner $name $path
  } else {
    read_liberty $path
  }
}
foreach name $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_corner_liberty $name [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${name}_nldm_*]] 0]
    }
  }
  # The memories have a typical view only, which serves every corner.
  foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_corner_liberty $name $platform/lib/NLDM/$ram.lib
  }
  if {$level eq "crp_top"} {
    read_corner_liberty $name $::env(FACE_LIB_$name)
  }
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

# Several modes in one session: the first mode takes the scenes of the
# corners, each further one gets a scene MODE_CORNER. A mode's scenes must
# stand before its constraints are read, so that the port budgets find the
# clock arrivals of that mode.
proc read_modes {modes} {
  set first 1
  foreach {mode path} $modes {
    if {$first} {
      read_sdc -mode $mode $path
      set first 0
    } else {
      set_mode $mode
      foreach name $::corners {
        define_scene ${mode}_$name -mode $mode -liberty $::corner_libraries($name)
      }
      read_sdc -mode $mode $path
    }
  }
  source $::platform/setRC.tcl
}

