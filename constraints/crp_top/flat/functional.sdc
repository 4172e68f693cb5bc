# FACE PIXEL CLOCKS
# As in the face's own constraints, the other camera's input of each face's OR is held at 0, so that exactly one
# camera clock reaches the pixel root mux, and pix_clk of face N is defined at that mux.
foreach face {0 1 2 3} {
    set_case_analysis 0 [get_pins u_face$face/u_clk_mux.u_pix_or/[dict get {pclk_hi B pclk_lo A} $camera]]
    create_generated_clock -name pix_clk$face -source [get_ports $camera$face] -divide_by 1 -combinational \
        [get_pins u_face$face/u_clk_mux.u_root_mux/Y]
}
set_clock_uncertainty -setup [dict get {pclk_hi 96 pclk_lo 192} $camera] [get_clocks pix_clk*]
set_clock_uncertainty -hold 8 [get_clocks pix_clk*]

# FACE CROSSINGS
foreach face {0 1 2 3} {
    set other [dict get {pclk_hi pclk_lo pclk_lo pclk_hi} $camera]$face
    set domains [list core_clk [list pix_clk$face $camera$face] $other]
    foreach launch $domains {
        foreach capture $domains {
            if {$launch eq $capture} continue
            # The face's synchronizers and Gray-coded FIFO words take one core period, as in the face's own constraints.
            set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
            set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}

# SCAN INPUTS OF THE FACES
# The top's false path to the faces' scan_in pins ends nothing in a flat netlist, where those pins are no endpoints.
# The same paths are taken through the pins here.
set_false_path -setup -through [get_pins {u_face*/scan_in[*]}]

# RESETS
# The top's bounds from its reset ports run on through each face's reset pins to the face's synchronizers, and its
# hold false paths from those ports cover the same paths, so the face's own reset exceptions add nothing here.
