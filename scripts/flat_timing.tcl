set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set top_dir $::env(TOP_DIR)
set face_dir $::env(FACE_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIMITS
set unconstrained_limits $::env(UNCONSTRAINED_LIMITS)
if {![dict exists $unconstrained_limits $mode]} {
  error "UNCONSTRAINED_LIMITS gives no $mode"
}
set unconstrained_limit [dict get $unconstrained_limits $mode]

# The slow corner judges setup and hold, and the fast one hold. Both are reported at both.
set judged [dict get {SS {max min} TT {} FF min} $corner]

set pending {}
if {[file exists $::env(PENDING)]} {
  set stream [open $::env(PENDING)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $stream
}

# FLAT DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$ram.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$ram.lib
}
read_verilog $face_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design -hier crp_top

read_spef $top_dir/6_final.spef
set faces [lsort [lmap inst [get_cells u_face?] {get_full_name $inst}]]
if {[llength $faces] != 4} {
  error "found [llength $faces] face instances in $top_dir/6_final.v"
}
foreach face $faces {
  read_spef -path $face $face_dir/6_final.spef
}

# PORT REFERENCE
# The port budgets count from the register that the top alone counts from in
# this mode and at this corner, read from the port delays of its own session,
# because the mean arrival of the flat design takes in the faces' registers.
# A register inside a face is refused, since the top alone sees the faces as
# views only.
proc refuse {text} {
  puts "flat_timing: $::mode $::corner: $text"
  exit 1
}

proc port_delays {path} {
  set stream [open $path]
  set lines [lsort [lsearch -all -inline -regexp [split [read $stream] "\n"] {^set_(input|output)_delay }]]
  close $stream
  return $lines
}

set top_delays [port_delays $::env(PORT_DELAYS)]
set references {}
foreach line $top_delays {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
if {![dict size $references]} {
  refuse "$::env(PORT_DELAYS) names no reference register"
}
set port_references {}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    refuse "$::env(PORT_DELAYS) gives $clock [dict size $pins] reference registers"
  }
  set pin [lindex [dict keys $pins] 0]
  if {[llength [get_pins -quiet $pin]] != 1} {
    refuse "the reference register $pin of $clock is not in the flat design"
  }
  if {[regexp {^u_face\d+/} $pin]} {
    refuse "the reference register $pin of $clock lies inside a face"
  }
  dict set port_references $clock $pin
}
set ::port_reference $port_references

# Parasitics are read before the constraints, as in the top's own session.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# The port delays must come out as the top alone's, line for line.
set written [file tempfile path]
close $written
write_sdc -no_timestamp -digits 6 $path
set flat_delays [port_delays $path]
file delete $path
set missing {}
foreach line $top_delays {
  if {$line ni $flat_delays} {
    lappend missing $line
  }
}
set extra {}
foreach line $flat_delays {
  if {$line ni $top_delays} {
    lappend extra $line
  }
}

