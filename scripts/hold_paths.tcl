source $::env(FLOW_DIR)/setup.tcl
load_stage 6_final
set ::clock_tree_built 1
if {[info exists ::env(PORTS)]} {
  source $::env(FLOW_DIR)/ports.tcl
  read_port_references $::env(PORTS) [expr {[info exists ::env(PORTS_MIN)] ? $::env(PORTS_MIN) : {}}]
}
set modes {FUNC_HI FUNC_LO SHIFT}
read_modes [list FUNC_HI $::env(FLOW_SDC) FUNC_LO $::env(FUNC_LO_SDC) SHIFT $::env(SHIFT_SDC)]
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_spef $level_dir/6_final.spef

# SCENES
# The first mode holds the scenes named by the corners alone.
proc scene_of {mode corner} {
  return [expr {$mode eq [lindex $::modes 0] ? $corner : "${mode}_$corner"}]
}
set corners_read [lmap scene [get_scenes] {get_name $scene}]
foreach mode $modes {
  foreach name $corners {
    if {[scene_of $mode $name] ni $corners_read} {
      error "no scene [scene_of $mode $name] among $corners_read"
    }
  }
}
set hold_corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
if {$hold_corner ni $corners} {
  error "the hold corner $hold_corner is not among the corners $corners"
}
set other_corners [lsearch -all -inline -not -exact $corners $hold_corner]

# CHAIN HEADS
# A chain starts at a hold buffer whose input is driven by anything but another hold buffer.
proc is_hold {name} {
  return [regexp {^hold\d+$} $name]
}
set heads {}
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  if {![is_hold $name]} continue
  set net [get_nets -of_objects [get_pins $name/A]]
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
    [get_ports -quiet -of_objects $net -filter "direction == input"]]
  if {[llength $drivers] != 1} {
    error "the input of $name has [llength $drivers] drivers"
  }
  set driver [get_full_name [lindex $drivers 0]]
  if {![is_hold [lindex [split $driver /] 0]]} {
    lappend heads $name
  }
}
if {![llength $heads]} {
  error "no hold buffer chain in $level_dir/6_final.odb"
}
puts "[llength [get_cells hold*]] hold buffers in [llength $heads] chains"

# A chain's own buffers: the hold buffers that its head reaches through hold buffers alone
proc chain_size {head} {
  set count 0
  set queue [list $head]
  while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr count
    set net [get_nets -of_objects [get_pins $name/Y]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set sink [lindex [split [get_full_name $pin] /] 0]
      if {[is_hold $sink]} {
        lappend queue $sink
      }
    }
  }
  return $count
}

# PATH READING
# The expanded report is read line by line. A report without its start, end,
# both clock arrivals and the slack stops the run, since a path that can't be
# read must not drop out of the table.
proc read_path {text} {
  set lines [split $text "\n"]
  set start [set end [set launch [set capture [set slack ""]]]]
  set source -
  set chain 0
  set chain_delay 0.0
  set block launch
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
    if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
    if {[regexp {data arrival time} $line]} {
      set block capture
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} break
    # The port delays count from the reference register's clock arrival.
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+\S*\s*(input|output) external delay} $line -> delay time]} {
      set $block [expr {$time - $delay}]
      continue
    }
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*(\S+) \(} $line -> delay time pin]} continue
    set instance [lindex [split $pin /] 0]
    if {$block eq "launch"} {
      if {$instance eq [lindex [split $start /] 0]} {
        if {$launch eq ""} {
          set launch $time
        } elseif {$source eq "-"} {
          set source $pin
        }
      }
      if {[is_hold $instance] && [regexp {/Y$} $pin]} {
        incr chain
        set chain_delay [expr {$chain_delay + $delay}]
      }
    } elseif {$capture eq "" && $instance eq [lindex [split $end /] 0]} {
      set capture $time
    }
  }
  foreach field {start end launch capture slack} {
    if {[set $field] eq ""} {
      return {}
    }
  }
  return [list $start $end $launch $capture $slack $chain $chain_delay $source]
}

proc object_of {name} {
  if {[llength [get_ports -quiet $name]]} {
    return [get_ports $name]
  }
  if {[string first / $name] >= 0} {
    return [get_cells [lindex [split $name /] 0]]
  }
  return [get_cells $name]
}

proc hold_path {through scene args} {
  with_output_to_variable text {
    report_checks -through $through -path_delay min -format full_clock_expanded -scenes $scene -digits 2 {*}$args
  }
  if {[regexp {No paths found} $text] || [string trim $text] eq ""} {
    return none
  }
  set path [read_path $text]
  if {![llength $path]} {
    error "can't read the hold path through $through at $scene:\n$text"
  }
  return $path
}

# HOLD PATHS
set stream [open $::env(HOLD_PATHS) w]
set columns [list head buffers mode corner slack start source end launch capture skew chain chain_delay]
puts $stream [join $columns \t]
set unread 0
set total 0
foreach head $heads {
  set through [get_pins $head/Y]
  set buffers [chain_size $head]
  incr total $buffers
  foreach mode $modes {
    set path [hold_path $through [scene_of $mode $hold_corner]]
    if {$path eq "none"} {
      puts $stream [join [list $head $buffers $mode $hold_corner - - - - - - - - -] \t]
      continue
    }
    lassign $path start end launch capture slack chain chain_delay source
    puts $stream [join [list $head $buffers $mode $hold_corner $slack $start $source $end $launch $capture \
      [format %.2f [expr {$capture - $launch}]] $chain [format %.2f $chain_delay]] \t]
    # The same ends at the other corners, for their clock arrivals
    foreach name $other_corners {
      set other [hold_path $through [scene_of $mode $name] -from [object_of $start] -to [object_of $end]]
      if {$other eq "none"} {
        incr unread
        continue
      }
      lassign $other start end launch capture slack chain chain_delay source
      puts $stream [join [list $head $buffers $mode $name $slack $start $source $end $launch $capture \
        [format %.2f [expr {$capture - $launch}]] $chain [format %.2f $chain_delay]] \t]
    }
  }
}
close $stream
if {$total != [llength [get_cells hold*]]} {
  error "the chains hold $total buffers of [llength [get_cells hold*]]"
}
if {$unread} {
  error "$unread paths found at $hold_corner have none at [join $other_corners {, }]"
}
puts "hold paths of [llength $heads] chains in $::env(HOLD_PATHS)"
