name,figure,value
idetx,bench_egress_beats,3002
idetx,bench_empty_queue_latency_cycles,10
idetx,bench_macs,639
idetx,bench_window_cycles,3002
idetx,cell_area_um2,10138.9
idetx,core_area_um2,43559.8
idetx,die_area_um2,43672.6
idetx,excepted_endpoints,3937
idetx,exceptions,30
idetx,hold_slack_ns,0.013539
idetx,max_delays_ns,15.909
idetx,period_ns,0.909
idetx,power_mw,68.29
idetx,setup_slack_ns,0.060696
idetx,synth_cells,48847
idetx,throughput_margin_beats,639
idetx,timed_endpoints,58348
idetx,wire_length_um,628706
