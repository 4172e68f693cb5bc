source $::env(FLOW_DIR)/setup.tcl
load_stage 5_route
set ::clock_tree_built 1

# PORT REFERENCE
# The port budgets count from the register that a session of the routed top
# with its extracted wires read first, as sign-off reads them, chooses at one
# corner: at SS for the maximum delays, at FF for the minimum ones. Chosen
# here, before extraction, it put the stream inputs 26 ps ahead of that timing
# on top-31, and chosen at SS for both it read their hold at FF 6.4 ps better
# than a session at FF alone on top-32.
source $::env(FLOW_DIR)/ports.tcl
read_port_references $::env(ECO_PORTS) $::env(ECO_PORTS_MIN)
# Port paths keep PORT_MARGIN in hand over their budgets (port_margin in the constraints).
set ::port_margin $::env(PORT_MARGIN)
read_modes [list FUNC_HI $::env(FLOW_SDC) SHIFT $::env(SHIFT_SDC)]

# With the reference given, the constraints no longer propagate the clocks of
# their mode as they measure the mean arrival, so every mode is set here.
foreach mode {FUNC_HI SHIFT} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set block [ord::get_db_block]

# EXTRACTED WIRES
# Every scene reads the extraction of record of the routed top, as sign-off
# and the final report do.
read_spef $level_dir/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

# STREAM INPUT HOLD
# Timing of a stream input counts from the reference register's clock and ends
# at a register's, with the derates on both trees and no common path between
# them, so hold at FF needs about 90 ps of delay on the command inputs, which
# have no logic. The routing stage put that delay in as RVT buffers counted from
# the registers that its sessions of two corners chose, which read the stream
# inputs up to 46 ps short of hold on the extraction of record on the first
# layout at 666.7 ps. Here every gate and buffer behind a stream input takes
# the SLVT cell of its size, whose wires and parasitics stay, and each
# register behind them that then misses hold gets SLVT buffers at its
# pin, one at a time, until hold keeps the margin of the extraction of record,
# on top of the port margin that the constraints add. An SLVT buffer costs
# about 1.6 times its delay at FF in setup at SS, against 1.75 for the RVT
# one. Buffers taken out instead left their merged nets without parasitics,
# which read hold 10 to 13 ps worse than the extraction of record afterwards.
set stream_inputs [get_ports {cmd_tdata[*] cmd_tvalid cmd_tlast box_tready}]
set stream_swapped 0
foreach cell [get_fanout -from $stream_inputs -only_cells] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {$name eq "" || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || ![regexp {^(.+)_ASAP7_75t_[RL]$} $master -> base]} {
    continue
  }
  if {[[ord::get_db] findMaster ${base}_ASAP7_75t_SL] ne "NULL"} {
    replace_cell $name ${base}_ASAP7_75t_SL
    incr stream_swapped
  }
}
puts "$stream_swapped cells behind the stream inputs made SLVT"
set touched {}
global_route -start_incremental

set record_margin $::env(ECO_RECORD_HOLD_MARGIN)
set stream_added 0
set stream_ends [get_fanout -from $stream_inputs -endpoints_only]
set ranked {}
foreach pin $stream_ends {
  set hold [get_property $pin slack_min]
  if {$hold ne "" && $hold < $record_margin} {
    lappend ranked [list [get_full_name $pin] $hold]
  }
}
foreach entry [lsort -real -index 1 $ranked] {
  set name [lindex $entry 0]
  set pin [get_pins $name]
  set inst [get_name [get_property $pin instance]]
  for {set count 0} {$count < 12 && [get_property $pin slack_min] < $record_margin} {incr count} {
    lassign [[$block findInst $inst] getLocation] x y
    set buffer hold_record_port_$stream_added
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend touched ${buffer}_net
    incr stream_added
    set pin [get_pins $name]
  }
  puts [format "%s: %d SLVT buffers, hold %.1f ps, setup %.1f ps" $name $count [get_property $pin slack_min] \
          [get_property $pin slack_max]]
  if {[get_property $pin slack_min] < $record_margin} {
    error "$name keeps [format %.1f [get_property $pin slack_min]] ps of hold after $count buffers"
  }
}
puts "$stream_added SLVT hold buffers behind the stream inputs"

