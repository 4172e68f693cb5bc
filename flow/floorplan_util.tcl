# MACROS
# Macros whose names match a regular expression, with the escapes of the
# netlist names taken out first.
proc macros_like {expression} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp $expression $name]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Snap a position down to the site grid of the core rows.
proc on_site {x} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set steps [expr {floor(($x - $x0) / 0.054 + 1e-6)}]
  return [format %.3f [expr {$x0 + $steps * 0.054}]]
}

# Snap a position down to a multiple of a step, such as a track pitch.
proc on_step {x step} {
  return [format %.3f [expr {floor($x / $step + 1e-6) * $step}]]
}

# PINS
proc port_bits {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly between two positions along one edge, on tracks of the layer.
proc spread_pins {names edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  if {$count == 0} { return }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      bottom { set location [list $along 0] }
      top    { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      left   { set location [list 0 $along] }
      right  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# The face pixel pins follow face 0 of the hub pin list, with the face index
# dropped from each name. core_clk, which the hub list keeps with the system
# pins, goes in the middle of the group.
proc face_south_pins {hub_file} {
  set stream [open $hub_file]
  set names {}
  foreach line [split [read $stream] "\n"] {
    set line [lindex [regexp -inline {\S+} $line] 0]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    if {[regsub {^(pclk_hi|pclk_lo|pix)0(_|\[|$)} $line {\1\2} name]} {
      lappend names $name
    }
  }
  close $stream
  set middle [expr {[llength $names] / 2}]
  return [linsert $names $middle core_clk]
}
