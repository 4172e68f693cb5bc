source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place
set mode $::env(MODE)
read_mode_sdc $::env(MODE_SDC)
estimate_parasitics -placement

file mkdir $level_dir/reports
sta::redirect_file_begin $level_dir/reports/place_$mode.txt

puts "mode $mode, corner $corner, placement parasitics, ideal clocks"
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# PATH GROUPS
# Slack of the loops and memory paths that bound the level.
set memories [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $memories]} {
  puts "\nmemory inputs"
  report_checks -to $memories -path_delay max -format end -group_path_count 1
  puts "\nmemory outputs"
  report_checks -from $memories -path_delay max -format end -group_path_count 1
}
if {[info exists ::env(LOOP_CELLS)] && $::env(LOOP_CELLS) ne ""} {
  set loop [get_cells $::env(LOOP_CELLS)]
  if {[llength $loop]} {
    puts "\naccumulate loop"
    report_checks -from $loop -to $loop -path_delay max -format full_clock_expanded
  }
}

# THRESHOLD FLAVOURS
# Tap, fill and decap cells are not counted.
array set flavour {L 0 R 0 SL 0}
set standard 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { continue }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr flavour($vt)
    incr standard
  }
}
puts [format "\ncells %d: LVT %d, RVT %d, SLVT %d, SLVT share %.1f%%" $standard \
        $flavour(L) $flavour(R) $flavour(SL) [expr {100.0 * $flavour(SL) / max($standard, 1)}]]

puts "\nworst paths"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded

sta::redirect_file_end

# ROUTABILITY
# A trial route of a copy, once a level. Its summary goes to the log.
if {$mode eq "FUNC_HI"} {
  source $::env(TOOL_HOOKS)/routing.tcl
  set routable [trial_route $level_dir/reports/place_congestion.rpt]
  set report [open $level_dir/reports/place_$mode.txt a]
  puts $report "\ntrial route: [expr {$routable ? "routes" : "does not route"}], crowded places in place_congestion.rpt"
  close $report
}
