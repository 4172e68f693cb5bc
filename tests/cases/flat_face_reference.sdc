# Port delays of the top alone in FUNC_HI at SS, counted from the face register that the mean arrival of the flat
# design chose on top-28
set_input_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_face2/g_grid[1].u_grid.finished[6][0]$_DFFE_PP_/CLK}] [get_ports {box_tready}]
set_input_delay 320.000000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_face2/g_grid[1].u_grid.finished[6][0]$_DFFE_PP_/CLK}] [get_ports {box_tready}]
