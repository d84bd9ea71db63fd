name,figure,value
ixworth_seq,bench_match_wait_cycles,5
ixworth_seq,bench_power_from_ns,509569
ixworth_seq,bench_power_to_ns,514140
ixworth_seq,bench_vectors_per_group_cycle,1
ixworth_seq,cell_area_um2,512325
ixworth_seq,core_area_um2,5.2284e+06
ixworth_seq,die_area_um2,9.09626e+06
ixworth_seq,excepted_endpoints,2824
ixworth_seq,exceptions,21
ixworth_seq,hold_slack_ns,0.119165
ixworth_seq,max_delays_ns,11.428
ixworth_seq,period_ns,11.428
ixworth_seq,power_mw,167.36
ixworth_seq,setup_slack_ns,1.13255
ixworth_seq,synth_cells,17642
ixworth_seq,timed_endpoints,39164
ixworth_seq,wire_length_um,2.45991e+06
ixworth_seq_100,bench_match_wait_cycles,5
ixworth_seq_100,bench_power_from_ns,509315
ixworth_seq_100,bench_power_to_ns,513315
ixworth_seq_100,bench_vectors_per_group_cycle,1
ixworth_seq_100,cell_area_um2,515235
ixworth_seq_100,core_area_um2,5.2284e+06
ixworth_seq_100,die_area_um2,9.09626e+06
ixworth_seq_100,excepted_endpoints,2788
ixworth_seq_100,exceptions,22
ixworth_seq_100,hold_slack_ns,0.126146
ixworth_seq_100,max_delays_ns,10
ixworth_seq_100,period_ns,10
ixworth_seq_100,power_mw,192.049
ixworth_seq_100,setup_slack_ns,0.140851
ixworth_seq_100,synth_cells,17668
ixworth_seq_100,timed_endpoints,39163
ixworth_seq_100,wire_length_um,2.49571e+06
ixworth_seq_1k,bench_match_wait_cycles,5
ixworth_seq_1k,bench_power_from_ns,509315
ixworth_seq_1k,bench_power_to_ns,513315
ixworth_seq_1k,bench_vectors_per_group_cycle,1
ixworth_seq_1k,cell_area_um2,516598
ixworth_seq_1k,core_area_um2,3.48397e+06
ixworth_seq_1k,die_area_um2,6.73922e+06
ixworth_seq_1k,excepted_endpoints,2828
ixworth_seq_1k,exceptions,22
ixworth_seq_1k,hold_slack_ns,0.121971
ixworth_seq_1k,max_delays_ns,10
ixworth_seq_1k,period_ns,10
ixworth_seq_1k,power_mw,179.203
ixworth_seq_1k,setup_slack_ns,1.21794
ixworth_seq_1k,synth_cells,17585
ixworth_seq_1k,timed_endpoints,38918
ixworth_seq_1k,wire_length_um,2.40799e+06
ixworth_seq_eco,bench_match_wait_cycles,5
ixworth_seq_eco,bench_power_from_ns,509569
ixworth_seq_eco,bench_power_to_ns,514140
ixworth_seq_eco,bench_vectors_per_group_cycle,1
ixworth_seq_eco,cell_area_um2,518029
ixworth_seq_eco,core_area_um2,5.2284e+06
ixworth_seq_eco,die_area_um2,9.09626e+06
ixworth_seq_eco,excepted_endpoints,2824
ixworth_seq_eco,exceptions,21
ixworth_seq_eco,hold_slack_ns,0.119165
ixworth_seq_eco,max_delays_ns,11.428
ixworth_seq_eco,period_ns,11.428
ixworth_seq_eco,power_mw,167.373
ixworth_seq_eco,setup_slack_ns,1.13166
ixworth_seq_eco,synth_cells,17682
ixworth_seq_eco,timed_endpoints,39196
ixworth_seq_eco,wire_length_um,2.47113e+06
ixworth_seq_eco12,bench_match_wait_cycles,5
ixworth_seq_eco12,bench_power_from_ns,509569
ixworth_seq_eco12,bench_power_to_ns,514140
ixworth_seq_eco12,bench_vectors_per_group_cycle,1
ixworth_seq_eco12,cell_area_um2,518029
ixworth_seq_eco12,core_area_um2,5.2284e+06
ixworth_seq_eco12,die_area_um2,9.09626e+06
ixworth_seq_eco12,excepted_endpoints,2824
ixworth_seq_eco12,exceptions,21
ixworth_seq_eco12,hold_slack_ns,0.119165
ixworth_seq_eco12,max_delays_ns,11.428
ixworth_seq_eco12,period_ns,11.428
ixworth_seq_eco12,power_mw,167.38
ixworth_seq_eco12,setup_slack_ns,1.13166
ixworth_seq_eco12,synth_cells,17662
ixworth_seq_eco12,timed_endpoints,39204
ixworth_seq_eco12,wire_length_um,2.47453e+06
ixworth_seq_eco13,bench_match_wait_cycles,5
ixworth_seq_eco13,bench_power_from_ns,509569
ixworth_seq_eco13,bench_power_to_ns,514140
ixworth_seq_eco13,bench_vectors_per_group_cycle,1
ixworth_seq_eco13,cell_area_um2,518029
ixworth_seq_eco13,core_area_um2,5.2284e+06
ixworth_seq_eco13,die_area_um2,9.09626e+06
ixworth_seq_eco13,excepted_endpoints,2824
ixworth_seq_eco13,exceptions,21
ixworth_seq_eco13,hold_slack_ns,0.119165
ixworth_seq_eco13,max_delays_ns,11.428
ixworth_seq_eco13,period_ns,11.428
ixworth_seq_eco13,power_mw,167.38
ixworth_seq_eco13,setup_slack_ns,1.13166
ixworth_seq_eco13,synth_cells,17662
ixworth_seq_eco13,timed_endpoints,39204
ixworth_seq_eco13,wire_length_um,2.47453e+06
ixworth_seq_eco21,bench_match_wait_cycles,5
ixworth_seq_eco21,bench_power_from_ns,509315
ixworth_seq_eco21,bench_power_to_ns,513315
ixworth_seq_eco21,bench_vectors_per_group_cycle,1
ixworth_seq_eco21,cell_area_um2,515235
ixworth_seq_eco21,core_area_um2,5.2284e+06
ixworth_seq_eco21,die_area_um2,9.09626e+06
ixworth_seq_eco21,excepted_endpoints,2788
ixworth_seq_eco21,exceptions,22
ixworth_seq_eco21,hold_slack_ns,0.126146
ixworth_seq_eco21,max_delays_ns,10
ixworth_seq_eco21,period_ns,10
ixworth_seq_eco21,power_mw,192.049
ixworth_seq_eco21,setup_slack_ns,0.140851
ixworth_seq_eco21,synth_cells,17668
ixworth_seq_eco21,timed_endpoints,39163
ixworth_seq_eco21,wire_length_um,2.49571e+06
ixworth_seq_eco31,bench_match_wait_cycles,5
ixworth_seq_eco31,bench_power_from_ns,509315
ixworth_seq_eco31,bench_power_to_ns,513315
ixworth_seq_eco31,bench_vectors_per_group_cycle,1
ixworth_seq_eco31,cell_area_um2,516598
ixworth_seq_eco31,core_area_um2,3.48397e+06
ixworth_seq_eco31,die_area_um2,6.73922e+06
ixworth_seq_eco31,excepted_endpoints,2828
ixworth_seq_eco31,exceptions,22
ixworth_seq_eco31,hold_slack_ns,0.121971
ixworth_seq_eco31,max_delays_ns,10
ixworth_seq_eco31,period_ns,10
ixworth_seq_eco31,power_mw,179.203
ixworth_seq_eco31,setup_slack_ns,1.21794
ixworth_seq_eco31,synth_cells,17585
ixworth_seq_eco31,timed_endpoints,38918
ixworth_seq_eco31,wire_length_um,2.40799e+06
ixworth_seq_r14,bench_match_wait_cycles,5
ixworth_seq_r14,bench_power_from_ns,509569
ixworth_seq_r14,bench_power_to_ns,514140
ixworth_seq_r14,bench_vectors_per_group_cycle,1
ixworth_seq_r14,cell_area_um2,520595
ixworth_seq_r14,core_area_um2,5.2284e+06
ixworth_seq_r14,die_area_um2,9.09626e+06
ixworth_seq_r14,excepted_endpoints,2812
ixworth_seq_r14,exceptions,20
ixworth_seq_r14,hold_slack_ns,0.127282
ixworth_seq_r14,max_delays_ns,11.428
ixworth_seq_r14,period_ns,11.428
ixworth_seq_r14,power_mw,167.489
ixworth_seq_r14,setup_slack_ns,1.1784
ixworth_seq_r14,synth_cells,17680
ixworth_seq_r14,timed_endpoints,44570
ixworth_seq_r14,wire_length_um,2.60892e+06
ixworth_seq_r22,bench_match_wait_cycles,5
ixworth_seq_r22,bench_power_from_ns,509315
ixworth_seq_r22,bench_power_to_ns,513315
ixworth_seq_r22,bench_vectors_per_group_cycle,1
ixworth_seq_r22,cell_area_um2,518986
ixworth_seq_r22,core_area_um2,5.2284e+06
ixworth_seq_r22,die_area_um2,9.09626e+06
ixworth_seq_r22,excepted_endpoints,2792
ixworth_seq_r22,exceptions,21
ixworth_seq_r22,hold_slack_ns,0.130237
ixworth_seq_r22,max_delays_ns,10
ixworth_seq_r22,period_ns,10
ixworth_seq_r22,power_mw,192.762
ixworth_seq_r22,setup_slack_ns,0.149632
ixworth_seq_r22,synth_cells,17644
ixworth_seq_r22,timed_endpoints,44542
ixworth_seq_r22,wire_length_um,2.57385e+06
ixworth_seq_r32,bench_match_wait_cycles,5
ixworth_seq_r32,bench_power_from_ns,509315
ixworth_seq_r32,bench_power_to_ns,513315
ixworth_seq_r32,bench_vectors_per_group_cycle,1
ixworth_seq_r32,cell_area_um2,515841
ixworth_seq_r32,core_area_um2,3.48397e+06
ixworth_seq_r32,die_area_um2,6.73922e+06
ixworth_seq_r32,excepted_endpoints,2808
ixworth_seq_r32,exceptions,21
ixworth_seq_r32,hold_slack_ns,0.116624
ixworth_seq_r32,max_delays_ns,10
ixworth_seq_r32,period_ns,10
ixworth_seq_r32,power_mw,179.078
ixworth_seq_r32,setup_slack_ns,1.35263
ixworth_seq_r32,synth_cells,17639
ixworth_seq_r32,timed_endpoints,44249
ixworth_seq_r32,wire_length_um,2.37594e+06
