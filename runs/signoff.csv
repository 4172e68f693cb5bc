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
crp_face_1_2,bench_cycles,56771
crp_face_1_2,bench_px_per_cycle,2
crp_face_1_2,cell_area_um2,7388.88
crp_face_1_2,core_area_um2,39032.6
crp_face_1_2,die_area_um2,39978.8
crp_face_1_2,excepted_endpoints,184
crp_face_1_2,exceptions,13
crp_face_1_2,hold_slack_ns,0.010503
crp_face_1_2,max_delays_ns,0.7092
crp_face_1_2,period_ns,0.7092
crp_face_1_2,power_mw,55.2158
crp_face_1_2,setup_slack_ns,0.006587
crp_face_1_2,synth_cells,40369
crp_face_1_2,timed_endpoints,69777
crp_face_1_2,wire_length_um,373501
crp_face_1_3,bench_cycles,60715
crp_face_1_3,bench_px_per_cycle,2
crp_face_1_3,cell_area_um2,7381.74
crp_face_1_3,core_area_um2,39032.6
crp_face_1_3,die_area_um2,39978.8
crp_face_1_3,excepted_endpoints,194
crp_face_1_3,exceptions,13
crp_face_1_3,hold_slack_ns,0.010848
crp_face_1_3,max_delays_ns,0.6667
crp_face_1_3,period_ns,0.6667
crp_face_1_3,power_mw,55.9826
crp_face_1_3,setup_slack_ns,0.023695
crp_face_1_3,synth_cells,41656
crp_face_1_3,timed_endpoints,69792
crp_face_1_3,wire_length_um,371266
crp_face_eco,bench_cycles,56771
crp_face_eco,bench_px_per_cycle,2
crp_face_eco,cell_area_um2,7411.7
crp_face_eco,core_area_um2,39032.6
crp_face_eco,die_area_um2,39978.8
crp_face_eco,excepted_endpoints,184
crp_face_eco,exceptions,13
crp_face_eco,hold_slack_ns,0.012818
crp_face_eco,max_delays_ns,0.7092
crp_face_eco,period_ns,0.7092
crp_face_eco,power_mw,98.7521
crp_face_eco,setup_slack_ns,0.035041
crp_face_eco,synth_cells,41589
crp_face_eco,timed_endpoints,69741
crp_face_eco,wire_length_um,372389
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
crp_top_1_2,bench_cycles,56771
crp_top_1_2,bench_px_per_cycle,2
crp_top_1_2,cell_area_um2,7830.76
crp_top_1_2,core_area_um2,215338
crp_top_1_2,die_area_um2,217401
crp_top_1_2,excepted_endpoints,214
crp_top_1_2,exceptions,16
crp_top_1_2,hold_slack_ns,0.000283
crp_top_1_2,max_delays_ns,2.1276
crp_top_1_2,period_ns,0.7092
crp_top_1_2,power_mw,266.162
crp_top_1_2,setup_slack_ns,0.026409
crp_top_1_2,synth_cells,40877
crp_top_1_2,timed_endpoints,71918
crp_top_1_2,wire_length_um,597601
crp_top_1_3,bench_cycles,60715
crp_top_1_3,bench_px_per_cycle,2
crp_top_1_3,cell_area_um2,8328.58
crp_top_1_3,core_area_um2,215338
crp_top_1_3,die_area_um2,217401
crp_top_1_3,excepted_endpoints,214
crp_top_1_3,exceptions,16
crp_top_1_3,hold_slack_ns,0.003961
crp_top_1_3,max_delays_ns,2.0001
crp_top_1_3,period_ns,0.6667
crp_top_1_3,power_mw,272.574
crp_top_1_3,setup_slack_ns,0.001627
crp_top_1_3,synth_cells,42973
crp_top_1_3,timed_endpoints,75842
crp_top_1_3,wire_length_um,618059
crp_top_eco,bench_cycles,56771
crp_top_eco,bench_px_per_cycle,2
crp_top_eco,cell_area_um2,8985.64
crp_top_eco,core_area_um2,215338
crp_top_eco,die_area_um2,217401
crp_top_eco,excepted_endpoints,214
crp_top_eco,exceptions,16
crp_top_eco,hold_slack_ns,0.011386
crp_top_eco,max_delays_ns,2.1276
crp_top_eco,period_ns,0.7092
crp_top_eco,power_mw,501.532
crp_top_eco,setup_slack_ns,0.016051
crp_top_eco,synth_cells,41044
crp_top_eco,timed_endpoints,71870
crp_top_eco,wire_length_um,637257
