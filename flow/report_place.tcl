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

puts "\nworst paths"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded

sta::redirect_file_end
