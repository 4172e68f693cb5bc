set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set worst_count 5

proc refuse {text} {
  puts "path_classes: $::level $::mode $::corner: $text"
  exit 1
}

# INPUTS
foreach name {MODE_SDC CLASSES REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "$name is not set"
  }
}
switch $level {
  crp_face { set inputs [list $::env(LEVEL_DIR)/6_final.odb $::env(LEVEL_DIR)/6_final.spef] }
  crp_top {
    set inputs [list $::env(LEVEL_DIR)/6_final.odb $::env(LEVEL_DIR)/6_final.spef $::env(FACE_LEF) $::env(FACE_LIB_$corner)]
  }
  flat {
    set inputs [list $::env(TOP_DIR)/6_final.v $::env(TOP_DIR)/6_final.spef $::env(FACE_DIR)/6_final.v \
      $::env(FACE_DIR)/6_final.spef $::env(PORT_DELAYS)]
  }
  default { refuse "LEVEL is crp_face, crp_top or flat" }
}
lappend inputs $::env(MODE_SDC) $::env(CLASSES)
foreach path $inputs {
  if {![file isfile $path]} {
    refuse "missing input $path"
  }
}

# CLASS TABLE
set classes {}
set stream [open $::env(CLASSES)]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  set patterns [lassign [regexp -all -inline {\S+} $line] name]
  if {![llength $patterns]} {
    refuse "$::env(CLASSES) line $number: class $name has no pattern"
  }
  foreach pattern $patterns {
    foreach condition [split $pattern &] {
      if {![regexp {^(start|end)[:~].+$} $condition]} {
        refuse "$::env(CLASSES) line $number: can't read the pattern $condition"
      }
    }
  }
  if {[dict exists $classes $name]} {
    refuse "$::env(CLASSES) line $number: class $name is given twice"
  }
  dict set classes $name $patterns
}
close $stream
if {![dict size $classes]} {
  refuse "$::env(CLASSES) holds no class"
}

proc class_of {start end} {
  dict for {name patterns} $::classes {
    foreach pattern $patterns {
      set matched 1
      foreach condition [split $pattern &] {
        regexp {^(start|end)([:~])(.+)$} $condition -> side kind text
        set value [set $side]
        if {$kind eq ":" ? ![string match $text $value] : ![regexp -- $text $value]} {
          set matched 0
          break
        }
      }
      if {$matched} {
        return $name
      }
    }
  }
  return ""
}

# DESIGN
if {$level eq "flat"} {
  set platform $::env(PLATFORM_DIR)
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
    }
  }
  foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$ram.lib
  }
  read_verilog $::env(FACE_DIR)/6_final.v
  read_verilog $::env(TOP_DIR)/6_final.v
  link_design -hier crp_top
  read_spef $::env(TOP_DIR)/6_final.spef
  set faces [lmap inst [get_cells u_face?] {get_full_name $inst}]
  if {[llength $faces] != 4} {
    refuse "found [llength $faces] face instances in $::env(TOP_DIR)/6_final.v"
  }
  foreach face $faces {
    read_spef -path $face $::env(FACE_DIR)/6_final.spef
  }

  # The port budgets count from the register that the top alone counted from
  # in its own session of this mode and corner.
  set stream [open $::env(PORT_DELAYS)]
  set references {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin
    }
  }
  close $stream
  if {![dict size $references]} {
    refuse "$::env(PORT_DELAYS) names no reference register"
  }
  set ::port_reference $references
} else {
  source $::env(FLOW_DIR)/setup.tcl
  load_stage 6_final
  read_spef $level_dir/6_final.spef
}

# Parasitics are read before the constraints, so that a reference register is
# chosen on the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
if {![llength [all_clocks]]} {
  refuse "$::env(MODE_SDC) defines no clock"
}
set_propagated_clock [all_clocks]
if {[sta::endpoint_violation_count max] == 0 && [sta::worst_slack_cmd max] >= 1e29} {
  refuse "$::env(MODE_SDC) constrains no path"
}

# PATH MEASURES
proc name_of {object} {
  return [expr {$object in {"" NULL} ? "-" : [get_full_name $object]}]
}

proc vt_of {instance} {
  set cell [get_property $instance ref_name]
  foreach {suffix vt} {_SL SLVT _L LVT _R RVT} {
    if {[string match *$suffix $cell]} {
      return $vt
    }
  }
  return other
}

# A report of one path: its ends and a window round its slack keep out the
# paths of other groups between the same pins.
proc slack_window {path_end} {
  set slack [get_property $path_end slack]
  return [list -slack_min [expr {$slack - 0.05}] -slack_max [expr {$slack + 0.05}]]
}

