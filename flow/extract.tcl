# EXTRACTION OF RECORD
# The routed layout's wires are extracted from its DEF in the open tool that sign-off extracts with, with the same
# rules and the kit's resistance of each via. Every timing of a routed layout reads this file: the ECO stage, the
# port references, the reports, the views, the clock figures and flat timing. The router's own extraction, used
# inside its repair, reads the same layout differently (tools/README.rst).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$ram.lef
}
if {$::env(LEVEL) eq "crp_top"} {
  read_lef $::env(FACE_LEF)
}
read_def $::env(DEF)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance. Each cut takes the
# kit's resistance per via from the platform's wire settings, given there in
# kilohms; V9, which they leave out, takes that of V8.
set stream [open $platform/setRC.tcl]
set text [read $stream]
close $stream
set cuts {}
foreach {-> cut kilohms} [regexp -all -inline -line {^set_layer_rc -via (V[0-9]+) -resistance (\S+)} $text] {
  dict set cuts $cut [expr {$kilohms * 1000.0}]
}
foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $cuts $cut]} {
    error "no resistance for $cut in $platform/setRC.tcl"
  }
}
dict set cuts V9 [dict get $cuts V8]
dict for {cut ohms} $cuts {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  puts [format "%s %.1f ohm per cut" $cut $ohms]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
