# SCAN CLOCK
source [file join [file dirname [info script]] core_clock.sdc]
# In shift the top drives scan_clk onto every face's core_clk pin.
create_clock -name scan_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source [file join [file dirname [info script]] cameras.sdc]

# TEST CONTROLS
# Shift holds both test controls high. The pixel root mux then selects core_clk, and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PIXEL CLOCK
# pix_clk is defined at the pixel root mux, which passes scan_clk in shift.
create_generated_clock -name pix_clk -source [get_ports core_clk] -master_clock scan_clk -divide_by 1 -combinational \
    [get_pins -hierarchical *u_root_mux/Y]
set_clock_uncertainty -setup 150 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

source [file join [file dirname [info script]] environment.sdc]

# PORTS
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
# As in the functional modes, layout keeps port_margin in hand, and sign-off leaves it at 0.
set port_margin [expr {[info exists ::port_margin] ? $::port_margin : 0}]
set bus_inputs [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set shift_inputs [get_ports {pix_data[*] pix_valid pix_sol pix_eof reg_valid reg_write reg_addr[*] reg_wdata[*] scan_in[*]}]
set shift_outputs [all_outputs]
set_input_delay {*}$scan_outside -max [expr {1500 + $port_margin}] $shift_inputs
set_input_delay {*}$scan_outside -min [expr {-$port_margin}] [get_ports {pix_data[*] pix_valid pix_sol pix_eof scan_in[*]}]
set_output_delay {*}$scan_outside -max [expr {1500 + $port_margin}] $shift_outputs
set_output_delay {*}$scan_outside -min [expr {-$port_margin}] $shift_outputs

# The top's registers drive the register bus in shift too, so its inputs keep the 40 ps of the functional modes.
set_input_delay {*}$scan_outside -min [expr {40 - $port_margin}] $bus_inputs

# RESETS
# Each reset passes a synchronizer in every domain it reaches, so only the wire to the first stages is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n pix_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n pix_rst_n}]

# CROSSINGS
set domains {{scan_clk pix_clk} pclk_hi pclk_lo}
foreach launch $domains {
    foreach capture $domains {
        if {$launch eq $capture} continue
        # Only the glitch-free mux's synchronizers and its status synchronizers connect the camera clocks to the rest in shift. One core period bounds them as in the functional modes.
        set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        # The synchronizers resolve any hold violation.
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
