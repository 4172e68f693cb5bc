set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set misses 0

proc miss {check detail} {
  puts "MISS $check: $detail"
  incr ::misses
}

proc pass {check detail} {
  puts "PASS $check: $detail"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# LIMITS
# The face is sized to stand at 62.0 to 63.0% once routed. Channels between
# faces are at most 12 um, and the top is 1.55 to 1.65 times as wide as high.
set limits(crp_face) {utilization_low 62.0 utilization 63.0 signal_layer M6 supply_layer M6}
set limits(crp_top) {utilization_low 0.0 utilization 100.0 signal_layer M7 supply_layer M9 channel 12.0 aspect_low 1.55 aspect_high 1.65}
array set limit $limits($level)
set keep_out 1.0
set chains 8

# DESIGN
if {[catch {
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
  read_def $::env(DEF)
} message]} {
  miss design "cannot read the layout: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_physical {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match ENDCAP* $type] || [string match CORE_WELLTAP $type]
                || [string match *SPACER* $type] || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} { lappend macros $inst }
}

# UTILIZATION
# Fill and decap cells of the final stage are left out, taps are counted.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  miss utilization "the layout has no rows"
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set text [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
              $utilization $cell_area $macro_area $core_area]
  if {$utilization > $limit(utilization)} {
    miss utilization "$text, over $limit(utilization)%"
  } elseif {$utilization < $limit(utilization_low)} {
    miss utilization "$text, under $limit(utilization_low)%"
  } else {
    pass utilization $text
  }
}

# MACROS
set bad 0
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    miss orientation "[$inst getName] stands $orient, not N or FN"
    incr bad
  }
  if {![$inst isPlaced]} {
    miss orientation "[$inst getName] is not placed"
    incr bad
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    miss keep_out "[$inst getName] lies outside the die"
    incr bad
  }
}
if {!$bad} { pass orientation "[llength $macros] macros, all N or FN" }

# KEEP-OUTS
# No logic cell may lie over a macro or within 1 um of one.
set margin [ord::microns_to_dbu $keep_out]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[is_macro $inst] || [is_physical $inst] || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  foreach keep $boxes {
    lassign $keep name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {$intruders < 10} { miss keep_out "[$inst getName] lies within $keep_out um of $name" }
      incr intruders
    }
  }
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { miss keep_out "$unplaced instances are not placed" }
if {$intruders} {
  miss keep_out "$intruders cells in all lie in macro keep-outs"
} elseif {!$unplaced} {
  pass keep_out "no cell within $keep_out um of a macro"
}

# PIN SIDES
proc pin_box {term} {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc pin_side {term} {
  set box [pin_box $term]
  if {$box eq ""} { return none }
  lassign $box x0 y0 x1 y1
  set die $::die
  if {$y0 <= [$die yMin]} { return south }
  if {$y1 >= [$die yMax]} { return north }
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  return inside
}

proc pin_x {term} {
  lassign [pin_box $term] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2}]
}

proc expected_side {name} {
  if {$::level eq "crp_top"} { return south }
  switch -glob -- $name {
    core_clk - pclk_hi - pclk_lo - pix_* { return south }
    core_rst_n - scan_mode - scan_en - reg_* - res_* { return north }
    scan_in* { return west }
    scan_out* { return east }
  }
  return unknown
}

set wrong 0
foreach term [$block getBTerms] {
  set sig [$term getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} { continue }
  set side [pin_side $term]
  set want [expected_side [$term getName]]
  if {$side ne $want} {
    if {$wrong < 10} { miss pin_sides "[$term getName] is on the $side edge, wants $want" }
    incr wrong
  }
}
if {$wrong} {
  miss pin_sides "$wrong pins in all on the wrong edge"
} else {
  pass pin_sides "every pin on its edge"
}

# PIN ORDER
# The hub list gives the order along the south edge, west to east.
proc hub_order {} {
  set stream [open $::env(HUB_PINS)]
  set names {}
  foreach line [split [read $stream] "\n"] {
    set line [lindex [regexp -inline {\S+} $line] 0]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    lappend names $line
  }
  close $stream
  return $names
}