proc full_path {path_end side} {
  set start [get_property $path_end startpoint]
  set from [expr {[$start is_top_level_port] ? $start : [$start instance]}]
  with_output_to_variable text {
    report_checks -from $from -to [get_property $path_end endpoint] -path_delay $side -format full_clock_expanded \
      -digits 1 {*}[slack_window $path_end]
  }
  if {![regexp {slack \(} $text]} {
    refuse "no report of the path from [get_full_name $start] to [get_full_name [get_property $path_end endpoint]]"
  }
  return $text
}

# Clock latency at either end, from the expanded report. An input port's
# path counts from the register that its delay refers to, the last clock pin
# before the external delay.
proc clock_pins {text launch_owner capture_owner} {
  set edge ""
  set found {launch - capture -}
  set block launch
  set previous ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      set edge $time
      continue
    }
    if {[regexp {input external delay} $line]} {
      if {$block eq "launch" && [dict get $found launch] eq "-" && $previous ne "" && $edge ne ""} {
        dict set found launch [list $previous [expr {$previous - $edge}]]
      }
      continue
    }
    if {[regexp {data arrival time} $line]} {
      set block capture
      continue
    }
    if {[regexp {slack \(} $line]} break
    if {![regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]?\s*(\S+) \(} $line -> time pin]} continue
    set previous $time
    set owner [expr {$block eq "launch" ? $launch_owner : $capture_owner}]
    if {$owner ne "" && [file dirname $pin] eq $owner && [dict get $found $block] eq "-" && $edge ne ""} {
      dict set found $block [list $time [expr {$time - $edge}]]
    }
  }
  return $found
}

# A step from an input to an output of one instance is cell delay, any other
# step wire delay.
proc same_instance {first second} {
  if {[$first is_top_level_port] || [$second is_top_level_port]} {
    return 0
  }
  return [expr {[get_full_name [$first instance]] eq [get_full_name [$second instance]]}]
}

proc owner_of {pin} {
  return [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
}

proc measure {path_end side} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch [owner_of $start]
  set text [full_path $path_end $side]
  set clocks [clock_pins $text $launch [owner_of $end]]
  set mix {RVT 0 LVT 0 SLVT 0 other 0}
  if {$launch ne ""} {
    dict incr mix [vt_of [$start instance]]
  }
  set depth 0
  set hold 0
  set hold_delay 0.0
  set cell 0.0
  set wire 0.0
  set last ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$last eq ""} {
      if {$launch ne "" && [dict get $clocks launch] ne "-"} {
        set cell [expr {$arrival - [lindex [dict get $clocks launch] 0]}]
      }
    } else {
      set step [expr {$arrival - $last_arrival}]
      if {[same_instance $last $pin]} {
        set cell [expr {$cell + $step}]
        if {[get_full_name [$pin instance]] ne $launch} {
          incr depth
          dict incr mix [vt_of [$pin instance]]
          if {[regexp {^(.*/)?hold\d+$} [get_full_name [$pin instance]]]} {
            incr hold
            set hold_delay [expr {$hold_delay + $step}]
          }
        }
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set last $pin
    set last_arrival $arrival
  }
  if {[dict get $clocks launch] eq "-" || [dict get $clocks capture] eq "-"} {
    set skew -
  } else {
    set skew [expr {[lindex [dict get $clocks capture] 1] - [lindex [dict get $clocks launch] 1]}]
  }
  return [list $depth $hold $hold_delay $cell $wire $mix $skew [sta::time_sta_ui [$path_end crpr]] $text]
}

# FAILING ENDPOINTS
# Each endpoint counts once, at its worst slack, and the count must come out
# as the timer's own, so that no failing endpoint drops out of the classes.
set check_names {max setup min hold}
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0 -sort_by_slack]
  set items {}
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack >= 0} continue
    lappend items [list $slack [name_of [get_property $path_end endpoint]] [name_of [get_property $path_end startpoint]] $path_end]
  }
  set seen {}
  set failing($side) {}
  foreach item [lsort -real -index 0 $items] {
    if {[dict exists $seen [lindex $item 1]]} continue
    dict set seen [lindex $item 1] 1
    lappend failing($side) $item
  }
  set count [sta::endpoint_violation_count $side]
  if {[llength $failing($side)] != $count} {
    refuse "found [llength $failing($side)] failing [dict get $check_names $side] endpoints against $count of the timer"
  }
  set worst_slack [sta::worst_slack_cmd $side]
  set totals($side) [list [expr {$worst_slack >= 1e29 ? "-" : [sta::time_sta_ui $worst_slack]}] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] $count]

  # CLASS OF EACH ENDPOINT
  set unclassified {}
  foreach name [dict keys $classes] {
    set members($side,$name) {}
  }
  foreach item $failing($side) {
    set name [class_of [lindex $item 2] [lindex $item 1]]
    if {$name eq ""} {
      lappend unclassified [lindex $item 1]
      continue
    }
    lappend members($side,$name) $item
  }
  if {[llength $unclassified]} {
    refuse "[llength $unclassified] failing [dict get $check_names $side] endpoints match no class line of\
      $::env(CLASSES), such as [lindex $unclassified 0]"
  }
}

# REPORT
proc slack_text {value} {
  return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}

