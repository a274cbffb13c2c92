name,figure,value
fabric,bench_config_beats,282
fabric,bench_cycles,4579
fabric,bench_stream_in_permille,1000
fabric,bench_stream_latency_cycles,7
fabric,bench_stream_out_permille,1000
fabric,bench_stream_total_latency_cycles,16
fabric,cell_area_um2,3733.79
fabric,core_area_um2,77766.7
fabric,die_area_um2,79033
fabric,excepted_endpoints,1240
fabric,exceptions,13
fabric,hold_slack_ns,0.005582
fabric,max_delays_ns,0.8
fabric,period_ns,1
fabric,power_mw,69.7047
fabric,setup_slack_ns,0.042342
fabric,synth_cells,15894
fabric,timed_endpoints,22954
fabric,wire_length_um,659726
tile,bench_config_beats,282
tile,bench_cycles,4579
tile,bench_stream_in_permille,1000
tile,bench_stream_latency_cycles,7
tile,bench_stream_out_permille,1000
tile,bench_stream_total_latency_cycles,16
tile,cell_area_um2,3552.91
tile,core_area_um2,6870.75
tile,die_area_um2,7050.96
tile,excepted_endpoints,0
tile,exceptions,4
tile,hold_slack_ns,0.004908
tile,period_ns,1
tile,power_mw,6.84002
tile,setup_slack_ns,0.028396
tile,synth_cells,20482
tile,timed_endpoints,19936
tile,wire_length_um,135811