proc check_order {names} {
  set last ""
  set out 0
  foreach name $names {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
      if {$out < 5} { miss pin_order "$name of the hub list is no port" }
      incr out
      continue
    }
    set x [pin_x $term]
    if {$last ne "" && $x <= [lindex $last 1]} {
      if {$out < 5} { miss pin_order "$name lies west of [lindex $last 0]" }
      incr out
    }
    set last [list $name $x]
  }
  return $out
}

if {![info exists ::env(HUB_PINS)] || ![file readable $::env(HUB_PINS)]} {
  miss pin_order "no hub pin list to check against"
} else {
  set hub [hub_order]
  if {$level eq "crp_face"} {
    set names {}
    foreach name $hub {
      if {[regsub {^(pclk_hi|pclk_lo|pix)0(_|\[|$)} $name {\1\2} face_name]} {
        lappend names $face_name
      }
    }
  } else {
    set names $hub
  }
  set out [check_order $names]
  if {$out == 0} {
    pass pin_order "[llength $names] pins in the order of the hub list"
  } else {
    miss pin_order "$out of [llength $names] pins of the hub list missing or out of order"
  }
}

# PIXEL PINS UNDER THE FACES
if {$level eq "crp_top"} {
  set faces {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "crp_face"} {
      lappend faces [list $inst [[$inst getBBox] xMin]]
    }
  }
  set faces [lsort -integer -index 1 $faces]
  set off 0
  set index 0
  foreach face $faces {
    set face [lindex $face 0]
    foreach iterm [$face getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^(pclk_hi|pclk_lo|pix)(_.*)?$} $pin -> head tail]} { continue }
      set port [$block findBTerm "$head$index$tail"]
      if {$port eq "NULL"} { continue }
      set face_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      if {abs([pin_x $port] - $face_x) > [ord::microns_to_dbu 0.1]} {
        if {$off < 5} { miss pin_order "[$port getName] is not below [$face getName]/$pin" }
        incr off
      }
    }
    incr index
  }
  if {[llength $faces] != 4} {
    miss pin_order "[llength $faces] faces, not 4"
  } elseif {$off == 0} {
    pass pin_order "every pixel pin below its face pin"
  }

  # MEMORIES ABOVE THEIR FACES
  # Each face's close and region memories stand in the north strip within the
  # face's own span, widened by half a channel on either side.
  set strays 0
  set counted 0
  for {set n 0} {$n < [llength $faces]} {incr n} {
    set span [[lindex $faces $n 0] getBBox]
    set slack [ord::microns_to_dbu [expr {$limit(channel) / 2.0}]]
    foreach inst $macros {
      set name [string map {\\ {}} [$inst getName]]
      if {![regexp "face\\\[?$n\\\]?\\.u_(close|region)\\." $name]} { continue }
      incr counted
      set box [$inst getBBox]
      if {[$box xMin] < [$span xMin] - $slack || [$box xMax] > [$span xMax] + $slack || [$box yMin] < [$span yMax]} {
        miss memories "[$inst getName] is not above [[lindex $faces $n 0] getName]"
        incr strays
      }
    }
  }
  if {$counted != 16} {
    miss memories "$counted close and region memories found, not 16"
  } elseif {!$strays} {
    pass memories "every close and region memory above its face"
  }

  # CHANNELS AND OUTLINE
  set widest 0.0
  for {set i 1} {$i < [llength $faces]} {incr i} {
    set west [[lindex $faces [expr {$i - 1}] 0] getBBox]
    set east [[lindex $faces $i 0] getBBox]
    set channel [um [expr {[$east xMin] - [$west xMax]}]]
    set widest [expr {max($widest, $channel)}]
    if {$channel > $limit(channel) || $channel <= 0} {
      miss channels [format "%.2f um between %s and %s" $channel \
        [[lindex $faces [expr {$i - 1}] 0] getName] [[lindex $faces $i 0] getName]]
    }
  }
  if {$widest <= $limit(channel)} { pass channels [format "widest channel %.2f um" $widest] }
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {$aspect < $limit(aspect_low) || $aspect > $limit(aspect_high)} {
    miss outline [format "aspect %.3f, long edge south wants about 1.6" $aspect]
  } else {
    pass outline [format "%.1f x %.1f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
  }
}

