lassign $argv level out threads sdc
set sources [lrange $argv 4 end]
set_thread_count $threads

# LIBRARIES
foreach lib $env(SYNTH_LIB_FILES) {
    read_liberty $lib
}
read_lef {*}$env(SYNTH_LEF_FILES)

# CELLS
# The kit's own bars, then every flop without a scan twin, so that layout can swap each flop for SDFHx1 or SDFLx1.
# Scan flops, clock gates and latches come only from the RTL or from layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQN* DFFHQNx2* DFFHQNx3* DFFLQNx2* DFFLQNx3*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
if {$level eq "crp_top"} {
    read_rtl -top crp_top -blackbox crp_face {*}$sources
} else {
    read_rtl -top $level {*}$sources
}
link_design

# Clock gates placed in the RTL stay as written, also where an enable is constant.
set clock_cells [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}

read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_stat.txt
report_checks -path_count 4 > $out/synth_paths.txt
report_check_types > $out/synth_electrical.txt

# CELL COUNTS
set total 0
set sequential 0
set clock_gates 0
array set by_vt {L 0 R 0 SL 0 macro 0}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    incr total
    if {[regexp {^(DFF|SDF|DHL|DLL)} $ref]} {
        incr sequential
    } elseif {[string match ICG* $ref]} {
        incr clock_gates
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt]} {
        incr by_vt($vt)
    } else {
        incr by_vt(macro)
    }
}
set slack [worst_slack -max]
set counts [open $out/synth_counts.txt w]
puts $counts "level $level"
puts $counts "cells $total"
puts $counts "sequential $sequential"
puts $counts "clock_gates $clock_gates"
foreach vt {L R SL macro} {
    puts $counts "vt_$vt $by_vt($vt)"
}
set standard [expr {$total - $by_vt(macro)}]
puts $counts [format "slvt_share %.3f" [expr {$standard ? double($by_vt(SL)) / $standard : 0}]]
puts $counts [format "worst_slack_ps %.1f" $slack]
close $counts
