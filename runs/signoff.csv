name,figure,value
crp_face,bench_cycles,56659
crp_face,bench_px_per_cycle,2
crp_face,cell_area_um2,7361.68
crp_face,core_area_um2,41638.8
crp_face,die_area_um2,42616.1
crp_face,excepted_endpoints,172
crp_face,exceptions,13
crp_face,hold_slack_ns,0.012671
crp_face,max_delays_ns,0.7092
crp_face,period_ns,0.7092
crp_face,power_mw,99.075
crp_face,setup_slack_ns,0.034934
crp_face,synth_cells,41694
crp_face,timed_endpoints,69717
crp_face,wire_length_um,368983
crp_top,bench_cycles,56659
crp_top,bench_px_per_cycle,2
crp_top,cell_area_um2,8939.74
crp_top,core_area_um2,225360
crp_top,die_area_um2,227472
crp_top,excepted_endpoints,214
crp_top,exceptions,16
crp_top,hold_slack_ns,0.002056
crp_top,max_delays_ns,2.1276
crp_top,period_ns,0.7092
crp_top,power_mw,502.107
crp_top,setup_slack_ns,0.008969
crp_top,synth_cells,40192
crp_top,timed_endpoints,70070
crp_top,wire_length_um,615240
