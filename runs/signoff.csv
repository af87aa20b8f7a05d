name,figure,value
dbc_propagation,bench_bist_cycles,10283
dbc_propagation,bench_frame_cycles,137760
dbc_propagation,bench_lanes,2
dbc_propagation,bench_matrix_cycles,131090
dbc_propagation,cell_area_um2,6682.04
dbc_propagation,core_area_um2,14929.9
dbc_propagation,die_area_um2,16068.3
dbc_propagation,excepted_endpoints,0
dbc_propagation,exceptions,6
dbc_propagation,hold_slack_ns,0.004891
dbc_propagation,period_ns,1
dbc_propagation,power_mw,11.4882
dbc_propagation,setup_slack_ns,-0.115281
dbc_propagation,synth_cells,42345
dbc_propagation,timed_endpoints,44607
dbc_propagation,wire_length_um,462324
