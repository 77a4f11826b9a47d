name,figure,value
cpb_port,bench_ack_credit_cycles,3
cpb_port,bench_fetch_ready_cycles_max,52
cpb_port,bench_fetch_ready_cycles_min,46
cpb_port,bench_flit_cycles,16
cpb_port,bench_long_rt_flit_cycles,17.03
cpb_port,bench_single_vc_flit_cycles,16
cpb_port,bench_window_end_ns,3679.9
cpb_port,bench_window_start_ns,824.7
cpb_port,cell_area_um2,3467.33
cpb_port,core_area_um2,6018.62
cpb_port,die_area_um2,6386.04
cpb_port,excepted_endpoints,2
cpb_port,exceptions,8
cpb_port,hold_slack_ns,0.006483
cpb_port,multicycles,7
cpb_port,period_ns,0.8888
cpb_port,power_mw,8.44896
cpb_port,setup_slack_ns,0.107692
cpb_port,synth_cells,18451
cpb_port,timed_endpoints,18632
cpb_port,wire_length_um,156243
cpb_port_1250,bench_ack_credit_cycles,3
cpb_port_1250,bench_fetch_ready_cycles_max,56
cpb_port_1250,bench_fetch_ready_cycles_min,50
cpb_port_1250,bench_flit_cycles,16
cpb_port_1250,bench_long_rt_flit_cycles,17.03
cpb_port_1250,bench_single_vc_flit_cycles,16
cpb_port_1250,bench_window_end_ns,3324
cpb_port_1250,bench_window_start_ns,751.2
cpb_port_1250,cell_area_um2,3506.55
cpb_port_1250,core_area_um2,6018.62
cpb_port_1250,die_area_um2,6386.04
cpb_port_1250,excepted_endpoints,2
cpb_port_1250,exceptions,8
cpb_port_1250,hold_slack_ns,0.0083
cpb_port_1250,multicycles,7
cpb_port_1250,period_ns,0.8
cpb_port_1250,power_mw,9.53582
cpb_port_1250,setup_slack_ns,0.0283
cpb_port_1250,synth_cells,18506
cpb_port_1250,timed_endpoints,18632
cpb_port_1250,wire_length_um,158752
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
cpb_port_d32,cell_area_um2,3730
cpb_port_d32,core_area_um2,6388.23
cpb_port_d32,die_area_um2,6749.23
cpb_port_d32,excepted_endpoints,2
cpb_port_d32,exceptions,8
cpb_port_d32,hold_slack_ns,0.007592
cpb_port_d32,multicycles,7
cpb_port_d32,period_ns,0.8888
cpb_port_d32,power_mw,8.53215
cpb_port_d32,setup_slack_ns,0.071833
cpb_port_d32,synth_cells,20175
cpb_port_d32,timed_endpoints,19748
cpb_port_d32,wire_length_um,160337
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
cpb_port_d32lp,cell_area_um2,3474.46
cpb_port_d32lp,core_area_um2,6052.89
cpb_port_d32lp,die_area_um2,6402.22
cpb_port_d32lp,excepted_endpoints,2
cpb_port_d32lp,exceptions,8
cpb_port_d32lp,hold_slack_ns,0.009519
cpb_port_d32lp,multicycles,7
cpb_port_d32lp,period_ns,0.8888
cpb_port_d32lp,power_mw,6.20773
cpb_port_d32lp,setup_slack_ns,0.073749
cpb_port_d32lp,synth_cells,16766
cpb_port_d32lp,timed_endpoints,19778
cpb_port_d32lp,wire_length_um,146278
cpb_top,bench_ack_credit_cycles,3
cpb_top,bench_fetch_ready_cycles_max,52
cpb_top,bench_fetch_ready_cycles_min,46
cpb_top,bench_flit_cycles,16
cpb_top,bench_long_rt_flit_cycles,17.03
cpb_top,bench_single_vc_flit_cycles,16
cpb_top,bench_window_end_ns,3679.9
cpb_top,bench_window_start_ns,824.7
cpb_top,cell_area_um2,2796.85
cpb_top,core_area_um2,48977.1
cpb_top,die_area_um2,49963.7
cpb_top,excepted_endpoints,6386
cpb_top,exceptions,18
cpb_top,hold_slack_ns,0.015472
cpb_top,max_delays_ns,0.8888
cpb_top,multicycles,7
cpb_top,period_ns,0.8888
cpb_top,power_mw,140.929
cpb_top,setup_slack_ns,0.071663
cpb_top,synth_cells,8494
cpb_top,timed_endpoints,21384
cpb_top,wire_length_um,459707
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
cpb_top_1250,cell_area_um2,2835.46
cpb_top_1250,core_area_um2,48977.1
cpb_top_1250,die_area_um2,49963.7
cpb_top_1250,excepted_endpoints,6382
cpb_top_1250,exceptions,18
cpb_top_1250,hold_slack_ns,0.012613
cpb_top_1250,max_delays_ns,0.8
cpb_top_1250,multicycles,7
cpb_top_1250,period_ns,0.8
cpb_top_1250,power_mw,151.145
cpb_top_1250,setup_slack_ns,0.01787
cpb_top_1250,synth_cells,8521
cpb_top_1250,timed_endpoints,21384
cpb_top_1250,wire_length_um,460248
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
cpb_top_d32,cell_area_um2,3564.81
cpb_top_d32,core_area_um2,63157.9
cpb_top_d32,die_area_um2,64280.5
cpb_top_d32,excepted_endpoints,6434
cpb_top_d32,exceptions,18
cpb_top_d32,hold_slack_ns,0.006166
cpb_top_d32,max_delays_ns,0.8888
cpb_top_d32,multicycles,7
cpb_top_d32,period_ns,0.8888
cpb_top_d32,power_mw,240.647
cpb_top_d32,setup_slack_ns,0.107954
cpb_top_d32,synth_cells,10971
cpb_top_d32,timed_endpoints,24464
cpb_top_d32,wire_length_um,658578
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
cpb_top_d32lp,cell_area_um2,3630.8
cpb_top_d32lp,core_area_um2,61081.5
cpb_top_d32lp,die_area_um2,62190.1
cpb_top_d32lp,excepted_endpoints,6442
cpb_top_d32lp,exceptions,18
cpb_top_d32lp,hold_slack_ns,0.011958
cpb_top_d32lp,max_delays_ns,0.8888
cpb_top_d32lp,multicycles,7
cpb_top_d32lp,period_ns,0.8888
cpb_top_d32lp,power_mw,173.497
cpb_top_d32lp,setup_slack_ns,0.055713
cpb_top_d32lp,synth_cells,10333
cpb_top_d32lp,timed_endpoints,24512
cpb_top_d32lp,wire_length_um,646776
