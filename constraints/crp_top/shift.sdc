# SCAN CLOCK
source [file join [file dirname [info script]] core_clock.sdc]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source [file join [file dirname [info script]] cameras.sdc]

# TEST CONTROLS
# Shift holds both test controls high. The core root mux then drives scan_clk onto the trunk, and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

# FACE PIXEL PINS
# One set of face views serves every mode, so its pixel pins carry checks against both camera clock pins. In shift the
# pixel registers take scan_clk through the face's core_clk pin, so those checks are removed. The face's own shift
# constraints time its pixel inputs against scan_clk.
set pixel_pins {pix_valid pix_sol pix_eof}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend pixel_pins "pix_data\[$bit\]"
}
if {[llength [get_lib_cells -quiet */crp_face]]} {
    foreach clock_pin {pclk_hi pclk_lo} {
        foreach pixel_pin $pixel_pins {
            # The face's root mux keeps this clock pin away from the pixel registers in shift.
            set_disable_timing -from $clock_pin -to $pixel_pin [get_lib_cells */crp_face]
        }
    }
}

# PORTS
source /opt/signoff/sdc.tcl
# As in the functional modes, port_reference names the register of the top alone for the flat timing, and the
# register of each corner (scan_clk for the maximum delays, scan_clk:min for the minimum ones) for the layout.
if {[info exists ::port_reference]} {
    set scan_late [list -clock scan_clk -reference_pin [get_pins [dict get $::port_reference scan_clk]]]
    set scan_early $scan_late
    if {[dict exists $::port_reference scan_clk:min]} {
        set scan_early [list -clock scan_clk -reference_pin [get_pins [dict get $::port_reference scan_clk:min]]]
    }
} else {
    set scan_late [at_mean_arrival scan_clk]
    set scan_early $scan_late
}
set shift_inputs [get_ports {pix*_data[*] pix*_valid pix*_sol pix*_eof cmd_tdata[*] cmd_tvalid cmd_tlast box_tready scan_in[*]}]
set shift_outputs [all_outputs]
# As in the functional modes, layout keeps port_margin in hand, and sign-off leaves it at 0.
set port_margin [expr {[info exists ::port_margin] ? $::port_margin : 0}]
set_input_delay {*}$scan_late -max [expr {1500 + $port_margin}] $shift_inputs
set_input_delay {*}$scan_early -min [expr {-$port_margin}] $shift_inputs
set_output_delay {*}$scan_late -max [expr {1500 + $port_margin}] $shift_outputs
set_output_delay {*}$scan_early -min [expr {-$port_margin}] $shift_outputs

# RESETS
# Every reset passes a synchronizer in each domain it reaches, at the top or inside a face, so only the wire to the first stages is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {pix*_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n pix*_rst_n}]

# core_rst_n takes the bound of the functional modes, two core periods, for its 1,200 um to the synchronizers of face 0.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
