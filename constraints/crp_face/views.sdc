# PORT CLOCKS
# The timing views of the face take the clocks on its ports and nothing else. Without case analysis and the
# generated pix_clk, both camera clocks reach the pixel registers through the glitch-free mux, so one set of views
# serves both functional modes at the top. Drivers, loads and derates are left to the top, which would else pay them
# twice.
source [file join [file dirname [info script]] core_clock.sdc]
create_clock -name core_clk -period $core_period [get_ports core_clk]
source [file join [file dirname [info script]] cameras.sdc]

# SHIFT PATH THROUGH THE PIXEL ROOT MUX
# core_clk reaches the pixel registers only through the root mux's scan input, in shift, where the scan clock runs
# at 5 ns. Left open, that arc would time the pixel logic against the core period and give core_clk a
# minimum period of the pixel logic's length, which no mode has. Every chain starts and ends on a register of the
# core tree, so the scan arcs of the views keep core_clk; the face's own shift constraints time the shift paths
# through the mux.
set_disable_timing -from A1 -to Y [get_cells -hierarchical *u_root_mux]
