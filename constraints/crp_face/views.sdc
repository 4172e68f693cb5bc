# PORT CLOCKS
# The timing views of the face take the clocks on its ports and nothing else. Without case analysis and the
# generated pix_clk, both camera clocks and core_clk reach the pixel registers through the two muxes, so one set of
# views serves every mode at the top. Drivers, loads and derates are left to the top, which would else pay them twice.
create_clock -name core_clk -period 709.2 [get_ports core_clk]
source [file join [file dirname [info script]] cameras.sdc]