# PATH GROUPS
# A path belongs to a face when it starts and ends in it, to the top when it
# starts and ends outside every face, and crosses a boundary otherwise.
foreach face $faces {
  set members [get_cells $face/*]
  group_path -name $face -from $members -to $members
}
group_path -name across -through [get_pins u_face?/*]

proc side_of {pin} {
  return [expr {[regexp {^(u_face\d+)/} [get_full_name $pin] -> face] ? $face : "top"}]
}

proc category_of {path_end} {
  set start [side_of [get_property $path_end startpoint]]
  set end [side_of [get_property $path_end endpoint]]
  if {$start ne $end} {
    return across
  }
  return [expr {$start eq "top" ? "top" : "face"}]
}

proc name_of {object} {
  return [expr {$object in {"" NULL} ? "-" : [get_full_name $object]}]
}

# SLACK BY CATEGORY
# Each group gives its five worst endpoints and every violating one. The
# category comes from the path's own ends, and a path whose group disagrees
# with it stops the run, since it would be counted in the wrong place.
set categories {face top across}
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
set worst_count 5
foreach side {max min} {
  foreach category $categories {
    set worst($side,$category) {}
    set violations($side,$category) {}
  }
  foreach group $groups {
    set expected [expr {$group in $faces ? "face" : ($group eq "across" ? "across" : "top")}]
    foreach {kind count limits} [list worst $worst_count {} violations 1000000 {-slack_max 0}] {
      set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count $count \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack {*}$limits]
      foreach path_end $ends {
        set category [category_of $path_end]
        if {$category ne $expected} {
          error "path group $group holds a path in $category, from [name_of [get_property $path_end startpoint]]\
            to [name_of [get_property $path_end endpoint]]"
        }
        set slack [get_property $path_end slack]
        if {$kind eq "violations" && $slack >= 0} continue
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {$kind eq "violations"} {
          lappend violations($side,$category) [list $slack $endpoint]
          continue
        }
        # A path end is read out at once, because later searches can release it.
        set start [get_property $path_end startpoint]
        set from [expr {[$start is_top_level_port] ? [list port [get_full_name $start]] \
          : [list cell [get_full_name [$start instance]]]}]
        lappend worst($side,$category) [list $slack $endpoint [name_of [get_property $path_end startpoint_clock]] \
          [name_of [get_property $path_end endpoint_clock]] [name_of $start] $from]
      }
    }
  }
}

# An endpoint that several groups reach counts once, at its worst slack.
proc worst_by_endpoint {items} {
  set seen {}
  set kept {}
  foreach item [lsort -real -index 0 $items] {
    if {[dict exists $seen [lindex $item 1]]} continue
    dict set seen [lindex $item 1] 1
    lappend kept $item
  }
  return $kept
}

foreach side {max min} {
  set found {}
  foreach category $categories {
    set worst($side,$category) [lrange [worst_by_endpoint $worst($side,$category)] 0 $worst_count-1]
    set slacks [lmap item [worst_by_endpoint $violations($side,$category)] {lindex $item 0}]
    set first [expr {[llength $worst($side,$category)] ? [lindex $worst($side,$category) 0 0] : "-"}]
    set totals($side,$category) [list $first [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] : 0.0}] [llength $slacks]]
    lappend found {*}$worst($side,$category)
  }
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set totals($side,all) [list $wns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]

  # The groups must hold the design's worst path.
  if {![llength $found]} {
    error "no path group holds a timed $side path"
  }
  set first [lindex [lsort -real -index 0 $found] 0 0]
  if {abs($first - $wns) > 0.01} {
    error "the worst $side slack of the path groups is $first ps against $wns ps of the design"
  }
}

# UNCONSTRAINED ENDPOINTS
# The check prints its count and then one pin a line. Any other text stops the
# run, since a count that can't be read must not pass.
with_output_to_variable unconstrained_text {check_setup -verbose -unconstrained_endpoints}
set unconstrained_text [string trim $unconstrained_text]
set unconstrained_pins {}
if {$unconstrained_text ne ""} {
  set lines [split $unconstrained_text "\n"]
  if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?\.} [lindex $lines 0] -> unconstrained_count]} {
    error "can't read the unconstrained endpoint count from: [lindex $lines 0]"
  }
  set unconstrained_pins [lmap line [lrange $lines 1 end] {string trim $line}]
  if {[llength $unconstrained_pins] != $unconstrained_count} {
    error "the check names $unconstrained_count unconstrained endpoints and lists [llength $unconstrained_pins]"
  }
}

# PORT PATHS
# Worst setup and hold of each port group, beside the top alone's
set top_slacks {}
set top_arrivals {}
set stream [open $::env(PORT_SLACKS)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^slack (\S+) (input|output) (setup|hold) (\S+)$} $line -> group direction check slack]} {
    dict set top_slacks [list $group $direction $check] $slack
  } elseif {[regexp {^reference (\S+) \S+ (\S+)$} $line -> clock arrival]} {
    dict set top_arrivals $clock $arrival
  } elseif {$line ne ""} {
    error "can't read $::env(PORT_SLACKS): $line"
  }
}
close $stream

proc arrival_of {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

set port_groups {}
foreach line $flat_delays {
  if {[regexp {^set_(input|output)_delay .* \[get_ports \{([^\}]+)\}\]$} $line -> direction port]} {
    dict set port_groups [list [regsub {\[\d+\]$} $port {}] $direction] $port 1
  }
}
set port_rows {}
set unmatched {}
dict for {key members} $port_groups {
  lassign $key group direction
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths [dict get {input -from output -to} $direction] [get_ports [dict keys $members]] \
      -path_delay $side -group_path_count 1 -sort_by_slack]
    set flat [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "-"}]
    if {![dict exists $top_slacks [list $group $direction $check]]} {
      lappend unmatched "$group $check"
      continue
    }
    lappend port_rows [list $group $direction $check $flat [dict get $top_slacks [list $group $direction $check]]]
  }
}

# VERDICT
set failures {}
if {[llength $missing] || [llength $extra]} {
  lappend failures "[llength $missing] port delays of the top alone are missing and [llength $extra] others are set,\
    such as [expr {[llength $missing] ? [lindex $missing 0] : "-"}] against [expr {[llength $extra] ? [lindex $extra 0] : "-"}]"
}
if {[llength $unmatched]} {
  lappend failures "$::env(PORT_SLACKS) gives no slack for [join $unmatched {, }]"
}
set notes {}
set check_names {max setup min hold}
foreach side $judged {
  set wns [lindex $totals($side,all) 0]
  if {$wns < 0} {
    set key flat_[dict get $check_names $side]_$mode
    if {$key in $pending} {
      lappend notes "[dict get $check_names $side] slack [format %.1f $wns] ps, listed as $key in $::env(PENDING)"
    } else {
      lappend failures "[dict get $check_names $side] slack [format %.1f $wns] ps, not listed as $key in $::env(PENDING)"
    }
  }
}
if {[llength $unconstrained_pins] > $unconstrained_limit} {
  lappend failures "[llength $unconstrained_pins] unconstrained endpoints, more than the $unconstrained_limit expected"
}
set result [expr {[llength $failures] ? "MISS" : ([llength $notes] ? "pending" : "pass")}]

# REPORT
proc slack_text {value} {
  return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}

set text "flat timing of crp_top, $mode at $corner\n"
append text "top:         $top_dir/6_final.v, $top_dir/6_final.spef\n"
append text "faces:       $face_dir/6_final.v, $face_dir/6_final.spef under [join $faces {, }]\n"
append text "constraints: $::env(MODE_SDC)\n"
dict for {clock pin} $port_references {
  set top_arrival [expr {[dict exists $top_arrivals $clock] ? "[dict get $top_arrivals $clock] ps" : "-"}]
  append text [format "reference:   %s at %s, %.1f ps here, %s in the top alone\n" $clock $pin \
    [arrival_of [get_pins $pin]] $top_arrival]
}
append text "judged:      [expr {[llength $judged] ? [join [lmap side $judged {dict get $check_names $side}] { and }] : "nothing"}] at this corner\n\n"

set columns "%-8s %-6s %9s %10s %9s %9s %10s %9s %13s  %s"
set header [format $columns mode corner "setup WNS" "setup TNS" violating "hold WNS" "hold TNS" violating unconstrained result]
set row [format $columns $mode $corner \
  [slack_text [lindex $totals(max,all) 0]] [format %.1f [lindex $totals(max,all) 1]] [lindex $totals(max,all) 2] \
  [slack_text [lindex $totals(min,all) 0]] [format %.1f [lindex $totals(min,all) 1]] [lindex $totals(min,all) 2] \
  "[llength $unconstrained_pins] / $unconstrained_limit" $result]
append text "$header\n$row\n\n"

append text [format "%-6s %-8s %9s %10s %9s\n" check category WNS TNS violating]
foreach side {max min} {
  foreach category [concat $categories all] {
    lassign $totals($side,$category) wns tns violating
    append text [format "%-6s %-8s %9s %10.1f %9d\n" [dict get $check_names $side] $category [slack_text $wns] $tns $violating]
  }
}

set headings {face "inside a face" top "inside the top" across "across a face boundary"}
foreach side {max min} {
  foreach category $categories {
    append text "\n[string toupper "[dict get $check_names $side], five worst paths [dict get $headings $category]"]\n"
    append text [format "%9s  %-9s %-9s %s\n" slack launch capture "startpoint -> endpoint"]
    foreach item $worst($side,$category) {
      lassign $item slack endpoint launch capture startpoint
      append text [format "%9.1f  %-9s %-9s %s -> %s\n" $slack $launch $capture $startpoint $endpoint]
    }
  }
}

append text "\nPORT PATHS, FLAT AND TOP ALONE\n"
append text [format "%-12s %-6s %-5s %9s %9s %10s\n" group port check flat "top alone" difference]
foreach port_row $port_rows {
  lassign $port_row group direction check flat top
  set difference [expr {$flat eq "-" || $top eq "-" ? "-" : [format %+.1f [expr {$flat - $top}]]}]
  append text [format "%-12s %-6s %-5s %9s %9s %10s\n" $group $direction $check $flat $top $difference]
}

append text "\nUNCONSTRAINED ENDPOINTS\n"
foreach pin $unconstrained_pins {
  append text "$pin\n"
}

append text "\nRESULT\n"
foreach line [concat $failures $notes] {
  append text "$line\n"
}
append text "$result\n"

# The worst path of each check and category in full.
foreach side {max min} {
  foreach category $categories {
    set item [lindex $worst($side,$category) 0]
    if {![llength $item]} continue
    lassign [lindex $item 5] from_kind from_name
    set from [expr {$from_kind eq "port" ? [get_ports $from_name] : [get_cells $from_name]}]
    with_output_to_variable path_text {
      report_checks -from $from -to [concat [get_pins -quiet [lindex $item 1]] [get_ports -quiet [lindex $item 1]]] \
        -path_delay $side -format full_clock_expanded -digits 1
    }
    append text "\n[string toupper "worst [dict get $check_names $side] path [dict get $headings $category]"]\n$path_text"
  }
}

set stream [open $::env(REPORT) w]
puts -nonewline $stream $text
close $stream

# The target's summary takes one row from each session.
if {[info exists ::env(SUMMARY)] && $::env(SUMMARY) ne ""} {
  set first [expr {![file exists $::env(SUMMARY)]}]
  set stream [open $::env(SUMMARY) a]
  if {$first} {
    puts $stream $header
  }
  puts $stream $row
  close $stream
}

puts "$header\n$row"
foreach line $failures {
  puts "flat_timing: $mode $corner: $line"
}
if {[llength $failures]} {
  exit 1
}
