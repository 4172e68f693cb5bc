source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place
read_mode_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set block [ord::get_db_block]
set db [ord::get_db]
set clock_cells {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set trunk_insts {}

# The trunk is built of inverters, whose delay at SS is about half that of a
# buffer of the same drive. A tap is an inverter or a buffer, whichever brings
# the clock back to its own polarity, and the pads are buffers.
set stage_cell INVx11_ASAP7_75t_SL
set tap_cells {0 BUFx12f_ASAP7_75t_SL 1 INVx11_ASAP7_75t_SL}
set pad_cell BUFx4f_ASAP7_75t_SL
set trunk_step 75.0

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] has no driver"
}

# A trunk cell at a given place, fed from a net; returns its output net, whose
# polarity is kept in inverted().
proc trunk_cell {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::trunk_insts $inst
  set ::inverted([$net getName]) [expr {$::inverted([$input getName]) ^ [string match INV* $master]}]
  return $net
}

proc trunk_stage {name x y input} {
  return [trunk_cell $name $::stage_cell $x $y $input]
}

proc trunk_tap {name x y input} {
  return [trunk_cell $name [dict get $::tap_cells $::inverted([$input getName])] $x $y $input]
}

# ROOT
# The root mux and its select inverter stand at the core_clk pin. Every load
# of the root net is taken off and hung on the trunk below.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {[microns [$pin_box xMin]] - 3.0}]
set row_y 1.08
set mux [$block findInst u_core_root.u_mux]
$mux setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $row_y]

# The root mux starts every clock path of the block. At a stream port the path
# counts from the reference register's clock with no common part, so the
# derates act on the whole insertion there, the mux's 79 ps at SS in the RTL's
# RVT cell among it. The SLVT cell of the same footprint takes about half.
if {![$mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]]} {
  error "the root mux can't take AO22x2_ASAP7_75t_SL"
}
[$block findInst u_core_root.u_select_inv] setLocation [ord::microns_to_dbu [expr {$root_x - 2.0}]] \
  [ord::microns_to_dbu $row_y]
set root_net [[$mux findITerm Y] getNet]
set inverted([$root_net getName]) 0

# Every memory is clocked through a gate of its own, which is taken off at its
# CLK pin.
set face_pins {}
set memory_clocks {}
set registers {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} { continue }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "crp_face"} {
    lappend face_pins $iterm
  } elseif {[$master isBlock]} {
    error "[$inst getName] is clocked from the root, not by a clock gate of its own"
  } elseif {[string match ICG* [$master getName]]} {
    set loads [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      error "the clock gate [$inst getName] drives other than one memory"
    }
    lappend memory_clocks [lindex $loads 0] $iterm
  } else {
    lappend registers $iterm
  }
}
foreach iterm [concat $face_pins $registers] {
  $iterm disconnect
}
foreach {pin gate_clock} $memory_clocks {
  $gate_clock disconnect
}
set face_pins [lsort -command {apply {{a b} {
  string compare -nocase [[$a getInst] getName] [[$b getInst] getName]
}}} $face_pins]
puts "root net [$root_net getName]: [llength $face_pins] faces, [expr {[llength $memory_clocks] / 2}] memories,\
  [llength $registers] registers and latches"

# SOUTH TRUNK
# The trunk runs west along the south margin in steps of at most 75 um, with a
# node at the x of every face's core_clk pin. Each face gets a tap buffer
# under its pin, fed from its node.
set trunk_y 3.24
set tap_y 5.4
set node_x [list $root_x]
foreach pin [lreverse $face_pins] {
  set x [lindex [pin_xy $pin] 0]
  set last [lindex $node_x end]
  set steps [expr {int(ceil(($last - $x) / $trunk_step))}]
  for {set step 1} {$step < $steps} {incr step} {
    lappend node_x [expr {$last - ($last - $x) * $step / $steps}]
  }
  lappend node_x $x
}
set net $root_net
set index 0
foreach x $node_x {
  set net [trunk_stage clktrunk_south_$index $x $trunk_y $net]
  set south_node([format %.3f $x]) $net
  incr index
}

foreach pin $face_pins {
  set face [[$pin getInst] getName]
  set x [lindex [pin_xy $pin] 0]
  set face_net [trunk_tap clktap_$face $x $tap_y $south_node([format %.3f $x])]
  $pin connect $face_net
  set face_tap($face) [driver_of $face_net]
}

# NORTH BRANCH
# A second line climbs the middle of the east column to the first rows above
# the faces. Every register of the top's own hangs on one tap there, so that
# their clock paths part only inside the tree that the tree builder makes
# below it. With taps of their own for the east column and each face's slice
# of the north strip, the taps had to be padded apart by up to 330 ps, and the
# derates on those pads cost the paths between them up to 60 ps.
set face_box [[[lindex $face_pins end] getInst] getBBox]
set east_x [expr {[microns [$face_box xMax]] + 20.0}]
set north_y [expr {[microns [$face_box yMax]] + 1.35}]
set north_start [expr {$row_y + 2.16}]
set net [trunk_stage clktrunk_north_0 $east_x $north_start $root_net]
set y $north_start
set index 1
while {$north_y - $y > $trunk_step} {
  set y [expr {$y + $trunk_step}]
  set net [trunk_stage clktrunk_north_$index $east_x $y $net]
  incr index
}
set net [trunk_stage clktrunk_north_$index $east_x $north_y $net]
set register_net [trunk_tap clktap_top [expr {$east_x - 4.0}] $north_y $net]

