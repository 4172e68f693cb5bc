# REGIONS
# Each face's slice of the top (relay and result registers, close and region
# logic) is held to the north strip above that face, widened by half a channel
# on either side, and the command decoder, register file, sorter and box output
# to the east column, with the stream logic at its south end. Only registers and macros keep their RTL names after
# synthesis, so the logic is found by its wiring: a cell joins a region when
# every register or memory that it feeds through logic lies in that region.
# Cells that feed several regions stay free.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 1.08]

proc region_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_face\[?([0-9]+)\]?\.relay_entry_} $name -> n]} {
    return $::relay_region($n)
  }
  if {[regexp {^g_face\[?([0-9]+)\]?\.midway_} $name -> n]} {
    return $::midway_region($n)
  }
  if {[regexp {^g_face\[?([0-9]+)\]?\.} $name -> n]} {
    return $n
  }
  if {[regexp {^u_(cmd|box_out|core_reset|core_root)\.} $name]} {
    return stream
  }
  if {[regexp {^u_(regs|sorter)\.} $name]} {
    return east
  }
  return ""
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# BOXES
set faces {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "crp_face"} {
    lappend faces [list $inst [[$inst getBBox] xMin]]
  }
}
set faces [lsort -integer -index 1 $faces]
set channel [expr {[[[lindex $faces 1 0] getBBox] xMin] - [[[lindex $faces 0 0] getBBox] xMax]}]

for {set n 0} {$n < [llength $faces]} {incr n} {
  set box [[lindex $faces $n 0] getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - $channel / 2)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $channel / 2)}]
  set boxes($n) [list $x0 [expr {[$box yMax] + $halo}] $x1 [$core yMax]]
}
# The stream ports stand at the south end of the east column. Their decoder
# input side, box output and core reset take its lowest 80 um, because with
# the clock tree in place the port paths lose about 60 ps to the derates over
# its latency and cannot also cross the column.
set stream_top [expr {[$core yMin] + [ord::microns_to_dbu 80.0]}]
set boxes(stream) [list [lindex $boxes(3) 2] [$core yMin] [$core xMax] $stream_top]
set boxes(east) [list [lindex $boxes(3) 2] $stream_top [$core xMax] [$core yMax]]


