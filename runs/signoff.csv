name,figure,value
vanth_mwl,bench_drain_cycles,126
vanth_mwl,bench_launch_bubbles,0
vanth_mwl,bench_retire_latency_cycles,5
vanth_mwl,bench_vertex_capacity_bytes,32768