# ROUTING LAYERS
proc level_of {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}
set over 0
foreach term [$block getBTerms] {
  set box [pin_box $term]
  if {$box eq ""} { continue }
  set kind [expr {[$term getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  if {[level_of [lindex $box 4]] > [level_of $limit(${kind}_layer)]} {
    miss layers "pin [$term getName] on [lindex $box 4], above $limit(${kind}_layer)"
    incr over
  }
}
foreach net [$block getNets] {
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  set top [level_of $limit(${kind}_layer)]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} { set layer [[$box getBlockVia] getTopLayer] }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        miss layers "[$net getName] has a wire on [$layer getName], above $limit(${kind}_layer)"
        incr over
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        miss layers "[$net getName] is routed on [$layer getName], above $limit(${kind}_layer)"
        incr over
        break
      }
    }
  }
}
if {[info exists ::env(MAX_ROUTING_LAYER)]} {
  if {[level_of $::env(MAX_ROUTING_LAYER)] > [level_of $limit(signal_layer)]} {
    miss layers "the flow routes up to $::env(MAX_ROUTING_LAYER), above $limit(signal_layer)"
    incr over
  }
} else {
  miss layers "no routing layer setting of the flow to check"
  incr over
}
if {!$over} { pass layers "signals up to $limit(signal_layer), supply up to $limit(supply_layer)" }

# SCAN CHAINS
# From scan_in[k], each chain runs through scan inputs (SI of a scan flop, D of
# a lockup latch, a face's scan_in[k]) to scan_out[k]. Buffers and inverters
# that repair put in may sit between.
proc is_scan_flop {inst} { regexp {^SDF[HL]x} [[$inst getMaster] getName] }
proc is_latch {inst} { regexp {^D[HL]Lx} [[$inst getMaster] getName] }

proc chain_sinks {net port} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[lsearch -exact $seen $net] >= 0} { continue }
    lappend seen $net
    foreach term [$net getBTerms] {
      if {[$term getName] eq $port} { lappend found [list port $port] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_latch $inst] && $pin eq "D" && [string match scan_lockup* [$inst getName]]} {
        lappend found [list latch $inst]
      } elseif {[is_macro $inst] && [string match scan_in* $pin]} {
        lappend found [list face $inst $pin]
      } elseif {![is_macro $inst] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { incr scan_flops }
}
set chained 0
set good_chains 0
for {set k 0} {$k < $chains} {incr k} {
  set start [$block findBTerm "scan_in\[$k\]"]
  set end "scan_out\[$k\]"
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    miss chains "scan_in\[$k\] is missing or open"
    continue
  }
  set net [$start getNet]
  set length 0
  set faces_passed {}
  set ok 0
  set steps 0
  while {$steps < 1000000} {
    incr steps
    set sinks [chain_sinks $net $end]
    if {[llength $sinks] != 1} {
      miss chains "chain $k branches or stops after $length flops ([llength $sinks] scan loads on [$net getName])"
      break
    }
    lassign [lindex $sinks 0] kind inst pin
    if {$kind eq "port"} {
      set ok 1
      break
    }
    if {$kind eq "face"} {
      if {$pin ne "scan_in\[$k\]"} {
        miss chains "chain $k enters [$inst getName] at $pin"
        break
      }
      lappend faces_passed [$inst getName]
      set net [[$inst findITerm "scan_out\[$k\]"] getNet]
    } elseif {$kind eq "latch"} {
      set net [[$inst findITerm Q] getNet]
    } else {
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      miss chains "chain $k stops open at [$inst getName]"
      break
    }
  }
  if {$ok} {
    if {$level eq "crp_top" && [llength $faces_passed] != 4} {
      miss chains "chain $k passes [llength $faces_passed] faces, not 4"
    } elseif {$length == 0 && $level eq "crp_face"} {
      miss chains "chain $k holds no flop"
    } else {
      incr good_chains
    }
    incr chained $length
    puts "chain $k: $length flops[expr {[llength $faces_passed] ? ", through [join $faces_passed { }]" : ""}]"
  }
}
if {$chained != $scan_flops} {
  miss chains "$chained of $scan_flops scan flops lie on the chains"
}
if {$good_chains == $chains && $chained == $scan_flops} {
  pass chains "$chains chains from scan_in\[k\] to scan_out\[k\], $chained flops"
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all checks pass"
exit 0
