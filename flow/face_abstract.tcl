source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place

# ABSTRACT CONSTRAINTS
# The views take only the clocks that the FUNC_HI constraints create on ports.
# A driving cell would count the slow library's port driver into every arc, and
# derates would be paid again at the top. Without case analysis and without the
# generated pix_clk, both camera clocks pass the mux, so one set of views serves
# every mode at the top.
proc read_port_clocks {file} {
  set stream [open $file]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set outer [info script]
  info script $file
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^source\s+(.+)$} $line -> target]} {
      set target [uplevel #0 [list subst $target]]
      if {[file extension $target] eq ".sdc"} {
        read_port_clocks $target
      }
    } elseif {[regexp {^set\s+\w+\s+[^\[]*$} $line]} {
      uplevel #0 $line
    } elseif {[regexp {^create_clock\s.*get_ports} $line]} {
      uplevel #0 $line
    }
  }
  info script $outer
}
read_port_clocks [file normalize $::env(FLOW_SDC)]
source $platform/setRC.tcl
estimate_parasitics -placement
report_clock_properties

# VIEWS
write_timing_model -library_name crp_face_$corner $level_dir/crp_face_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/crp_face.lef
}
