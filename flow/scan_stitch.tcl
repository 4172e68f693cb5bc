source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_trace.tcl
load_stage 3_1_first_place
set block [ord::get_db_block]
set scan_clock_port $::env(SCAN_CLOCK_PORT)
set chains 8
set column_width 5.0

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Remove a buffer or tie chain that no longer drives anything.
proc prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} { return }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} { return }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] > 1 || [is_register $inst]} { return }
    set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    set net $next
  }
}

# Move a pin of an instance, or a port, from its present net to another one.
proc attach_iterm {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} { return }
  if {$old ne "NULL"} {
    $iterm disconnect
    prune $old
  }
  $iterm connect $net
}

proc attach_port {name net} {
  set term [$::block findBTerm $name]
  set old [$term getNet]
  if {$old eq $net} { return }
  $term disconnect
  if {$old ne "NULL"} { prune $old }
  $term connect $net
}

# FLOPS BY CHAIN
# The scan flops are cut by height into eight slabs of equal count, and chain k
# takes slab k from the south.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
for {set k 0} {$k < $chains} {incr k} {
  set first [expr {$k * $total / $chains}]
  set last [expr {($k + 1) * $total / $chains - 1}]
  set slab($k) [lrange $flops $first $last]
}

# ORDER WITHIN A CHAIN
# A chain takes the tree of the scan clock port first. Within a tree the
# rising-edge flops come first and the falling-edge ones after them, so that
# every chain starts on a rising edge, which is what the lockup latch ahead of
# it at the top expects.
#
# Each group is walked in columns 5 um wide, up and down in turn, from the side
# where the chain enters. Where it also leaves on that side, as at the top, the
# walk goes out through the north half of the slab and back through the south
# half, so that no scan net crosses the die and pulls its flop away from its
# logic in placement.
proc walk_columns {members east_first} {
  set width [ord::microns_to_dbu $::column_width]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {$x / $width}]
    if {$east_first} { set column [expr {-$column}] }
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $inst $column $along]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

proc walk {members east_first turn} {
  if {!$turn} {
    return [walk_columns $members $east_first]
  }
  set by_height [lsort -integer -index 2 $members]
  set half [expr {[llength $by_height] / 2}]
  set south [lrange $by_height 0 [expr {$half - 1}]]
  set north [lrange $by_height $half end]
  return [concat [walk_columns $north $east_first] [walk_columns $south [expr {!$east_first}]]]
}

proc chain_order {members east_first turn} {
  array set groups {}
  foreach member $members {
    set inst [lindex $member 0]
    set tree [lindex [clock_root [[$inst findITerm CLK] getNet]] 0]
    lappend groups([list $tree [capture_edge $inst]]) $member
  }
  set keys {}
  foreach key [array names groups] {
    lassign $key tree edge
    lappend keys [list [expr {$tree eq $::scan_clock_port ? 0 : 1}] $tree $edge]
  }
  set sequence {}
  foreach key [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 -integer $keys]]] {
    lassign $key rank tree edge
    lappend sequence [list $tree $edge [walk $groups([list $tree $edge]) $east_first $turn]]
  }

  # Other trees go into the middle of the first tree's rising group, so that a
  # chain enters and leaves the level on the scan clock port's tree, and the
  # views time the scan ports against that clock alone.
  lassign [lindex $sequence 0] tree edge members
  set others {}
  foreach group [lrange $sequence 1 end] {
    if {[lindex $group 0] ne $tree} { lappend others $group }
  }
  if {$edge == 0 && [llength $members] > 1 && [llength $others]} {
    set half [expr {[llength $members] / 2}]
    set head [list $tree 0 [lrange $members 0 [expr {$half - 1}]]]
    set tail [list $tree 0 [lrange $members $half end]]
    set rest {}
    foreach group [lrange $sequence 1 end] {
      if {[lindex $group 0] eq $tree} { lappend rest $group }
    }
    set sequence [concat [list $head] $others [list $tail] $rest]
  }
  return $sequence
}

