# CORE CLOCK
source [file join [file dirname [info script]] core_clock.sdc]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source [file join [file dirname [info script]] cameras.sdc]

# TEST CONTROLS
# Scan is off in both functional modes, so the pixel root mux passes the glitch-free mux and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PIXEL CLOCK
# The glitch-free mux ORs its two gated branches. Holding the other camera's input of the OR at 0 lets exactly one camera clock reach pix_clk, as the RATE select does in this mode.
set_case_analysis 0 [get_pins -hierarchical *u_pix_or/[dict get {pclk_hi B pclk_lo A} $camera]]

# pix_clk is defined at the pixel root mux, which drives the capture and FIFO write tree.
create_generated_clock -name pix_clk -source [get_ports $camera] -divide_by 1 -combinational \
    [get_pins -hierarchical *u_root_mux/Y]
set_clock_uncertainty -setup [dict get {pclk_hi 96 pclk_lo 192} $camera] [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

source [file join [file dirname [info script]] environment.sdc]

# PIXEL PORT
# The camera drives its data against the pclk edge at the pin, and the face samples it on the falling edge of pix_clk.
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_sol pix_eof}]
set_input_delay -clock $camera -max $pixel_max $pixel_inputs
set_input_delay -clock $camera -min 100 $pixel_inputs

# REGISTER BUS, RESULTS AND SCAN
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
# Layout keeps port_margin in hand at every port budget, because its sessions of two corners can count from another
# register at the mean arrival than sign-off, which times each corner in a session of its own. Sign-off leaves it at 0.
set port_margin [expr {[info exists ::port_margin] ? $::port_margin : 0}]
set bus_inputs [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set core_inputs [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*] scan_in[*]}]
set core_outputs [get_ports {reg_ack reg_rdata[*] res_* scan_out[*]}]
set_input_delay {*}$core_outside -max [expr {0.6 * $core_period + $port_margin}] $core_inputs
set_input_delay {*}$core_outside -min [expr {-$port_margin}] [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max [expr {0.6 * $core_period + $port_margin}] $core_outputs
set_output_delay {*}$core_outside -min [expr {-$port_margin}] $core_outputs

# The bus comes from the top's relay registers, which stand in the north strip straight above the face's bus pins,
# so a bus input changes no earlier than their clock-to-output after the mean clock arrival of the face's
# registers, and 40 ps is taken. Counted from the mean arrival, the registers at the north edge would otherwise
# take hold buffers on every bus input. The hold arcs of the face views carry no derate, so the flat timing of the
# top with its faces judges these paths at SS and at FF.
set_input_delay {*}$core_outside -min [expr {40 - $port_margin}] $bus_inputs

# RESETS
# Each reset passes a synchronizer in every domain it reaches, so only the wire to the first stages is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n pix_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n pix_rst_n}]

# CROSSINGS
set other [dict get {pclk_hi pclk_lo pclk_lo pclk_hi} $camera]
set domains [list core_clk [list pix_clk $camera] $other]
foreach launch $domains {
    foreach capture $domains {
        if {$launch eq $capture} continue
        # Paths between domains end in synchronizers, or carry FIFO words that are read only after their Gray pointer has passed one. One core period bounds both.
        set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        # The synchronizers resolve any hold violation, and the FIFO word is stable for the pointer's synchronizer delay.
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
