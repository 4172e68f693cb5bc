# CAMERA CLOCKS
foreach face {0 1 2 3} {
    create_clock -name pclk_hi$face -period 3200 [get_ports pclk_hi$face]
    create_clock -name pclk_lo$face -period 6400 [get_ports pclk_lo$face]
}
set_clock_uncertainty -setup 96 [get_clocks pclk_hi*]
set_clock_uncertainty -setup 192 [get_clocks pclk_lo*]
set_clock_uncertainty -hold 8 [get_clocks {pclk_hi* pclk_lo*}]
