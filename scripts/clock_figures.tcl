source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(STAGE)
set ::clock_tree_built 1
read_mode_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $level_dir/$::env(STAGE).spef

# CLOCK TREE FIGURES
# Latency of the active edge at each register clock pin, late derate
# included. Memories are left out, because they are clocked a stage early on
# purpose. A pixel register counts only for pix_clk.
foreach name $::env(CLOCKS) {
  set clock [get_clocks $name]
  set edges [$clock waveform]
  set late {}
  set early {}
  foreach {edge offset} [list rise [lindex $edges 0] fall [lindex $edges 1]] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      if {[string match fakeram* [get_property [$pin instance] ref_name]]} { continue }
      set reaching [lmap reach [get_property $pin clocks] {get_name $reach}]
      if {$name ni $reaching || ($name eq "core_clk" && "pix_clk" in $reaching)} { continue }
      lappend late [expr {[get_property $pin arrival_max_$edge] - [sta::time_sta_ui $offset]}]
      lappend early [expr {[get_property $pin arrival_min_$edge] - [sta::time_sta_ui $offset]}]
    }
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  puts [format "%s %s %s: %d registers, insertion %.1f ps, late %.1f to %.1f ps (skew %.1f), early from %.1f ps" \
    $::env(MODE) $corner $name [llength $late] [lindex $late end] [lindex $late 0] [lindex $late end] \
    [expr {[lindex $late end] - [lindex $late 0]}] [lindex $early 0]]
}
