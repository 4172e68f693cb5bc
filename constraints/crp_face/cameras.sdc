# CAMERA CLOCKS
create_clock -name pclk_hi -period 3200 [get_ports pclk_hi]
create_clock -name pclk_lo -period 6400 [get_ports pclk_lo]
set_clock_uncertainty -setup 96 [get_clocks pclk_hi]
set_clock_uncertainty -setup 192 [get_clocks pclk_lo]
set_clock_uncertainty -hold 8 [get_clocks {pclk_hi pclk_lo}]
