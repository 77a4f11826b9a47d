name,figure,value
cpb_port,bench_ack_credit_cycles,3
cpb_port,bench_flit_cycles,16
cpb_port,bench_long_rt_flit_cycles,17.03
cpb_port,bench_single_vc_flit_cycles,16
cpb_port,bench_window_end_ns,3679.9
cpb_port,bench_window_start_ns,824.7
cpb_port,cell_area_um2,3446.42
cpb_port,core_area_um2,6018.62
cpb_port,die_area_um2,6386.04
cpb_port,excepted_endpoints,2
cpb_port,exceptions,8
cpb_port,hold_slack_ns,0.009197
cpb_port,multicycles,7
cpb_port,period_ns,0.8888
cpb_port,power_mw,8.46082
cpb_port,setup_slack_ns,0.105071
cpb_port,synth_cells,18284
cpb_port,timed_endpoints,18596
cpb_port,wire_length_um,160337
cpb_port_1250,bench_ack_credit_cycles,3
cpb_port_1250,bench_fetch_ready_cycles_max,56
cpb_port_1250,bench_fetch_ready_cycles_min,50
cpb_port_1250,bench_flit_cycles,16
cpb_port_1250,bench_long_rt_flit_cycles,17.03
cpb_port_1250,bench_single_vc_flit_cycles,16
cpb_port_1250,bench_window_end_ns,3324
cpb_port_1250,bench_window_start_ns,751.2
cpb_port_1250,cell_area_um2,3442.05
cpb_port_1250,core_area_um2,6018.62
cpb_port_1250,die_area_um2,6386.04
cpb_port_1250,excepted_endpoints,2
cpb_port_1250,exceptions,8
cpb_port_1250,hold_slack_ns,0.005229
cpb_port_1250,multicycles,7
cpb_port_1250,period_ns,0.8
cpb_port_1250,power_mw,9.38187
cpb_port_1250,setup_slack_ns,0.038129
cpb_port_1250,synth_cells,18326
cpb_port_1250,timed_endpoints,18596
cpb_port_1250,wire_length_um,157687
cpb_port_d32,bench_ack_credit_cycles,3
cpb_port_d32,bench_fetch_ready_cycles_max,52
cpb_port_d32,bench_fetch_ready_cycles_min,46
cpb_port_d32,bench_flit_cycles,16
cpb_port_d32,bench_long_rt_flit_cycles,16.44
cpb_port_d32,bench_rt220_flit_cycles,16
cpb_port_d32,bench_rt220_single_vc_flit_cycles,16
cpb_port_d32,bench_single_vc_flit_cycles,16
cpb_port_d32,bench_window_end_ns,3694.1
cpb_port_d32,bench_window_start_ns,838.9
cpb_port_d32,cell_area_um2,3695.65
cpb_port_d32,core_area_um2,6388.23
cpb_port_d32,die_area_um2,6749.23
cpb_port_d32,excepted_endpoints,2
cpb_port_d32,exceptions,8
cpb_port_d32,hold_slack_ns,0.007671
cpb_port_d32,multicycles,7
cpb_port_d32,period_ns,0.8888
cpb_port_d32,power_mw,8.53322
cpb_port_d32,setup_slack_ns,0.076896
cpb_port_d32,synth_cells,19900
cpb_port_d32,timed_endpoints,19708
cpb_port_d32,wire_length_um,160739
cpb_port_d32lp,bench_ack_credit_cycles,3
cpb_port_d32lp,bench_fetch_ready_cycles_max,52
cpb_port_d32lp,bench_fetch_ready_cycles_min,46
cpb_port_d32lp,bench_flit_cycles,16
cpb_port_d32lp,bench_long_rt_flit_cycles,16.44
cpb_port_d32lp,bench_rt220_flit_cycles,16
cpb_port_d32lp,bench_rt220_single_vc_flit_cycles,16
cpb_port_d32lp,bench_single_vc_flit_cycles,16
cpb_port_d32lp,bench_window_end_ns,3694.1
cpb_port_d32lp,bench_window_start_ns,838.9
cpb_port_d32lp,cell_area_um2,3458.52
cpb_port_d32lp,core_area_um2,6052.89
cpb_port_d32lp,die_area_um2,6402.22
cpb_port_d32lp,excepted_endpoints,2
cpb_port_d32lp,exceptions,8
cpb_port_d32lp,hold_slack_ns,0.007499
cpb_port_d32lp,multicycles,7
cpb_port_d32lp,period_ns,0.8888
cpb_port_d32lp,power_mw,6.48742
cpb_port_d32lp,setup_slack_ns,0.068617
cpb_port_d32lp,synth_cells,16449
cpb_port_d32lp,timed_endpoints,19738
cpb_port_d32lp,wire_length_um,145577
cpb_top,bench_ack_credit_cycles,3
cpb_top,bench_flit_cycles,16
cpb_top,bench_long_rt_flit_cycles,17.03
cpb_top,bench_single_vc_flit_cycles,16
cpb_top,bench_window_end_ns,3679.9
cpb_top,bench_window_start_ns,824.7
cpb_top,cell_area_um2,2751.35
cpb_top,core_area_um2,48977.1
cpb_top,die_area_um2,49963.7
cpb_top,excepted_endpoints,6406
cpb_top,exceptions,18
cpb_top,hold_slack_ns,0.009084
cpb_top,max_delays_ns,0.8888
cpb_top,multicycles,7
cpb_top,period_ns,0.8888
cpb_top,power_mw,138.83
cpb_top,setup_slack_ns,0.041347
cpb_top,synth_cells,7382
cpb_top,timed_endpoints,21368
cpb_top,wire_length_um,460365
cpb_top-eco1,bench_ack_credit_cycles,3
cpb_top-eco1,bench_fetch_ready_cycles_max,52
cpb_top-eco1,bench_fetch_ready_cycles_min,46
cpb_top-eco1,bench_flit_cycles,16
cpb_top-eco1,bench_long_rt_flit_cycles,17.03
cpb_top-eco1,bench_single_vc_flit_cycles,16
cpb_top-eco1,bench_window_end_ns,3679.9
cpb_top-eco1,bench_window_start_ns,824.7
cpb_top-eco1,cell_area_um2,2896.68
cpb_top-eco1,core_area_um2,48977.1
cpb_top-eco1,die_area_um2,49963.7
cpb_top-eco1,excepted_endpoints,6406
cpb_top-eco1,exceptions,18
cpb_top-eco1,hold_slack_ns,0.010258
cpb_top-eco1,max_delays_ns,0.8888
cpb_top-eco1,multicycles,7
cpb_top-eco1,period_ns,0.8888
cpb_top-eco1,power_mw,138.866
cpb_top-eco1,setup_slack_ns,0.042175
cpb_top-eco1,synth_cells,8494
cpb_top-eco1,timed_endpoints,21384
cpb_top-eco1,wire_length_um,483200
cpb_top_1250,bench_ack_credit_cycles,3
cpb_top_1250,bench_fetch_ready_cycles_max,56
cpb_top_1250,bench_fetch_ready_cycles_min,50
cpb_top_1250,bench_flit_cycles,16
cpb_top_1250,bench_long_rt_flit_cycles,17.03
cpb_top_1250,bench_single_vc_flit_cycles,16
cpb_top_1250,bench_window_end_ns,3324
cpb_top_1250,bench_window_start_ns,751.2
cpb_top_1250,cell_area_um2,2872.57
cpb_top_1250,core_area_um2,48977.1
cpb_top_1250,die_area_um2,49963.7
cpb_top_1250,excepted_endpoints,6382
cpb_top_1250,exceptions,18
cpb_top_1250,hold_slack_ns,0.015556
cpb_top_1250,max_delays_ns,0.8
cpb_top_1250,multicycles,7
cpb_top_1250,period_ns,0.8
cpb_top_1250,power_mw,148.51
cpb_top_1250,setup_slack_ns,0.015085
cpb_top_1250,synth_cells,8521
cpb_top_1250,timed_endpoints,21384
cpb_top_1250,wire_length_um,458166
cpb_top_d32,bench_ack_credit_cycles,3
cpb_top_d32,bench_fetch_ready_cycles_max,52
cpb_top_d32,bench_fetch_ready_cycles_min,46
cpb_top_d32,bench_flit_cycles,16
cpb_top_d32,bench_long_rt_flit_cycles,16.44
cpb_top_d32,bench_rt220_flit_cycles,16
cpb_top_d32,bench_rt220_single_vc_flit_cycles,16
cpb_top_d32,bench_single_vc_flit_cycles,16
cpb_top_d32,bench_window_end_ns,3694.1
cpb_top_d32,bench_window_start_ns,838.9
cpb_top_d32,cell_area_um2,3599.95
cpb_top_d32,core_area_um2,63157.9
cpb_top_d32,die_area_um2,64280.5
cpb_top_d32,excepted_endpoints,6434
cpb_top_d32,exceptions,18
cpb_top_d32,hold_slack_ns,0.012149
cpb_top_d32,max_delays_ns,0.8888
cpb_top_d32,multicycles,7
cpb_top_d32,period_ns,0.8888
cpb_top_d32,power_mw,239.904
cpb_top_d32,setup_slack_ns,0.088564
cpb_top_d32,synth_cells,10971
cpb_top_d32,timed_endpoints,24464
cpb_top_d32,wire_length_um,666172
cpb_top_d32lp,bench_ack_credit_cycles,3
cpb_top_d32lp,bench_fetch_ready_cycles_max,52
cpb_top_d32lp,bench_fetch_ready_cycles_min,46
cpb_top_d32lp,bench_flit_cycles,16
cpb_top_d32lp,bench_long_rt_flit_cycles,16.44
cpb_top_d32lp,bench_rt220_flit_cycles,16
cpb_top_d32lp,bench_rt220_single_vc_flit_cycles,16
cpb_top_d32lp,bench_single_vc_flit_cycles,16
cpb_top_d32lp,bench_window_end_ns,3694.1
cpb_top_d32lp,bench_window_start_ns,838.9
cpb_top_d32lp,cell_area_um2,3619.37
cpb_top_d32lp,core_area_um2,61081.5
cpb_top_d32lp,die_area_um2,62190.1
cpb_top_d32lp,excepted_endpoints,6442
cpb_top_d32lp,exceptions,18
cpb_top_d32lp,hold_slack_ns,0.005956
cpb_top_d32lp,max_delays_ns,0.8888
cpb_top_d32lp,multicycles,7
cpb_top_d32lp,period_ns,0.8888
cpb_top_d32lp,power_mw,174.706
cpb_top_d32lp,setup_slack_ns,0.026053
cpb_top_d32lp,synth_cells,10333
cpb_top_d32lp,timed_endpoints,24512
cpb_top_d32lp,wire_length_um,654751
