source $::env(FLOW_DIR)/setup.tcl
set mode $::env(MODE)

# TOP ALONE
# The faces stay their timing views, so the mean clock arrival that the port
# budgets count from takes in the top's own registers only. The parasitics
# come before the constraints, as in sign-off, so that the reference register
# is chosen on the extracted wires.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
load_stage $stage
read_spef $level_dir/$stage.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# PORT DELAYS
# Read back from the timer, so that they hold the values and the register
# that the constraints' procs resolved. Each clock must count from one
# register.
set written [file tempfile path]
close $written
write_sdc -no_timestamp -digits 6 $path
set stream [open $path]
set lines [lsort [lsearch -all -inline -regexp [split [read $stream] "\n"] {^set_(input|output)_delay }]]
close $stream
file delete $path

set references {}
foreach line $lines {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
if {![dict size $references]} {
  error "no port delay of $mode counts from a reference register"
}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "the port delays of $clock count from [dict size $pins] registers: [join [dict keys $pins] {, }]"
  }
}

set stream [open $::env(PORT_DELAYS) w]
puts $stream [join $lines "\n"]
close $stream

# PORT SLACKS
# Worst setup and hold of each port group
proc arrival_of {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

set groups {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay .* \[get_ports \{([^\}]+)\}\]$} $line -> direction port]} {
    dict set groups [list [regsub {\[\d+\]$} $port {}] $direction] $port 1
  }
}

set text ""
dict for {clock pins} $references {
  set pin [lindex [dict keys $pins] 0]
  append text [format "reference %s %s %.1f\n" $clock $pin [arrival_of [get_pins $pin]]]
}
dict for {key members} $groups {
  lassign $key group direction
  set through [dict get {input -from output -to} $direction]
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths $through [get_ports [dict keys $members]] -path_delay $side -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "-"}]
    append text "slack $group $direction $check $slack\n"
  }
}

set stream [open $::env(PORT_SLACKS) w]
puts -nonewline $stream $text
close $stream
puts -nonewline $text
