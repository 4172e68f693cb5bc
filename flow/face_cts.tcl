source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place
read_mode_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set block [ord::get_db_block]
set clock_cells {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] has no driver"
}

# LOADS KEPT OFF THE TREES
# The tree builder balances the memories apart from the registers, and it
# treats the scan side of the pixel root mux as a gate whose tree must come
# early, which sent the core tree north to the mux and back. Both are taken
# off the clock nets and joined again once the trees stand. Every memory is
# clocked through a gate of its own, which is taken off at its CLK pin.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm clk]
  set gate [driver_of [$pin getNet]]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName] is clocked by [$gate getName], not by a clock gate of its own"
  }
  if {[llength [[$pin getNet] getITerms]] != 2} {
    error "the clock gate [$gate getName] drives more than [$inst getName]"
  }
  lappend memory_clocks $pin [$gate findITerm CLK]
  [$gate findITerm CLK] disconnect
}
set scan_root [[$block findInst u_clk_mux.u_root_mux] findITerm A1]
set core_net [$scan_root getNet]
$scan_root disconnect

# CAMERA CLOCKS
# Each camera clock reaches only its two enable flops and its clock gate, so
# it gets one buffer by hand. The tree builder would otherwise delay the
# enable flops to the depth of the pixel tree behind the gate.
foreach camera {pclk_hi pclk_lo} {
  set gate [[$block findInst u_clk_mux.u_gate_[string range $camera 5 end].u_icg] getLocation]
  insert_buffer -net $camera -buffer_cell BUFx4f_ASAP7_75t_SL -buffer_name clkbuf_$camera \
    -net_name ${camera}_buffered -location [lmap v $gate {ord::dbu_to_microns $v}]
}

# TREES
set pixel_net [[[$block findInst u_clk_mux.u_root_mux] findITerm Y] getNet]
clock_tree_synthesis -clk_nets [list [$core_net getName] [$pixel_net getName]] \
  -buf_list $clock_cells -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
$scan_root connect $core_net

# MEMORY CLOCKS
# A memory's clock gate is fed from the net that feeds the buffer of the leaf
# nearest its clock pin, and stands beside that pin, so the memory is clocked
# about one stage ahead of the registers around it. Its input hold then needs
# few buffers, and the setup slack that this costs at its inputs is over 300 ps.
# The RTL's x1 gate takes about 200 ps at SS to drive the macro's clock pin, so
# it is swapped for the x8 SLVT gate (about 30 ps).
set gate_cell [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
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
# The port budgets count from the mean clock arrival at the registers once
# the tree stands, so the constraints are read again. SHIFT joins the
# functional mode, because only there do the scan paths have a hold check.
set ::clock_tree_built 1
# Port paths keep PORT_MARGIN in hand over their budgets (port_margin in the constraints).
set ::port_margin $::env(PORT_MARGIN)
read_modes [list FUNC_HI $::env(FLOW_SDC) SHIFT $::env(SHIFT_SDC)]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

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
