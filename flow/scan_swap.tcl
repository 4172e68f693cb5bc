source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_trace.tcl
load_stage 1_floorplan
set block [ord::get_db_block]
set scan_clock_port $::env(SCAN_CLOCK_PORT)
set scan_en [[$block findBTerm scan_en] getNet]

# CANDIDATES
set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend candidates $inst
  }
}

# SYNCHRONIZERS AND UNREACHED CLOCKS
# A flop stays unscanned where the scan clock does not reach its clock, where
# it lies in an instance of a synchronizer wrapper of the RTL, or where it is a
# synchronizer stage by its wiring: its D comes straight from a register on
# another clock root, or from such a first stage.
set wrappers {}
foreach file [glob -nocomplain $::env(RTL_DIR)/*.sv] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pattern {\m(crp_sync|crp_reset_sync)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(}
  foreach {match module instance} [regexp -all -inline $pattern $text] {
    lappend wrappers $instance
  }
}
set wrappers [lsort -unique $wrappers]
puts "synchronizer instances in the RTL: $wrappers"

proc in_wrapper {name} {
  set parts [split [string map {\\ {}} $name] .]
  foreach part [lrange $parts 0 end-1] {
    if {[lsearch -exact $::wrappers $part] >= 0} { return $part }
  }
  return ""
}

array set keep_out {}
foreach inst $candidates {
  set name [$inst getName]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![lindex $root 1]} {
    set keep_out($name) "clock root [lindex $root 0] not on the scan clock"
    continue
  }
  set wrapper [in_wrapper $name]
  if {$wrapper ne ""} {
    set keep_out($name) "inside synchronizer $wrapper"
    continue
  }
  set source [register_behind [[$inst findITerm D] getNet]]
  if {$source ne ""} {
    set source_root [clock_root [[$source findITerm CLK] getNet]]
    if {[lindex $source_root 0] ne [lindex $root 0]} {
      set keep_out($name) "first synchronizer stage after [$source getName]"
    }
  }
}
foreach inst $candidates {
  set name [$inst getName]
  if {[info exists keep_out($name)]} { continue }
  set source [register_behind [[$inst findITerm D] getNet]]
  if {$source ne "" && [info exists keep_out([$source getName])]
      && [string match "first*" $keep_out([$source getName])]} {
    set keep_out($name) "second synchronizer stage after [$source getName]"
  }
}

# SWAP
# The scan flops share D, CLK and QN with the plain ones. SI stays open until
# the chains are stitched after placement.
set swapped 0
foreach inst $candidates {
  set name [$inst getName]
  if {[info exists keep_out($name)]} { continue }
  regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> edge drive vt
  set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$master eq "NULL"} {
    error "no scan flop for [[$inst getMaster] getName]"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

# CLOCK GATE TEST ENABLES
set gates 0
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $scan_en} {
      $pin disconnect
      $pin connect $scan_en
    }
    incr gates
  }
}

# REPORT
file mkdir $level_dir/reports
set report [open $level_dir/reports/scan_swap.txt w]
puts $report "swapped $swapped of [llength $candidates] flops, $gates clock gates on scan_en"
foreach name [lsort -dictionary [array names keep_out]] {
  puts $report "unscanned $name: $keep_out($name)"
}
close $report
puts "swapped $swapped of [llength $candidates] flops, [array size keep_out] left unscanned, $gates clock gates on scan_en"

save_stage 1_scan
