name,figure,value
crp_face,bench_cycles,56771
crp_face,bench_px_per_cycle,2
crp_face,cell_area_um2,7408.46
crp_face,core_area_um2,39032.6
crp_face,die_area_um2,39978.8
crp_face,excepted_endpoints,172
crp_face,exceptions,13
crp_face,hold_slack_ns,0.012818
crp_face,max_delays_ns,0.7092
crp_face,period_ns,0.7092
crp_face,power_mw,98.7389
crp_face,setup_slack_ns,0.034492
crp_face,synth_cells,41694
crp_face,timed_endpoints,69717
crp_face,wire_length_um,371830
crp_top,bench_cycles,56771
crp_top,bench_px_per_cycle,2
crp_top,cell_area_um2,8985.64
crp_top,core_area_um2,215338
crp_top,die_area_um2,217401
crp_top,excepted_endpoints,214
crp_top,exceptions,16
crp_top,hold_slack_ns,0.011386
crp_top,max_delays_ns,2.1276
crp_top,period_ns,0.7092
crp_top,power_mw,501.479
crp_top,setup_slack_ns,0.016051
crp_top,synth_cells,41044
crp_top,timed_endpoints,71870
crp_top,wire_length_um,637257
