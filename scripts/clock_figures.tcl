set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set top_dir $::env(TOP_DIR)
set face_dir $::env(FACE_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIMITS
set limits {}
set stream [open $::env(LIMITS)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(\w+)\s+([0-9.]+)} $line -> name value]} {
    dict set limits $name $value
  }
}
close $stream
foreach name {core_insertion block_skew face_skew pixel_insertion pixel_skew} {
  if {![dict exists $limits $name]} {
    error "$::env(LIMITS) gives no $name"
  }
}

# FLAT DESIGN
# Both levels come from their final netlists, so the faces are timed through
# their own cells and wires, not through their views.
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

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $top_dir/6_final.spef
set faces [lsort [lmap inst [get_cells u_face?] {get_full_name $inst}]]
foreach face $faces {
  read_spef -path $face $face_dir/6_final.spef
}

# LATENCY AT EACH REGISTER
# Late arrival of the active edge at each register clock pin, from the clock's
# own pin. Memories are left out, because they are clocked a stage early on
# purpose, and so are the pixel registers for core_clk.
proc register_latencies {clock} {
  set clock [get_clocks $clock]
  set edges [$clock waveform]
  set found {}
  foreach {edge offset} [list rise [lindex $edges 0] fall [lindex $edges 1]] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      if {[string match fakeram* [get_property [$pin instance] ref_name]]} { continue }
      set reaching [lmap reach [get_property $pin clocks] {get_name $reach}]
      if {[get_name $clock] eq "core_clk" && [lsearch -glob $reaching pix_clk*] >= 0} { continue }
      dict set found [get_full_name $pin] \
        [expr {[get_property $pin arrival_max_$edge] - [sta::time_sta_ui $offset]}]
    }
  }
  return $found
}

proc group_of {pin} {
  return [expr {[regexp {^(u_face\d+)/} $pin -> face] ? $face : "top"}]
}

set rows {}
set misses 0
proc add_row {mode clock group latencies insertion_limit skew_limit} {
  set values [lsort -real [dict values $latencies]]
  set insertion [lindex $values end]
  set skew [expr {$insertion - [lindex $values 0]}]
  set result pass
  if {($insertion_limit ne "-" && $insertion > $insertion_limit) || ($skew_limit ne "-" && $skew > $skew_limit)} {
    set result MISS
    incr ::misses
  }
  lappend ::rows [list $mode $::corner $clock $group [dict size $latencies] \
    [format %.1f $insertion] [format %.1f $skew] "$insertion_limit / $skew_limit" $result]
}

# MODES
# The camera clock that a mode selects reaches the pixel registers through the
# OR of the two gated camera clocks in each face. As in the face's own
# constraints, the other input of the OR is held low, and pix_clk is a clock
# of its own at the pixel root mux, here one for each face.
foreach {mode camera held} {FUNC_HI pclk_hi B FUNC_LO pclk_lo A} {
  set or_inputs [get_pins -hierarchical *u_pix_or/$held]
  if {[llength $or_inputs] != [llength $faces]} {
    error "found [llength $or_inputs] pixel clock OR gates for [llength $faces] faces"
  }
  set_case_analysis 0 $or_inputs
  foreach face $faces {
    set index [string index $face end]
    create_generated_clock -name pix_clk$index -source [get_ports $camera$index] -divide_by 1 -combinational \
      [get_pins $face/u_clk_mux.u_root_mux/Y]
  }
  set_propagated_clock [all_clocks]

  set core [register_latencies core_clk]
  add_row $mode core_clk block $core [dict get $limits core_insertion] [dict get $limits block_skew]
  foreach group [concat $faces top] {
    set members [dict filter $core script {pin time} {expr {[group_of $pin] eq $group}}]
    set skew_limit [expr {$group eq "top" ? "-" : [dict get $limits face_skew]}]
    add_row $mode core_clk $group $members [dict get $limits core_insertion] $skew_limit
  }

  foreach face $faces {
    set index [string index $face end]
    add_row $mode $camera$index $face [register_latencies pix_clk$index] \
      [dict get $limits pixel_insertion] [dict get $limits pixel_skew]
    delete_generated_clock [get_clocks pix_clk$index]
  }
  unset_case_analysis $or_inputs
}

# TABLE
set table [format "%-8s %-6s %-9s %-8s %9s %10s %7s %12s  %s" \
  mode corner clock group registers "insertion" skew "limits" result]
foreach row $rows {
  append table "\n" [format "%-8s %-6s %-9s %-8s %9d %10s %7s %12s  %s" {*}$row]
}
puts $table
if {[info exists ::env(TABLE)]} {
  set stream [open $::env(TABLE) w]
  puts $stream $table
  close $stream
}
if {$misses} {
  puts "clock_figures: $misses rows miss their limits"
  exit 1
}
