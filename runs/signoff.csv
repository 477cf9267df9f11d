name,figure,value
vanth_mwl,bench_drain_cycles,126
vanth_mwl,bench_launch_bubbles,0
vanth_mwl,bench_retire_latency_cycles,5
vanth_mwl,bench_vertex_capacity_bytes,32768
vanth_mwl,cell_area_um2,8451.85
vanth_mwl,core_area_um2,43543.5
vanth_mwl,die_area_um2,45372.6
vanth_mwl,excepted_endpoints,3428
vanth_mwl,exceptions,30
vanth_mwl,hold_slack_ns,0.006123
vanth_mwl,max_delays_ns,17.25
vanth_mwl,period_ns,1.25
vanth_mwl,power_mw,136.234
vanth_mwl,setup_slack_ns,0.010647
vanth_mwl,synth_cells,49834
vanth_mwl,timed_endpoints,41657
vanth_mwl,wire_length_um,702165
vanth_mwl_rev2,bench_drain_cycles,126
vanth_mwl_rev2,bench_launch_bubbles,0
vanth_mwl_rev2,bench_retire_latency_cycles,5
vanth_mwl_rev2,bench_vertex_capacity_bytes,32768
vanth_mwl_rev2,cell_area_um2,8456.87
vanth_mwl_rev2,core_area_um2,43543.5
vanth_mwl_rev2,die_area_um2,45372.6
vanth_mwl_rev2,excepted_endpoints,3428
vanth_mwl_rev2,exceptions,30
vanth_mwl_rev2,hold_slack_ns,0.006113
vanth_mwl_rev2,max_delays_ns,17.25
vanth_mwl_rev2,period_ns,1.25
vanth_mwl_rev2,power_mw,136.239
vanth_mwl_rev2,setup_slack_ns,0.012308
vanth_mwl_rev2,synth_cells,50052
vanth_mwl_rev2,timed_endpoints,41657
vanth_mwl_rev2,wire_length_um,703227
vanth_mwl_rev3,bench_drain_cycles,126
vanth_mwl_rev3,bench_launch_bubbles,0
vanth_mwl_rev3,bench_retire_latency_cycles,5
vanth_mwl_rev3,bench_vertex_capacity_bytes,32768
vanth_mwl_rev3,cell_area_um2,8412.08
vanth_mwl_rev3,core_area_um2,43543.5
vanth_mwl_rev3,die_area_um2,45372.6
vanth_mwl_rev3,excepted_endpoints,3430
vanth_mwl_rev3,exceptions,30
vanth_mwl_rev3,hold_slack_ns,0.005763
vanth_mwl_rev3,max_delays_ns,17.25
vanth_mwl_rev3,period_ns,1.25
vanth_mwl_rev3,power_mw,136.171
vanth_mwl_rev3,setup_slack_ns,0.005389
vanth_mwl_rev3,synth_cells,49728
vanth_mwl_rev3,timed_endpoints,41740
vanth_mwl_rev3,wire_length_um,707163
