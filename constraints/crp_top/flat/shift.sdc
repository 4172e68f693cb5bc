source [file join [file dirname [info script]] .. shift.sdc]

# FACE PIXEL CLOCKS
# In shift each face's pixel root mux passes the scan clock from the face's core_clk pin.
foreach face {0 1 2 3} {
    create_generated_clock -name pix_clk$face -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 \
        -combinational [get_pins u_face$face/u_clk_mux.u_root_mux/Y]
}
set_clock_uncertainty -setup 150 [get_clocks pix_clk*]
set_clock_uncertainty -hold 8 [get_clocks pix_clk*]

# FACE CROSSINGS
foreach face {0 1 2 3} {
    set domains [list [list scan_clk pix_clk$face] pclk_hi$face pclk_lo$face]
    foreach launch $domains {
        foreach capture $domains {
            if {$launch eq $capture} continue
            # Only the glitch-free mux's synchronizers and its status synchronizers join the camera clocks to the rest.
            set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
            set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}

# RESETS
# The top's bounds from its reset ports run on through each face's reset pins to the face's synchronizers.
