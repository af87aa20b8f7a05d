name,figure,value
dbc_propagation,bench_bist_cycles,10283
dbc_propagation,bench_frame_cycles,137760
dbc_propagation,bench_lanes,2
dbc_propagation,bench_matrix_cycles,131090
dbc_propagation,cell_area_um2,6983.15
dbc_propagation,core_area_um2,14706
dbc_propagation,die_area_um2,15838.8
dbc_propagation,excepted_endpoints,0
dbc_propagation,exceptions,6
dbc_propagation,hold_slack_ns,0.010578
dbc_propagation,period_ns,1
dbc_propagation,power_mw,11.5835
dbc_propagation,setup_slack_ns,0.007904
dbc_propagation,synth_cells,42345
dbc_propagation,timed_endpoints,44607
dbc_propagation,wire_length_um,518007
dbc_tile,bench_bist_cycles,10283
dbc_tile,bench_frame_cycles,137760
dbc_tile,bench_lanes,2
dbc_tile,bench_matrix_cycles,131090
dbc_tile,cell_area_um2,5859.96
dbc_tile,core_area_um2,31845.5
dbc_tile,die_area_um2,33420.6
dbc_tile,excepted_endpoints,0
dbc_tile,exceptions,6
dbc_tile,hold_slack_ns,0.00324
dbc_tile,period_ns,1
dbc_tile,power_mw,65.9034
dbc_tile,setup_slack_ns,0.005665
dbc_tile,synth_cells,31756
dbc_tile,timed_endpoints,46716
dbc_tile,wire_length_um,567394
dbc_top,bench_bist_cycles,10283
dbc_top,bench_frame_cycles,137760
dbc_top,bench_lanes,2
dbc_top,bench_matrix_cycles,131090
dbc_top,cell_area_um2,2953.69
dbc_top,core_area_um2,224075
dbc_top,die_area_um2,229341
dbc_top,excepted_endpoints,1292
dbc_top,exceptions,12
dbc_top,full_frame_cycles,137760
dbc_top,hold_slack_ns,0.006029
dbc_top,matrix_lane_cycles,262180
dbc_top,max_delays_ns,1
dbc_top,period_ns,1
dbc_top,power_mw,303.113
dbc_top,setup_slack_ns,0.021059
dbc_top,synth_cells,11620
dbc_top,timed_endpoints,35544
dbc_top,wire_length_um,495117