# RELAYS
# A face's relay of the table read stays out of that face's region and goes to
# the region that holds the midpoint of the way from its region memory, along
# the north strip and down the east column, to the middle of the column. The
# relay then splits that wire, and its repeaters, about in half.
proc box_holding {x y} {
  foreach name [array names ::boxes] {
    lassign $::boxes($name) x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  error "no region holds ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

# The region that holds the midpoint of the way from a point in the north
# strip, east along the strip and down the east column, to a point in it.
proc midway_box {source_x source_y sink_x sink_y} {
  set half [expr {(abs($sink_x - $source_x) + abs($source_y - $sink_y)) / 2}]
  if {$half <= $sink_x - $source_x} {
    set mid_x [expr {$source_x + $half}]
    set mid_y $source_y
  } else {
    set mid_x $sink_x
    set mid_y [expr {$source_y - ($half - ($sink_x - $source_x))}]
  }
  return [list [box_holding $mid_x $mid_y] $mid_x $mid_y]
}

lassign $boxes(east) x0 y0 x1 y1
set sink_x [expr {($x0 + $x1) / 2}]
set sink_y [expr {($y0 + $y1) / 2}]
for {set n 0} {$n < [llength $faces]} {incr n} {
  set memory [$block findInst "g_face\\\[$n\\\].u_region.u_sram.u_macro"]
  if {$memory eq "NULL"} {
    set memory [$block findInst "g_face\[$n\].u_region.u_sram.u_macro"]
  }
  if {$memory eq "NULL"} {
    error "face $n has no region memory"
  }
  set source_x [[$memory getBBox] xMin]
  set source_y [expr {([lindex $boxes($n) 1] + [lindex $boxes($n) 3]) / 2}]
  lassign [midway_box $source_x $source_y $sink_x $sink_y] relay_region($n) mid_x mid_y
  puts [format "relay of face %d: midpoint (%.1f, %.1f) um in region_%s" $n \
    [ord::dbu_to_microns $mid_x] [ord::dbu_to_microns $mid_y] $relay_region($n)]
}

# REGISTER BUS RELAY
# The midway stage of a face's register bus goes to the region that holds the
# midpoint of the way from the middle of the face's region to the middle of
# the stream region, which holds the decoder.
lassign $boxes(stream) x0 y0 x1 y1
set decoder_x [expr {($x0 + $x1) / 2}]
set decoder_y [expr {($y0 + $y1) / 2}]
for {set n 0} {$n < [llength $faces]} {incr n} {
  lassign $boxes($n) x0 y0 x1 y1
  lassign [midway_box [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $decoder_x $decoder_y] \
    midway_region($n) mid_x mid_y
  puts [format "register bus of face %d: midpoint (%.1f, %.1f) um in region_%s" $n \
    [ord::dbu_to_microns $mid_x] [ord::dbu_to_microns $mid_y] $midway_region($n)]
}

# LOGIC AFTER THE EAST COLUMN
# The box output's data comes from the sorter's 32-way read of its kept boxes.
# Drawn into the stream region with the box output, that read brought about
# 2,500 nets across the region's top edge, more than the 38 um column has
# tracks for, so logic that the east column's registers drive stays east.
array set east_driven {}
set front {}
foreach inst [$block getInsts] {
  if {[is_sequential $inst] && [region_of [$inst getName]] eq "east"} {
    lappend front $inst
  }
}
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} { continue }
        set sink [$load getInst]
        if {[is_sequential $sink] || [info exists east_driven([$sink getName])]} { continue }
        set east_driven([$sink getName]) 1
        lappend next $sink
      }
    }
  }
  set front $next
}

# LOGIC BEHIND THE REGISTERS
# owner(cell) is the one region that the cell feeds, or "shared".
array set owner {}
set front {}
foreach inst [$block getInsts] {
  if {![is_sequential $inst]} { continue }
  set n [region_of [$inst getName]]
  if {$n ne ""} { lappend front [list $inst $n] }
}
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item inst n
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} { continue }
        set source [$driver getInst]
        if {[is_sequential $source]} { continue }
        set key [$source getName]
        set label $n
        if {$n eq "stream" && [info exists east_driven($key)]} {
          set label east
        }
        if {![info exists owner($key)]} {
          set owner($key) $label
          lappend next [list $source $label]
        } elseif {$owner($key) ne $label && $owner($key) ne "shared"} {
          set owner($key) shared
          lappend next [list $source shared]
        }
      }
    }
  }
  set front $next
}

foreach name [array names boxes] {
  set region [odb::dbRegion_create $block "region_$name"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$boxes($name)
  set region_group($name) [odb::dbGroup_create $region "region_$name"]
  set registers($name) 0
  set logic($name) 0
}

set shared 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} { continue }
  set name [region_of [$inst getName]]
  if {$name ne "" && [is_sequential $inst]} {
    $region_group($name) addInst $inst
    incr registers($name)
  } elseif {[info exists owner([$inst getName])]} {
    set name $owner([$inst getName])
    if {$name eq "shared"} {
      incr shared
    } else {
      $region_group($name) addInst $inst
      incr logic($name)
    }
  }
}
foreach name [lsort [array names boxes]] {
  lassign $boxes($name) x0 y0 x1 y1
  puts [format "region_%s: x %.3f to %.3f, y %.3f to %.3f um, %d registers, %d logic cells" $name \
          [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] \
          [ord::dbu_to_microns $y1] $registers($name) $logic($name)]
}
puts "$shared logic cells feed several regions and stay free"