# The end report gives a line for each path group that reaches the pin, so
# the line with the path's own slack is taken.
proc end_line {path_end side} {
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [format %.1f [get_property $path_end slack]]
  with_output_to_variable text {
    report_checks -to [get_property $path_end endpoint] -path_delay $side -format end -digits 1 \
      {*}[slack_window $path_end]
  }
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[string first "$end " $line] == 0 && [regexp {(-?[\d.]+) \((VIOLATED|MET)\)$} $line -> value] && $value == $slack} {
      return $line
    }
  }
  refuse "can't find the end report of $end at $slack ps"
}

set text "path classes of $level, $mode at $corner\n"
if {$level eq "flat"} {
  append text "design:      $::env(TOP_DIR)/6_final.v with $::env(FACE_DIR)/6_final.v, their extraction\n"
  dict for {clock pin} $::port_reference {
    append text "reference:   $clock at $pin, from $::env(PORT_DELAYS)\n"
  }
} else {
  append text "design:      $level_dir/6_final.odb, $level_dir/6_final.spef\n"
}
append text "constraints: $::env(MODE_SDC)\nclasses:     $::env(CLASSES)\n\n"

set columns "%-8s %-8s %-6s %9s %11s %8s %9s %11s %8s"
set header [format $columns level mode corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
set row [format $columns $level $mode $corner [slack_text [lindex $totals(max) 0]] [format %.1f [lindex $totals(max) 1]] \
  [lindex $totals(max) 2] [slack_text [lindex $totals(min) 0]] [format %.1f [lindex $totals(min) 1]] [lindex $totals(min) 2]]
append text "$header\n$row\n\n"
foreach side {max min} {
  set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} continue
  append text [format "worst %-5s %7.1f  %s -> %s\n" [dict get $check_names $side] [get_property $path_end slack] \
    [name_of [get_property $path_end startpoint]] [name_of [get_property $path_end endpoint]]]
}

set class_columns "%-17s %5s %7s %9s %5s %4s %6s %5s %5s %4s %4s %4s %6s %5s  %s"
set class_rows {}
append text "\nDepth counts the cells between the registers, hold the hold buffers among them and their delay. Cell and\n"
append text "wire give their shares of the data path, and the Vt columns count the launch register and the cells\n"
append text "between. Skew is the capture less the launch clock latency, before the reconvergence pessimism (crpr) is\n"
append text "given back, and an input port launches at the clock latency of the register that its delay refers to.\n"
foreach side {max min} {
  set check [dict get $check_names $side]
  append text "\n[string toupper "$check classes"]\n"
  append text [format $class_columns class ends WNS TNS depth hold "hold ps" cell% wire% RVT LVT SLVT skew crpr "worst path"]\n
  foreach name [dict keys $classes] {
    set items $members($side,$name)
    if {![llength $items]} continue
    lassign [lindex $items 0] slack end start path_end
    lassign [measure $path_end $side] depth hold hold_delay cell wire mix skew crpr path_text
    set worst_text($side,$name) $path_text
    set data [expr {$cell + $wire}]
    set shares [expr {$data > 0 ? [list [expr {100 * $cell / $data}] [expr {100 * $wire / $data}]] : {0 0}}]
    set tns [tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 0}]]
    set line [format $class_columns $name [llength $items] [format %.1f $slack] [format %.1f $tns] $depth $hold [format %.1f $hold_delay] \
      [format %.0f [lindex $shares 0]] [format %.0f [lindex $shares 1]] [dict get $mix RVT] [dict get $mix LVT] \
      [dict get $mix SLVT] [expr {$skew eq "-" ? "-" : [format %+.1f $skew]}] [format %.1f $crpr] "$start -> $end"]
    append text "$line\n"
    lappend class_rows "$check $line"
  }
  if {![llength $failing($side)]} {
    append text "no failing endpoint\n"
  }
}

foreach side {max min} {
  set check [dict get $check_names $side]
  foreach name [dict keys $classes] {
    set items $members($side,$name)
    if {![llength $items]} continue
    append text "\n[string toupper "$check, five worst paths of $name"]\n"
    foreach item [lrange $items 0 $worst_count-1] {
      append text "[end_line [lindex $item 3] $side]\n"
    }
  }
  # The catch-all class is listed whole, so that no endpoint hides in it.
  if {[dict exists $classes other] && [llength $members($side,other)]} {
    append text "\n[string toupper "$check, every endpoint of other"]\n"
    foreach item $members($side,other) {
      append text [format "%9.1f  %s -> %s\n" [lindex $item 0] [lindex $item 2] [lindex $item 1]]
    }
  }
}

foreach side {max min} {
  set check [dict get $check_names $side]
  foreach name [dict keys $classes] {
    set items $members($side,$name)
    if {![llength $items]} continue
    set path_text $worst_text($side,$name)
    append text "\n[string toupper "worst $check path of $name"]\n$path_text"
  }
}

set stream [open $::env(REPORT) w]
puts -nonewline $stream $text
close $stream

# SUMMARY ROWS
if {[info exists ::env(SUMMARY)] && $::env(SUMMARY) ne ""} {
  set stream [open $::env(SUMMARY) w]
  puts $stream $row
  foreach line $class_rows {
    puts $stream "class $level $mode $corner $line"
  }
  close $stream
}
puts "$header\n$row"
