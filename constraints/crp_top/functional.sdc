# CORE CLOCK
source [file join [file dirname [info script]] core_clock.sdc]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source [file join [file dirname [info script]] cameras.sdc]

# TEST CONTROLS
# Scan is off in both functional modes, so the core root mux passes core_clk and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

# FACE PIXEL PINS
# One set of face views serves every mode, so its pixel pins carry checks against all three of its clock pins. In a
# functional mode the pixel registers take only the selected camera clock, so the checks against the others are removed.
set pixel_pins {pix_valid pix_sol pix_eof}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend pixel_pins "pix_data\[$bit\]"
}
if {[llength [get_lib_cells -quiet */crp_face]]} {
    foreach clock_pin [list core_clk [dict get {pclk_hi pclk_lo pclk_lo pclk_hi} $camera]] {
        foreach pixel_pin $pixel_pins {
            # The face's mux and root mux keep this clock pin away from the pixel registers in this mode.
            set_disable_timing -from $clock_pin -to $pixel_pin [get_lib_cells */crp_face]
        }
    }
}

# PIXEL PORTS
# Each camera drives its data against the pclk edge at the pin.
foreach face {0 1 2 3} {
    set pixel_inputs [get_ports "pix${face}_data[*] pix${face}_valid pix${face}_sol pix${face}_eof"]
    set_input_delay -clock $camera$face -max $pixel_max $pixel_inputs
    set_input_delay -clock $camera$face -min 100 $pixel_inputs
}

# STREAMS AND SCAN
source /opt/signoff/sdc.tcl
# The flat timing of the top with its faces sets port_reference to the register that the top alone counts from,
# because the mean arrival of the flat design takes in the faces' registers as well. The layout's sessions that time
# the slow and the fast corner together name there the register that each corner's own session counts from: the key
# core_clk for the maximum delays, chosen at SS, and core_clk:min for the minimum ones, chosen at FF.
if {[info exists ::port_reference]} {
    set core_late [list -clock core_clk -reference_pin [get_pins [dict get $::port_reference core_clk]]]
    set core_early $core_late
    if {[dict exists $::port_reference core_clk:min]} {
        set core_early [list -clock core_clk -reference_pin [get_pins [dict get $::port_reference core_clk:min]]]
    }
} else {
    set core_late [at_mean_arrival core_clk]
    set core_early $core_late
}
# Layout keeps port_margin in hand at every port budget, for the spread between the reference register of its own
# sessions and the one that sign-off, on the final layout, counts from. Sign-off leaves it at 0.
set port_margin [expr {[info exists ::port_margin] ? $::port_margin : 0}]
set core_inputs [get_ports {cmd_tdata[*] cmd_tvalid cmd_tlast box_tready scan_in[*]}]
set core_outputs [get_ports {cmd_tready box_tdata[*] box_tvalid box_tlast scan_out[*]}]
set_input_delay {*}$core_late -max [expr {320 + $port_margin}] $core_inputs
set_input_delay {*}$core_early -min [expr {-$port_margin}] $core_inputs
set_output_delay {*}$core_late -max [expr {320 + $port_margin}] $core_outputs
set_output_delay {*}$core_early -min [expr {-$port_margin}] $core_outputs

# scan_en is 0 here, so scan_in reaches only scan inputs that no flop selects, and scan_out carries the chain ends,
# which no functional path uses. Setup from and to these ports is therefore removed, and hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Between the faces the chains run from each face's scan_out pins through lockup latches into the next face's scan_in
# pins, which inside the face reach only scan inputs as well.
set_false_path -setup -through [get_pins {u_face*/scan_out[*]}]
set_false_path -setup -to [get_pins {u_face*/scan_in[*]}]

# RESETS
# Every reset passes a synchronizer in each domain it reaches, at the top or inside a face, so only the wire to the first stages is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {pix*_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n pix*_rst_n}]

# core_rst_n runs about 900 um from its pin to the north edge of face 0, and about 300 um more inside to the face's
# synchronizers. Two core periods let a face leave reset up to three cycles after the top's decoder. A command takes
# at least five cycles from its first beat to a face's register bus, so no access can reach a face still in reset.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