# SURPLUS HOLD BUFFERS
# The hold buffers go in at the tree, on placement wires and with the
# clocks' spread at that stage. On the routed top some input paths then carry
# more of them than hold at FF needs, and miss setup at SS by up to 12 ps at
# sign-off. A hold buffer is taken out where setup through it is short of the
# target and hold through it keeps the hold margin after losing one buffer's
# delay at FF (about 12 ps). Slacks are timed again after each removal, so a
# chain gives up only as many buffers as it can. The target is 35 ps, above
# the 20 ps of the repair below.
set setup_target [expr {$::env(ECO_SETUP_TARGET)}]
set hold_keep [expr {$::env(HOLD_MARGIN) + $::env(ECO_BUFFER_DELAY)}]
set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    set pin [get_pins [$inst getName]/A]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_target} {
      lappend candidates [list [$inst getName] $setup]
    }
  }
}
set removed {}
foreach candidate [lsort -real -index 1 $candidates] {
  set name [lindex $candidate 0]
  set pin [get_pins $name/A]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup >= $setup_target || $hold < $hold_keep} {
    continue
  }
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  # An empty or unknown name would strip every buffer, the clock trees too.
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  remove_buffers $name
  lappend removed $name
  puts [format "removed %s: setup %.1f ps, hold %.1f ps" $name $setup $hold]
}
puts "[llength $removed] of [llength $candidates] hold buffers on short setup paths removed"

# FASTER HOLD BUFFERS
# Where hold has no room for a whole buffer, a remaining hold buffer on a short
# setup path takes the SLVT cell of the same size. That gains about a third of
# its delay at SS and costs less at FF, and the footprint and pins stay, so its
# wires stay routed. A swap that leaves hold under the margin is undone.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^hold[0-9]+$} [$inst getName]] || ![regexp {^(BUF[^_]*)_ASAP7_75t_[RL]$} $master -> size]} {
    continue
  }
  set pin [get_pins [$inst getName]/A]
  if {[get_property $pin slack_max] >= $setup_target} {
    continue
  }
  replace_cell [$inst getName] ${size}_ASAP7_75t_SL
  if {[get_property $pin slack_min] < $::env(HOLD_MARGIN)} {
    replace_cell [$inst getName] $master
  } else {
    incr swapped
  }
}
puts "$swapped hold buffers on short setup paths made SLVT"

# HOLD ON THE EXTRACTION OF RECORD
# The router's own extraction, which the routing stage repaired hold on, read
# the lockup latches after the faces up to 16 ps better at FF than the
# extraction of record on top-34, and the repair there stopped short of its
# margin on them. Each end that the extraction of record reads under the margin
# gets a buffer at its pin, one at a time, until it meets it, unless its setup
# is short of the target above. A general hold repair here put some 2,000
# buffers on the face outputs into the slices, whose wires it cut and then read
# on estimates.
set margin $::env(ECO_RECORD_HOLD_MARGIN)
set hold_added 0
foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[get_property $pin slack_max] < $setup_target} {
    puts [format "%s: hold %.1f ps, left for its setup of %.1f ps" $name [get_property $pin slack_min] \
            [get_property $pin slack_max]]
    continue
  }
  set inst [get_name [get_property $pin instance]]
  for {set count 0} {$count < 4 && [get_property $pin slack_min] < $margin} {incr count} {
    lassign [[$block findInst $inst] getLocation] x y
    set buffer hold_record_$hold_added
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend touched ${buffer}_net
    incr hold_added
    set pin [get_pins $name]
  }
  puts [format "%s: %d buffers, hold %.1f ps" $name $count [get_property $pin slack_min]]
}
puts "$hold_added hold buffers on the extraction of record"
# Only the new buffers move in legalization, so every other cell keeps its wires.
if {$hold_added + $stream_added > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_record_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# ROUTES
# The nets that a removal merged or a hold buffer cut keep no old wire, so the
# router takes them again from new global routes.
if {[llength $removed] > 0 || $hold_added + $stream_added > 0} {
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $level_dir/reports/eco_drc.rpt
} else {
  global_route -end_incremental
}

# REPAIR ON EXTRACTED WIRES
# The repair extracts the wires again with the router's own extraction, which
# read the routed top of top-32 up to 25 ps faster on setup at SS (on the reset
# path to face 0's slice, through the clock tree's wires) and 9 ps better on
# hold at FF (on the stream inputs) than the extraction of record. Its margins
# cover that.
source $::env(TOOL_HOOKS)/routing.tcl
repair_on_extracted_wires $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $platform/rcx_patterns.rules
detailed_route -check_only

save_stage 5_1_eco
