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
idetx_fast,bench_egress_beats,3002
idetx_fast,bench_empty_queue_latency_cycles,10
idetx_fast,bench_macs,639
idetx_fast,bench_window_cycles,3002
idetx_fast,cell_area_um2,10254.9
idetx_fast,core_area_um2,43559.8
idetx_fast,die_area_um2,43672.6
idetx_fast,excepted_endpoints,3949
idetx_fast,exceptions,30
idetx_fast,hold_slack_ns,0.017966
idetx_fast,max_delays_ns,15.833
idetx_fast,period_ns,0.833
idetx_fast,power_mw,74.033
idetx_fast,setup_slack_ns,0.016945
idetx_fast,synth_cells,49817
idetx_fast,throughput_margin_beats,639
idetx_fast,timed_endpoints,58437
idetx_fast,wire_length_um,635193
idetx_low_power,bench_egress_beats,3002
idetx_low_power,bench_empty_queue_latency_cycles,10
idetx_low_power,bench_macs,639
idetx_low_power,bench_window_cycles,3002
idetx_low_power,cell_area_um2,9612.1
idetx_low_power,core_area_um2,43559.8
idetx_low_power,die_area_um2,43672.6
idetx_low_power,excepted_endpoints,3957
idetx_low_power,exceptions,30
idetx_low_power,hold_slack_ns,0.012646
idetx_low_power,max_delays_ns,15.909
idetx_low_power,period_ns,0.909
idetx_low_power,power_mw,65.7514
idetx_low_power,setup_slack_ns,0.0485
idetx_low_power,synth_cells,45632
idetx_low_power,throughput_margin_beats,639
idetx_low_power,timed_endpoints,58620
idetx_low_power,wire_length_um,602057
idetx_rectangle,bench_egress_beats,3002
idetx_rectangle,bench_empty_queue_latency_cycles,10
idetx_rectangle,bench_macs,639
idetx_rectangle,bench_window_cycles,3002
idetx_rectangle,cell_area_um2,9436.5
idetx_rectangle,core_area_um2,31507.1
idetx_rectangle,die_area_um2,31604.5
idetx_rectangle,excepted_endpoints,3981
idetx_rectangle,exceptions,30
idetx_rectangle,hold_slack_ns,0.014688
idetx_rectangle,max_delays_ns,15.909
idetx_rectangle,period_ns,0.909
idetx_rectangle,power_mw,65.1064
idetx_rectangle,setup_slack_ns,0.038293
idetx_rectangle,synth_cells,45879
idetx_rectangle,throughput_margin_beats,639
idetx_rectangle,timed_endpoints,58783
idetx_rectangle,wire_length_um,538619
idetx_refused,bench_egress_beats,3002
idetx_refused,bench_empty_queue_latency_cycles,10
idetx_refused,bench_macs,639
idetx_refused,bench_window_cycles,3002
idetx_refused,cell_area_um2,10237.1
idetx_refused,core_area_um2,43559.8
idetx_refused,die_area_um2,43672.6
idetx_refused,excepted_endpoints,3963
idetx_refused,exceptions,30
idetx_refused,hold_slack_ns,0.01354
idetx_refused,max_delays_ns,15.909
idetx_refused,period_ns,0.909
idetx_refused,power_mw,68.3349
idetx_refused,setup_slack_ns,0.064245
idetx_refused,synth_cells,49137
idetx_refused,throughput_margin_beats,639
idetx_refused,timed_endpoints,58448
idetx_refused,wire_length_um,635612
idetx_spare,bench_egress_beats,3002
idetx_spare,bench_empty_queue_latency_cycles,10
idetx_spare,bench_macs,639
idetx_spare,bench_window_cycles,3002
idetx_spare,cell_area_um2,10237.1
idetx_spare,core_area_um2,43559.8
idetx_spare,die_area_um2,43672.6
idetx_spare,excepted_endpoints,3961
idetx_spare,exceptions,30
idetx_spare,hold_slack_ns,0.01354
idetx_spare,max_delays_ns,15.909
idetx_spare,period_ns,0.909
idetx_spare,power_mw,68.3338
idetx_spare,setup_slack_ns,0.064245
idetx_spare,synth_cells,49356
idetx_spare,throughput_margin_beats,639
idetx_spare,timed_endpoints,58444
idetx_spare,wire_length_um,635246
idetx_tee,bench_egress_beats,3002
idetx_tee,bench_empty_queue_latency_cycles,10
idetx_tee,bench_macs,639
idetx_tee,bench_window_cycles,3002
idetx_tee,cell_area_um2,10161
idetx_tee,core_area_um2,43559.8
idetx_tee,die_area_um2,43672.6
idetx_tee,excepted_endpoints,3961
idetx_tee,exceptions,30
idetx_tee,hold_slack_ns,0.01354
idetx_tee,max_delays_ns,15.909
idetx_tee,period_ns,0.909
idetx_tee,power_mw,68.3271
idetx_tee,setup_slack_ns,0.029673
idetx_tee,synth_cells,49356
idetx_tee,throughput_margin_beats,639
idetx_tee,timed_endpoints,58444
idetx_tee,wire_length_um,634844
