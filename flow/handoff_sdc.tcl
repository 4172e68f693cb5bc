source $::env(FLOW_DIR)/setup.tcl
load_stage 6_final

# MODE CONSTRAINTS
# The project's constraints source procs of their own and loop over faces and clocks. The hand-off copy is written
# back resolved, so that it reads alone against the routed netlist, with the clock trees propagated. They are
# resolved on the extracted wires at SS, as sign-off reads them.
set ::clock_tree_built 1
read_spef $level_dir/6_final.spef
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set written [file tempfile resolved]
close $written
write_sdc -no_timestamp -digits 4 $resolved
set stream [open $resolved]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
file delete $resolved

# PORT DELAYS
# The budgets of the stream, scan and register ports count from the register nearest the mean clock arrival, which
# each corner's own session chooses: the maximum delays take the register of SS, and the minimum ones that of FF.
# Both come from the port reference script's sessions of one corner each.
proc port_delay_lines {path side} {
  set stream [open $path]
  set found [lsearch -all -inline -regexp [split [read $stream] "\n"] "^set_(input|output)_delay .* -$side "]
  close $stream
  if {![llength $found]} {
    error "$path holds no $side port delay"
  }
  return $found
}
set ports {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay } $line]} {
    if {![regexp { -(min|max) } $line]} {
      error "a port delay for both sides cannot be split by corner: $line"
    }
    lappend ports $line
  }
}
set late [port_delay_lines $::env(PORTS_SS) max]
set early [port_delay_lines $::env(PORTS_FF) min]

# Each port delay of the resolved constraints must come back once from the
# sessions, with its direction, clock, side and port, and nothing else.
proc delay_key {line} {
  if {![regexp {^set_(input|output)_delay \S+ .*-clock \[get_clocks \{([^\}]+)\}\].* -(min|max) .*\[get_ports \{([^\}]+)\}\]$} \
      $line -> direction clock side port]} {
    error "a port delay that cannot be read: $line"
  }
  set edge [expr {[string match "* -clock_fall *" $line] ? "fall" : "rise"}]
  return [list $direction $clock $edge $side $port]
}
set wanted [lsort [lmap line $ports {delay_key $line}]]
set given [lsort [lmap line [concat $late $early] {delay_key $line}]]
if {$wanted ne $given} {
  error "the sessions of SS and FF give other port delays than the resolved constraints hold\
    ([llength $given] against [llength $wanted])"
}

set stream [open $::env(OUT) w]
puts $stream "# Resolved from [file tail $::env(MODE_SDC)] of $level on its routed layout by flow/handoff_sdc.tcl."
puts $stream "# Generated; the source is the constraints named above."
foreach line $lines {
  if {![regexp {^set_(input|output)_delay } $line]} {
    puts $stream $line
  }
}
puts $stream "\n# Port delays: maximum ones against the register of the SS session, minimum ones against that of FF"
puts $stream [join [concat $late $early] "\n"]
close $stream
