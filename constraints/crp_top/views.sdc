# PORT CLOCKS
# The timing views of the top take the clocks on its ports and nothing else, so that one set serves every mode.
# Without case analysis both core_clk and scan_clk reach the trunk through the root mux, and each face's camera
# clocks reach its pixel registers through the face's own mux.
source [file join [file dirname [info script]] core_clock.sdc]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
source [file join [file dirname [info script]] cameras.sdc]
