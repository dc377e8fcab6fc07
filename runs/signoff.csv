name,figure,value
ltm_pipe,bench_blend_lanes,1
ltm_pipe,bench_grid_update_cycles,3126
ltm_pipe,bench_pixel_latency_cycles,19
ltm_pipe,cell_area_um2,5963.51
ltm_pipe,core_area_um2,26483.3
ltm_pipe,die_area_um2,27210.7
ltm_pipe,excepted_endpoints,8
ltm_pipe,exceptions,6
ltm_pipe,hold_slack_ns,0.009118
ltm_pipe,max_delays_ns,0.5
ltm_pipe,period_ns,0.943
ltm_pipe,power_mw,61.6652
ltm_pipe,setup_slack_ns,0.004251
ltm_pipe,synth_cells,36623
ltm_pipe,timed_endpoints,20558
ltm_pipe,wire_length_um,281770
ltm_top,bench_blend_lanes,1
ltm_top,bench_grid_update_cycles,3126
ltm_top,bench_pixel_latency_cycles,19
ltm_top,cell_area_um2,8917.1
ltm_top,core_area_um2,159771
ltm_top,die_area_um2,160002
ltm_top,excepted_endpoints,372
ltm_top,exceptions,22
ltm_top,grid_update_lane_cycles,3126
ltm_top,hold_slack_ns,0.00648
ltm_top,max_delays_ns,10.943
ltm_top,period_ns,0.943
ltm_top,power_mw,293.707
ltm_top,setup_slack_ns,0.003001
ltm_top,synth_cells,29554
ltm_top,timed_endpoints,34940
ltm_top,wire_length_um,800105
