source $::env(FLOW_DIR)/setup.tcl
read_db $::env(START_DB)
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $level_dir/reports

# The global router follows every change from here on, so that only the
# touched nets get new routes.
global_route -start_incremental

# QUERIES
proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $found
}

proc pin_net {name pin} {
  set net [[[inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The one load of a net on a cell of the given master, or an error
proc only_load {net pattern} {
  set found {}
  foreach iterm [loads $net] {
    if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] has [llength $found] loads on $pattern cells, against one"
  }
  return [lindex $found 0]
}

# START CELLS
# Found from the registers, whose names synthesis keeps. The switch status of
# release 1.0 is one AO33 of the synchronized on flops and the select, and one
# inverter after it drives every load of the status.
set hi_on u_clk_mux.hi_on\$_DFF_P_
set lo_on u_clk_mux.lo_on\$_DFF_P_
set sync u_clk_mux.u_status_sync
set select_flop u_regs.rate_select\$_DFFE_PP_
set restart_flop u_regs.rate_change\$_SDFF_PP0_
set reset_flop {u_core_reset_sync.rst_n_out[0]$_DFF_P_}

set hi_seen_n [pin_net "$sync.q\[0\]\$_DFF_P_" QN]
set hi_seen [[[only_load $hi_seen_n INV*] getInst] findITerm Y]
set status_cell [[only_load [$hi_seen getNet] AO33*] getInst]
set on_alone [[$status_cell findITerm Y] getNet]
set status_inverter [[only_load $on_alone INV*] getInst]
set select_n [pin_net $select_flop QN]
set select_net [[[only_load $select_n INV*] getInst] findITerm Y]
set select_net [$select_net getNet]
if {[[$status_cell findITerm A1] getNet] ne $select_net} {
  error "[$status_cell getName]/A1 is not the select"
}
puts "switch status: [$status_cell getName] and [$status_inverter getName], select [$select_net getName]"

# The core reset from rst_n_out[0]'s tree: the net of the asked polarity
# (1 for the reset asserted high) nearest the status cell.
proc reset_net {flop near asserted_high} {
  set best ""
  set best_distance 1e18
  set pending [list [list [pin_net $flop QN] 1]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {$inverted == $asserted_high} {
      lassign [center [[driver $net] getInst]] x y
      set distance [expr {hypot($x - [lindex $near 0], $y - [lindex $near 1])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach iterm [loads $net] {
      set master [[[$iterm getInst] getMaster] getName]
      set output [[$iterm getInst] findITerm Y]
      if {[string match INV* $master]} {
        lappend pending [list [$output getNet] [expr {!$inverted}]]
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        lappend pending [list [$output getNet] $inverted]
      }
    }
  }
  if {$best eq ""} {
    error "no net of $flop's polarity"
  }
  return $best
}
set logic_site [center $status_cell]
set reset [reset_net $reset_flop $logic_site 1]
set restart_n [pin_net $restart_flop QN]
set restart_site [center [inst $restart_flop]]
puts "core reset [$reset getName], restart [$restart_n getName]"

# SCAN LINK
# The two settle count flops join a chain between two flops of the core clock
# that follow each other directly, nearest the status cell, and take the
# later flop's clock leaf.
set link ""
set link_distance 1e18
foreach candidate [$block getInsts] {
  if {![string match SDFH* [[$candidate getMaster] getName]]} {
    continue
  }
  set scan_net [[$candidate findITerm SI] getNet]
  set source [[driver $scan_net] getInst]
  if {![string match SDFH* [[$source getMaster] getName]]} {
    continue
  }
  set clock [[[$candidate findITerm CLK] getNet] getName]
  if {![string match clknet_leaf_*_core_clk $clock] || \
      ![string match clknet_leaf_*_core_clk [[[$source findITerm CLK] getNet] getName]]} {
    continue
  }
  lassign [center $candidate] x y
  set distance [expr {hypot($x - [lindex $logic_site 0], $y - [lindex $logic_site 1])}]
  if {$distance < $link_distance} {
    set link $candidate
    set link_distance $distance
  }
}
if {$link eq ""} {
  error "no scan link between two core clock flops"
}
set link_net [[$link findITerm SI] getNet]
set link_source [[driver $link_net] getInst]
set count_clock [[$link findITerm CLK] getNet]
set scan_enable [[$link findITerm SE] getNet]
puts [format "scan link %s to %s, %.1f um from the status cell" [$link_source getName] [$link getName] \
  [expr {$link_distance / double($dbu)}]]

# NEW CELLS
# Each new cell starts at the cell it extends. Fill and decap cells within a
# few rows of that point are taken out, so that the legalizer finds free
# sites there, and the gaps left are filled again at the end.
set new_cells {}
proc add_cell {name master near} {
  set name [string map {[ \\[ ] \\]} $name]
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "can't create $name of $master"
  }
  $cell setLocation [lindex $near 0] [lindex $near 1]
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  return $cell
}

# Net names differ from cell names, which a netlist can't share.
proc add_net {name} {
  regsub {^eco_} $name eco_net_ name
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "can't create net $name"
  }
  return $net
}

proc connect {cell pin net} {
  set iterm [$cell findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
}
set touched_nets {}

# Branch status synchronizers for the arm flops, beside those of the on flops.
# Each first stage takes the arm flop's value where the on flop of its branch
# takes it.
set sync_site [center [inst "$sync.stage\[0\]\$_DFF_P_"]]
set sync_clock [pin_net "$sync.stage\[0\]\$_DFF_P_" CLK]
set seen {}
foreach {bit on_flop} [list 2 $hi_on 3 $lo_on] {
  set stage [add_cell "$sync.stage\[$bit\]\$_DFF_P_" DFFHQNx1_ASAP7_75t_R $sync_site]
  set sample [add_cell "$sync.q\[$bit\]\$_DFF_P_" DFFHQNx1_ASAP7_75t_R $sync_site]
  set inverter [add_cell eco_status_inv$bit INVx1_ASAP7_75t_R $sync_site]
  connect $stage D [pin_net $on_flop D]
  connect $stage CLK $sync_clock
  connect $sample CLK $sync_clock
  connect $stage QN [add_net eco_status_stage_n$bit]
  connect $inverter A [[$stage findITerm QN] getNet]
  connect $inverter Y [add_net eco_status_stage$bit]
  connect $sample D [[$inverter findITerm Y] getNet]
  connect $sample QN [add_net eco_status_seen_n$bit]
  set driver [add_cell eco_status_drive$bit INVx2_ASAP7_75t_R $sync_site]
  connect $driver A [[$sample findITerm QN] getNet]
  connect $driver Y [add_net eco_status_seen$bit]
  lappend seen [[$driver findITerm Y] getNet]
}
lassign $seen hi_arm_seen lo_arm_seen

# Alone: the on flops as before, and the selected branch's arm flop high and
# the other's low. Like those of the on flops, the samples cross to the status
# cell through an inverter beside their flops.
set lo_arm_match [add_cell eco_lo_arm_match XNOR2x1_ASAP7_75t_R $logic_site]
connect $lo_arm_match A $lo_arm_seen
connect $lo_arm_match B $select_net
connect $lo_arm_match Y [add_net eco_lo_arm_match]
set hi_arm_match [add_cell eco_hi_arm_match XOR2x1_ASAP7_75t_R $logic_site]
connect $hi_arm_match A $hi_arm_seen
connect $hi_arm_match B $select_net
connect $hi_arm_match Y [add_net eco_hi_arm_match]
set alone_cell [add_cell eco_alone AND3x1_ASAP7_75t_R $logic_site]
connect $alone_cell A $on_alone
connect $alone_cell B [[$lo_arm_match findITerm Y] getNet]
connect $alone_cell C [[$hi_arm_match findITerm Y] getNet]
set alone [add_net eco_alone]
connect $alone_cell Y $alone

# Settle count: in core reset, 3 with the branch alone and 0 without. Out of
# reset it clears at a restart and whenever the branch is not alone, and else
# counts up to 3 and holds there.
#   count 0 next = alone & (reset | restart_n & (!count 0 | count 1))
#   count 1 next = alone & (reset | restart_n & (count 0 | count 1))
# The restart comes from the register decoder far to the north. A buffer
# beside its flop drives the long wire, so that the flop's own paths keep
# their load.
set restart_buffer [add_cell eco_restart_drive BUFx4_ASAP7_75t_R $restart_site]
connect $restart_buffer A $restart_n
set restart_far [add_net eco_restart_n]
connect $restart_buffer Y $restart_far

set count_n {}
set count {}
foreach bit {0 1} {
  set flop [add_cell "u_clk_mux.settle_count\[$bit\]\$_DFFE_PP_" SDFHx1_ASAP7_75t_R $logic_site]
  connect $flop CLK $count_clock
  connect $flop SE $scan_enable
  connect $flop QN [add_net eco_settle_count_n$bit]
  set inverter [add_cell eco_settle_count_inv$bit INVx1_ASAP7_75t_R $logic_site]
  connect $inverter A [[$flop findITerm QN] getNet]
  connect $inverter Y [add_net eco_settle_count$bit]
  lappend count_n [[$flop findITerm QN] getNet]
  lappend count [[$inverter findITerm Y] getNet]
  set count_flop($bit) $flop
}
foreach bit {0 1} first [list [lindex $count_n 0] [lindex $count 0]] {
  set step [add_cell eco_settle_step$bit OA21x2_ASAP7_75t_R $logic_site]
  connect $step A1 $first
  connect $step A2 [lindex $count 1]
  connect $step B $restart_far
  connect $step Y [add_net eco_settle_step$bit]
  set next [add_cell eco_settle_next$bit OA21x2_ASAP7_75t_R $logic_site]
  connect $next A1 $reset
  connect $next A2 [[$step findITerm Y] getNet]
  connect $next B $alone
  connect $next Y [add_net eco_settle_next$bit]
  connect $count_flop($bit) D [[$next findITerm Y] getNet]
}

# The switch ends with the branch alone and the count at 3: that net takes
# the place of the on flops' term at the status inverter.
set settled_cell [add_cell eco_settled AND3x2_ASAP7_75t_R $logic_site]
connect $settled_cell A $alone
connect $settled_cell B [lindex $count 0]
connect $settled_cell C [lindex $count 1]
set settled [add_net eco_settled]
connect $settled_cell Y $settled
lappend touched_nets $on_alone
connect $status_inverter A $settled

# Scan chain: the link's source, then count 0 and count 1, then the link.
connect $count_flop(0) SI $link_net
connect $count_flop(1) SI [lindex $count_n 0]
connect $link SI [lindex $count_n 1]
foreach net [list $sync_clock $count_clock $scan_enable $reset $restart_n $select_net \
  [pin_net $hi_on D] [pin_net $lo_on D]] {
  lappend touched_nets $net
}

# PLACEMENT
# Fill and decap cells around each new cell's start are taken out until the
# free area there is three times that of the new cells, then every start
# cell is held in place while the new cells are legalized into the gaps.
proc is_fill {cell} {
  set master [[$cell getMaster] getName]
  return [expr {[string match FILLER* $master] || [string match DECAP* $master]}]
}

set groups {}
foreach cell $new_cells {
  dict lappend groups [join [center $cell] ,] $cell
}
set removed_fill {}
dict for {site cells} $groups {
  lassign [split $site ,] x y
  set needed 0
  foreach cell $cells {
    set needed [expr {$needed + 3 * [[$cell getMaster] getWidth] * [[$cell getMaster] getHeight]}]
  }
  set freed 0
  for {set half [expr {2 * $dbu}]} {$freed < $needed} {incr half $dbu} {
    if {$half > 20 * $dbu} {
      error "no room for the cells at $site within 20 um"
    }
    foreach cell [$block getInsts] {
      if {![is_fill $cell]} {
        continue
      }
      set box [$cell getBBox]
      if {[$box xMax] < $x - $half || [$box xMin] > $x + $half || [$box yMax] < $y - $half || [$box yMin] > $y + $half} {
        continue
      }
      set freed [expr {$freed + [$box getDX] * [$box getDY]}]
      lappend removed_fill [$cell getName]
      odb::dbInst_destroy $cell
    }
  }
}
puts "[llength $removed_fill] fill and decap cells taken out"

set held {}
foreach cell [$block getInsts] {
  if {[lsearch -exact $new_cells $cell] < 0 && [$cell getPlacementStatus] eq "PLACED"} {
    $cell setPlacementStatus FIRM
    lappend held $cell
  }
}
detailed_placement
foreach cell $held {
  $cell setPlacementStatus PLACED
}
check_placement -verbose

# ROUTES
# Every net that gained or lost a pin is routed again.
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
detailed_route -output_drc $level_dir/reports/eco_drc.rpt

# FILL
set fillers {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fillers DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# CHECKS
detailed_route -check_only -output_drc $level_dir/reports/final_drc.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# SCAN REPORT
# Release 1.0's chain counts, with the two flops on the chain that the link
# belongs to. The chain is found by walking back from the link to its scan
# input through flops, latches and buffers.
set net $link_net
set chain ""
for {set step 0} {$step < 100000 && $chain eq ""} {incr step} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      break
    }
  }
  if {$chain ne ""} {
    break
  }
  set source [[driver $net] getInst]
  set master [[$source getMaster] getName]
  if {[string match SDF* $master]} {
    set net [[$source findITerm SI] getNet]
  } elseif {[string match DLL* $master] || [string match DHL* $master]} {
    set net [[$source findITerm D] getNet]
  } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
    set net [[$source findITerm A] getNet]
  } else {
    error "the scan path of the link runs through [$source getName] ($master)"
  }
}
if {$chain eq ""} {
  error "the link's chain leads to no scan input"
}
set stream [open $::env(START_SCAN_REPORT)]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set stream [open $level_dir/reports/scan_stitch.txt w]
foreach line $lines {
  if {![regexp {^chain ([0-9]+): ([0-9]+) faces, ([0-9]+) flops, ([0-9]+) lockup latches$} $line -> index faces flops latches]} {
    error "unread line in $::env(START_SCAN_REPORT): $line"
  }
  if {$index == $chain} {
    incr flops 2
  }
  puts $stream "chain $index: $faces faces, $flops flops, $latches lockup latches"
}
close $stream
puts "settle count flops on scan chain $chain"

# CHANGES
set stream [open $level_dir/reports/eco_changes.txt w]
puts $stream "cells added [llength $new_cells]"
foreach cell $new_cells {
  lassign [center $cell] x y
  puts $stream [format "  %s %s at %.3f %.3f" [$cell getName] [[$cell getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $stream "fill and decap cells taken out [llength $removed_fill]"
foreach name [lsort $removed_fill] {
  puts $stream "  $name"
}
puts $stream "nets routed again [llength $rerouted]"
foreach name $rerouted {
  puts $stream "  $name"
}
close $stream

save_stage 6_final
write_verilog $level_dir/6_final.v