# LOCKUP LATCHES
# A latch after the launching flop holds the bit for the phase after its edge,
# so the next flop, on another tree or on the falling edge, cannot take the new
# bit too early. The latch takes its clock from the launching flop: DLLx1 after
# a rising-edge flop, DHLx1 after a falling-edge one. At the top the launching
# clock of a face is its core_clk pin.
set latch_count 0
proc lockup {clock_net rising vt chain in_net} {
  set kind [expr {$rising ? "DLLx1" : "DHLx1"}]
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$vt]
  set latch [odb::dbInst_create $::block $master "scan_lockup_${chain}_$::latch_count"]
  incr ::latch_count
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $in_net
  return $latch
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc vt_of {inst} {
  return [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}]
}

# STITCH
# A link is the pair {instance pin} that drives the next scan input, with an
# empty instance for a port.
proc link_net {link name} {
  lassign $link driver pin
  if {$driver eq ""} {
    set term [$::block findBTerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
      set net [new_net $name]
      $term connect $net
    }
    return $net
  }
  set out [$driver findITerm $pin]
  set net [$out getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $out connect $net
  }
  return $net
}

proc link_x {link} {
  lassign $link driver pin
  if {$driver eq ""} {
    set box [[lindex [[$::block findBTerm $pin] getBPins] 0] getBBox]
  } else {
    set box [$driver getBBox]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# At the top every chain first runs through the faces, west to east, with a
# lockup latch after each face.
set faces {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "crp_face"} {
    lappend faces [list $inst [lindex [center $inst] 0]]
  }
}
set faces [lsort -integer -index 1 $faces]

set report_lines {}
for {set k 0} {$k < $chains} {incr k} {
  set link [list "" "scan_in\[$k\]"]
  set latches 0
  foreach face $faces {
    set face [lindex $face 0]
    attach_iterm [$face findITerm "scan_in\[$k\]"] [link_net $link "scan_${k}_[$face getName]"]

    # The RTL joins the last face's chain ends to the ports, which the top's own flops take over below. That net is
    # freed from the port and renamed now, because a net that keeps a port's name without the port reads as a second
    # driver of the port in the Verilog written from the layout.
    set face_net [[$face findITerm "scan_out\[$k\]"] getNet]
    if {$face_net ne "NULL" && [llength [$face_net getBTerms]] > 0} {
      foreach term [$face_net getBTerms] {
        $term disconnect
      }
      $face_net rename "scan_${k}_[$face getName]_out"
    }
    set out [link_net [list $face "scan_out\[$k\]"] "scan_${k}_[$face getName]_out"]
    set pin [[$face findITerm "scan_out\[$k\]"] getBBox]
    set latch [lockup [[$face findITerm core_clk] getNet] 1 R $k $out]
    place_at $latch [$pin xMax] [$pin yMin]
    set link [list $latch Q]
    incr latches
  }

  # Which sides the chain enters and leaves by, against the middle of the die.
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set entry_east [expr {[link_x $link] > $middle}]
  set exit_east [expr {[link_x [list "" "scan_out\[$k\]"]] > $middle}]

  set length 0
  set previous ""
  set first_edge ""
  foreach group [chain_order $slab($k) $entry_east [expr {$entry_east == $exit_east}]] {
    lassign $group tree edge members
    if {$first_edge eq ""} { set first_edge $edge }
    foreach inst $members {
      if {$previous ne "" && ($tree ne $previous_tree || ($previous_edge == 0 && $edge == 1))} {
        set rising [regexp {^SDFH} [[$previous getMaster] getName]]
        set latch [lockup [[$previous findITerm CLK] getNet] $rising [vt_of $previous] $k \
                     [link_net $link "scan_${k}_$length"]]
        place_at $latch {*}[center $previous]
        set link [list $latch Q]
        incr latches
      }
      attach_iterm [$inst findITerm SI] [link_net $link "scan_${k}_$length"]
      set link [list $inst QN]
      set previous $inst
      set previous_tree $tree
      set previous_edge $edge
      incr length
    }
  }

  attach_port "scan_out\[$k\]" [link_net $link "scan_${k}_out"]
  set line "chain $k: [llength $faces] faces, $length flops, $latches lockup latches"
  if {$first_edge == 1} {
    append line ", starts on a falling edge"
  }
  lappend report_lines $line
}

file mkdir $level_dir/reports
set report [open $level_dir/reports/scan_stitch.txt w]
puts $report [join $report_lines "\n"]
close $report
puts [join $report_lines "\n"]

save_stage 3_2_scan_stitch
