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
fabric_eco,bench_config_beats,282
fabric_eco,bench_cycles,4579
fabric_eco,bench_stream_in_permille,1000
fabric_eco,bench_stream_latency_cycles,7
fabric_eco,bench_stream_out_permille,1000
fabric_eco,bench_stream_total_latency_cycles,16
fabric_eco,cell_area_um2,3733.79
fabric_eco,core_area_um2,77766.7
fabric_eco,die_area_um2,79033
fabric_eco,excepted_endpoints,1240
fabric_eco,exceptions,13
fabric_eco,hold_slack_ns,0.005582
fabric_eco,max_delays_ns,0.8
fabric_eco,period_ns,1
fabric_eco,power_mw,70.7345
fabric_eco,setup_slack_ns,0.040479
fabric_eco,synth_cells,15894
fabric_eco,timed_endpoints,22954
fabric_eco,wire_length_um,659726
fabric_eco12,bench_config_beats,282
fabric_eco12,bench_cycles,4579
fabric_eco12,bench_stream_in_least_permille,1000
fabric_eco12,bench_stream_in_permille,1000
fabric_eco12,bench_stream_latency_from_output_cycles,7
fabric_eco12,bench_stream_out_least_permille,1000
fabric_eco12,bench_stream_out_permille,1000
fabric_eco12,bench_stream_total_latency_cycles,16
fabric_eco12,cell_area_um2,3734.38
fabric_eco12,core_area_um2,77766.7
fabric_eco12,die_area_um2,79033
fabric_eco12,excepted_endpoints,1258
fabric_eco12,exceptions,14
fabric_eco12,hold_slack_ns,0.005582
fabric_eco12,max_delays_ns,1.1
fabric_eco12,period_ns,1
fabric_eco12,power_mw,70.7373
fabric_eco12,setup_slack_ns,0.040479
fabric_eco12,synth_cells,15929
fabric_eco12,timed_endpoints,22954
fabric_eco12,wire_length_um,659741
fabric_g11,bench_config_beats,282
fabric_g11,bench_cycles,4590
fabric_g11,bench_stream_in_least_permille,1000
fabric_g11,bench_stream_in_permille,1000
fabric_g11,bench_stream_latency_from_output_cycles,7
fabric_g11,bench_stream_out_least_permille,1000
fabric_g11,bench_stream_out_permille,1000
fabric_g11,bench_stream_total_latency_cycles,16
fabric_g11,cell_area_um2,3970.54
fabric_g11,core_area_um2,77766.7
fabric_g11,die_area_um2,79033
fabric_g11,excepted_endpoints,1258
fabric_g11,exceptions,14
fabric_g11,hold_slack_ns,0.006343
fabric_g11,max_delays_ns,0.98
fabric_g11,period_ns,0.908
fabric_g11,power_mw,82.6371
fabric_g11,setup_slack_ns,0.031754
fabric_g11,synth_cells,15652
fabric_g11,timed_endpoints,22954
fabric_g11,wire_length_um,651111
fabric_g21,bench_config_beats,282
fabric_g21,bench_cycles,4590
fabric_g21,bench_stream_in_least_permille,1000
fabric_g21,bench_stream_in_permille,1000
fabric_g21,bench_stream_latency_from_output_cycles,7
fabric_g21,bench_stream_out_least_permille,1000
fabric_g21,bench_stream_out_permille,1000
fabric_g21,bench_stream_total_latency_cycles,16
fabric_g21,cell_area_um2,3836.76
fabric_g21,core_area_um2,77766.7
fabric_g21,die_area_um2,79033
fabric_g21,excepted_endpoints,1258
fabric_g21,exceptions,14
fabric_g21,hold_slack_ns,0.007497
fabric_g21,max_delays_ns,0.98
fabric_g21,period_ns,0.908
fabric_g21,power_mw,82.5812
fabric_g21,setup_slack_ns,0.034809
fabric_g21,synth_cells,15652
fabric_g21,timed_endpoints,22954
fabric_g21,wire_length_um,583691
fabric_g22,bench_config_beats,282
fabric_g22,bench_cycles,4590
fabric_g22,bench_stream_in_least_permille,1000
fabric_g22,bench_stream_in_permille,1000
fabric_g22,bench_stream_latency_from_output_cycles,7
fabric_g22,bench_stream_out_least_permille,1000
fabric_g22,bench_stream_out_permille,1000
fabric_g22,bench_stream_total_latency_cycles,16
fabric_g22,cell_area_um2,3899.06
fabric_g22,core_area_um2,77766.7
fabric_g22,die_area_um2,79033
fabric_g22,excepted_endpoints,1260
fabric_g22,exceptions,15
fabric_g22,hold_slack_ns,0.005483
fabric_g22,max_delays_ns,0.98
fabric_g22,period_ns,0.908
fabric_g22,power_mw,82.778
fabric_g22,setup_slack_ns,0.031515
fabric_g22,synth_cells,15983
fabric_g22,timed_endpoints,22955
fabric_g22,wire_length_um,580760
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
tile_eco,bench_config_beats,282
tile_eco,bench_cycles,4579
tile_eco,bench_stream_in_permille,1000
tile_eco,bench_stream_latency_cycles,7
tile_eco,bench_stream_out_permille,1000
tile_eco,bench_stream_total_latency_cycles,16
tile_eco,cell_area_um2,3552.91
tile_eco,core_area_um2,6870.75
tile_eco,die_area_um2,7050.96
tile_eco,excepted_endpoints,0
tile_eco,exceptions,4
tile_eco,hold_slack_ns,0.004905
tile_eco,period_ns,1
tile_eco,power_mw,6.9688
tile_eco,setup_slack_ns,0.028595
tile_eco,synth_cells,20484
tile_eco,timed_endpoints,19936
tile_eco,wire_length_um,138172
tile_g11,bench_config_beats,282
tile_g11,bench_cycles,4590
tile_g11,bench_stream_in_least_permille,1000
tile_g11,bench_stream_in_permille,1000
tile_g11,bench_stream_latency_from_output_cycles,7
tile_g11,bench_stream_out_least_permille,1000
tile_g11,bench_stream_out_permille,1000
tile_g11,bench_stream_total_latency_cycles,16
tile_g11,cell_area_um2,3593.91
tile_g11,core_area_um2,6870.75
tile_g11,die_area_um2,7050.96
tile_g11,excepted_endpoints,0
tile_g11,exceptions,4
tile_g11,hold_slack_ns,0.00624
tile_g11,period_ns,0.908
tile_g11,power_mw,8.2528
tile_g11,setup_slack_ns,0.021626
tile_g11,synth_cells,20134
tile_g11,timed_endpoints,19936
tile_g11,wire_length_um,139136
