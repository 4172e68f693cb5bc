source $::env(FLOW_DIR)/setup.tcl
load_stage 5_1_eco
set ::clock_tree_built 1

# PORT REFERENCE
# As in the ECO stage, the port budgets count from the registers that sessions
# of one corner choose, here on the extraction of record of the ECO's routed
# top.
source $::env(FLOW_DIR)/ports.tcl
read_port_references $::env(TRIM_PORTS) $::env(TRIM_PORTS_MIN)
# Port paths keep PORT_MARGIN in hand over their budgets (port_margin in the constraints).
set ::port_margin $::env(PORT_MARGIN)
read_modes [list FUNC_HI $::env(FLOW_SDC) SHIFT $::env(SHIFT_SDC)]
foreach mode {FUNC_HI SHIFT} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_spef $level_dir/5_1_eco.spef
set block [ord::get_db_block]

# SURPLUS STREAM HOLD BUFFERS
# The ECO stage timed the SLVT hold buffers at the stream inputs' registers on
# new nets that had no wires yet, and read their hold 6 to 14 ps worse than
# the extraction of record did once they were routed. Where setup of such a
# register is short of the target, the buffer at its pin is taken out while
# hold still keeps the margin. A merged net has no parasitics until it is
# routed again, which reads its hold worse, not better. A removal that leaves
# hold under the margin is put back.
set setup_target $::env(TRIM_SETUP_TARGET)
set hold_margin $::env(TRIM_HOLD_MARGIN)
set stream_ends [get_fanout -from [get_ports {cmd_tdata[*] cmd_tvalid cmd_tlast box_tready}] -endpoints_only]

proc pin_driver {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return [get_name [get_property $driver instance]]
  }
  return ""
}

set touched {}
set trimmed 0
set restored 0
global_route -start_incremental
foreach pin $stream_ends {
  set name [get_full_name $pin]
  if {[get_property $pin slack_max] >= $setup_target} {
    continue
  }
  while {1} {
    set pin [get_pins $name]
    set buffer [pin_driver $pin]
    if {![string match hold_record_port_* $buffer] || [get_property $pin slack_min] < $hold_margin} {
      break
    }
    set inst [$block findInst $buffer]
    set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    remove_buffers $buffer
    set pin [get_pins $name]
    if {[get_property $pin slack_min] < $hold_margin} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin -buffer_name ${buffer}_kept \
        -net_name ${buffer}_kept_net -location $location
      lappend touched ${buffer}_kept_net
      incr restored
      break
    }
    incr trimmed
  }
  set pin [get_pins $name]
  puts [format "%s: hold %.1f ps, setup %.1f ps" $name [get_property $pin slack_min] [get_property $pin slack_max]]
}
puts "$trimmed stream hold buffers taken out, $restored put back"

# ROUTES
# Only a put-back buffer moves in legalization, so every other cell keeps its wires.
if {$restored > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match *_kept* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $touched] > 0} {
  detailed_route -output_drc $level_dir/reports/trim_drc.rpt
}

save_stage 5_2_trim