# REGISTERS TO TAPS
# A lockup latch in the south margin comes after the face whose chain it ends,
# and takes that face's tap. Every other register takes the top's tap.
set register_pins {}
foreach iterm $registers {
  set inst [$iterm getInst]
  lassign [pin_xy $iterm] x y
  if {$y < $north_start + 5.0 && [regexp {^scan_lockup_\d+_(\d+)$} [$inst getName] -> step]} {
    $iterm connect [[$face_tap(u_face[expr {$step % 4}]) findITerm Y] getNet]
  } else {
    $iterm connect $register_net
    lappend register_pins $iterm
  }
}
puts "top tap: [llength $register_pins] registers"

global_connect
detailed_placement

# TREE BELOW THE TOP TAP
clock_tree_synthesis -clk_nets [list [$register_net getName]] -buf_list $clock_cells \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# MEMORY CLOCKS
# As in the faces, a memory's clock gate is fed from the net that feeds the
# buffer of the leaf nearest its clock pin, stands beside that pin and is
# swapped for the x8 SLVT gate, so the memory is clocked about one stage ahead
# of its registers.
set gate_cell [$db findMaster ICGx8DC_ASAP7_75t_SL]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^SDF|^DFF} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
foreach {pin gate_clock} $memory_clocks {
  set memory [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent [driver_of [[$nearest findITerm A] getNet]]
  set gate [$gate_clock getInst]
  if {![$gate swapMaster $gate_cell]} { error "[$gate getName] can't take [$gate_cell getName]" }
  $gate_clock connect [[$parent findITerm A] getNet]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "%s on %s, fed from the input of %s, leaf %s %.1f um away" [$memory getName] [$gate getName] \
          [$parent getName] [$nearest getName] [ord::dbu_to_microns $best]]
}
global_connect
detailed_placement

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
# Port paths keep PORT_MARGIN in hand over their budgets (port_margin in the constraints).
set ::port_margin $::env(PORT_MARGIN)
read_modes [list FUNC_HI $::env(FLOW_SDC) SHIFT $::env(SHIFT_SDC)]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# BALANCE
# Pads go in front of a tap, a few buffers at a time, until the latest of its
# pins comes within half a pad of the target. The faces are padded to face 0,
# the farthest. The top's tap is then padded to the face registers, the pin
# arrival plus the face view's latency.
# The face view gives its register latency as the max_clock_tree_path arc of
# its core_clk pin, a table over the input slew.
proc face_latency {path slew} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set pin [string range $text [string first {pin("core_clk")} $text] end]
  set arc [string range $pin [string first max_clock_tree_path $pin] end]
  regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $arc -> template values
  regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  set last [expr {[llength $slews] - 1}]
  for {set i 1} {$i < $last && $slew > [lindex $slews $i]} {incr i} {}
  lassign [lrange $slews [expr {$i - 1}] $i] s0 s1
  lassign [lrange $values [expr {$i - 1}] $i] v0 v1
  return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

proc latest_arrival {pins} {
  set latest -1e30
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc pad {name head pins target} {
  set step 12.0
  set count 0
  estimate_parasitics -placement
  set latest [latest_arrival $pins]
  while {$target - $latest >= $step / 2.0} {
    set batch [expr {max(1, int(0.6 * ($target - $latest) / $step))}]
    lassign [$head getLocation] x y
    for {set i 0} {$i < $batch} {incr i} {
      set buffer [insert_buffer -buffer_cell $::pad_cell -load_pins [get_pins [$head getName]/A] \
        -buffer_name clkpad_${name}_$count -net_name clkpad_${name}_$count \
        -location [list [microns $x] [microns $y]]]
      set head [$::block findInst [get_name $buffer]]
      lappend ::trunk_insts $head
      incr count
    }
    estimate_parasitics -placement
    set before $latest
    set latest [latest_arrival $pins]
    set step [expr {max(($latest - $before) / $batch, 4.0)}]
  }
  puts [format "pad %s: %d buffers, latest %.1f ps for %.1f" $name $count $latest $target]
}

estimate_parasitics -placement
set face_clock_pins [lmap pin $face_pins {sta::db_to_sta_pin $pin}]
set farthest [latest_arrival [lindex $face_clock_pins 0]]
foreach pin [lrange $face_pins 1 end] {
  set face [[$pin getInst] getName]
  pad $face $face_tap($face) [list [sta::db_to_sta_pin $pin]] $farthest
}

# The late derate of the constraints applies to the face view's arcs as well.
set face_arrival [latest_arrival $face_clock_pins]
set slew [get_property [lindex $face_clock_pins 0] slew_max_rise]
set target [expr {$face_arrival + 1.05 * [face_latency $::env(FACE_LIB_SS) $slew]}]
puts [format "face pins at %.1f ps, slew %.1f ps, face registers at %.1f ps" $face_arrival $slew $target]
pad top [driver_of $register_net] [lmap iterm $register_pins {sta::db_to_sta_pin $iterm}] $target

global_connect
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
set_dont_touch [concat [lmap inst $trunk_insts {$inst getName}] \
  [lmap inst $trunk_insts {[[$inst findITerm Y] getNet] getName}]]
estimate_parasitics -placement

# TIMING REPAIR
# Hold is repaired only once the wires are routed and extracted. On the
# estimates of this stage and of the global routes, the face outputs into the
# slices' registers read up to 60 ps short of hold at FF, and their repair
# left about 2,800 surplus hold buffers, where the extracted wires of top-33
# read them at about -15 ps unbuffered.
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach scene [get_scenes] {
  puts "scene [get_name $scene]"
  report_clock_latency -scenes $scene -digits 1
  report_check_types -scenes $scene -max_delay -min_delay -digits 1
}

save_stage 4_cts
