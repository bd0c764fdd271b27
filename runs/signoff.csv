name,figure,value
ddc_tile,bench_latency_cycles,14
ddc_tile,bench_latency_spread_cycles,0
ddc_tile,bench_pixels_per_cycle,8
ddc_tile,bench_stream_end_ns,12272.2
ddc_tile,bench_stream_start_ns,8155.24
ddc_tile,cell_area_um2,3108.3
ddc_tile,core_area_um2,5234.8
ddc_tile,die_area_um2,5553.93
ddc_tile,excepted_endpoints,0
ddc_tile,exceptions,1
ddc_tile,hold_slack_ns,0.009897
ddc_tile,period_ns,0.889
ddc_tile,power_mw,2.17555
ddc_tile,setup_slack_ns,0.027626
ddc_tile,synth_cells,22090
ddc_tile,timed_endpoints,11936
ddc_tile,wire_length_um,123405
ddc_tile_1200,bench_latency_cycles,14
ddc_tile_1200,bench_latency_spread_cycles,0
ddc_tile_1200,bench_pixels_per_cycle,8
ddc_tile_1200,bench_stream_end_ns,13833.2
ddc_tile_1200,bench_stream_start_ns,9975.59
ddc_tile_1200,cell_area_um2,3166.59
ddc_tile_1200,core_area_um2,5234.8
ddc_tile_1200,die_area_um2,5553.93
ddc_tile_1200,excepted_endpoints,0
ddc_tile_1200,exceptions,1
ddc_tile_1200,hold_slack_ns,0.010697
ddc_tile_1200,period_ns,0.833
ddc_tile_1200,power_mw,2.14378
ddc_tile_1200,setup_slack_ns,0.010481
ddc_tile_1200,synth_cells,22090
ddc_tile_1200,timed_endpoints,11906
ddc_tile_1200,wire_length_um,123479
ddc_tile_lp,bench_latency_cycles,14
ddc_tile_lp,bench_latency_spread_cycles,0
ddc_tile_lp,bench_pixels_per_cycle,8
ddc_tile_lp,bench_stream_end_ns,14840.5
ddc_tile_lp,bench_stream_start_ns,10723.6
ddc_tile_lp,cell_area_um2,3124.45
ddc_tile_lp,core_area_um2,5234.8
ddc_tile_lp,die_area_um2,5553.93
ddc_tile_lp,excepted_endpoints,0
ddc_tile_lp,exceptions,1
ddc_tile_lp,hold_slack_ns,0.010932
ddc_tile_lp,period_ns,0.889
ddc_tile_lp,power_mw,1.99487
ddc_tile_lp,setup_slack_ns,0.037286
ddc_tile_lp,synth_cells,22090
ddc_tile_lp,timed_endpoints,12121
ddc_tile_lp,wire_length_um,115363
ddc_tile_spares,bench_latency_cycles,14
ddc_tile_spares,bench_latency_spread_cycles,0
ddc_tile_spares,bench_pixels_per_cycle,8
ddc_tile_spares,bench_stream_end_ns,12272.2
ddc_tile_spares,bench_stream_start_ns,8155.24
ddc_tile_spares,cell_area_um2,3145.91
ddc_tile_spares,core_area_um2,5234.8
ddc_tile_spares,die_area_um2,5553.93
ddc_tile_spares,excepted_endpoints,0
ddc_tile_spares,exceptions,1
ddc_tile_spares,hold_slack_ns,0.009909
ddc_tile_spares,period_ns,0.889
ddc_tile_spares,power_mw,2.17585
ddc_tile_spares,setup_slack_ns,0.027709
ddc_tile_spares,synth_cells,22090
ddc_tile_spares,timed_endpoints,11936
ddc_tile_spares,wire_length_um,123519
lagoon_ddc,bench_latency_cycles,14
lagoon_ddc,bench_latency_spread_cycles,0
lagoon_ddc,bench_pixels_per_cycle,8
lagoon_ddc,bench_stream_end_ns,12272.2
lagoon_ddc,bench_stream_start_ns,8155.24
lagoon_ddc,cell_area_um2,4097.94
lagoon_ddc,core_area_um2,73472.6
lagoon_ddc,die_area_um2,73472.6
lagoon_ddc,excepted_endpoints,332
lagoon_ddc,exceptions,8
lagoon_ddc,hold_slack_ns,0.006661
lagoon_ddc,max_delays_ns,0.889
lagoon_ddc,period_ns,0.889
lagoon_ddc,power_mw,90.8247
lagoon_ddc,setup_slack_ns,0.001488
lagoon_ddc,synth_cells,20252
lagoon_ddc,throughput_gpixel_s,8.99888
lagoon_ddc,timed_endpoints,26062
lagoon_ddc,wire_length_um,319798
lagoon_ddc_1200,bench_latency_cycles,14
lagoon_ddc_1200,bench_latency_spread_cycles,0
lagoon_ddc_1200,bench_pixels_per_cycle,8
lagoon_ddc_1200,bench_stream_end_ns,13833.2
lagoon_ddc_1200,bench_stream_start_ns,9975.59
lagoon_ddc_1200,cell_area_um2,4356.24
lagoon_ddc_1200,core_area_um2,73472.6
lagoon_ddc_1200,die_area_um2,73472.6
lagoon_ddc_1200,excepted_endpoints,348
lagoon_ddc_1200,exceptions,9
lagoon_ddc_1200,hold_slack_ns,0.007219
lagoon_ddc_1200,max_delays_ns,0.833
lagoon_ddc_1200,period_ns,0.833
lagoon_ddc_1200,power_mw,93.7512
lagoon_ddc_1200,setup_slack_ns,0.003348
lagoon_ddc_1200,synth_cells,21109
lagoon_ddc_1200,throughput_gpixel_s,9.60384
lagoon_ddc_1200,timed_endpoints,27186
lagoon_ddc_1200,wire_length_um,318876
lagoon_ddc_lp,bench_latency_cycles,14
lagoon_ddc_lp,bench_latency_spread_cycles,0
lagoon_ddc_lp,bench_pixels_per_cycle,8
lagoon_ddc_lp,bench_stream_end_ns,14840.5
lagoon_ddc_lp,bench_stream_start_ns,10723.6
lagoon_ddc_lp,cell_area_um2,4249.5
lagoon_ddc_lp,core_area_um2,73472.6
lagoon_ddc_lp,die_area_um2,73472.6
lagoon_ddc_lp,excepted_endpoints,332
lagoon_ddc_lp,exceptions,8
lagoon_ddc_lp,hold_slack_ns,0.008603
lagoon_ddc_lp,max_delays_ns,0.889
lagoon_ddc_lp,period_ns,0.889
lagoon_ddc_lp,power_mw,83.7283
lagoon_ddc_lp,setup_slack_ns,0.00539
lagoon_ddc_lp,synth_cells,21066
lagoon_ddc_lp,throughput_gpixel_s,8.99888
lagoon_ddc_lp,timed_endpoints,27206
lagoon_ddc_lp,wire_length_um,322363
lagoon_ddc_rec_high,bench_latency_cycles,14
lagoon_ddc_rec_high,bench_latency_spread_cycles,0
lagoon_ddc_rec_high,bench_pixels_per_cycle,8
lagoon_ddc_rec_high,bench_stream_end_ns,12272.2
lagoon_ddc_rec_high,bench_stream_start_ns,8155.24
lagoon_ddc_rec_high,cell_area_um2,4127.1
lagoon_ddc_rec_high,core_area_um2,73472.6
lagoon_ddc_rec_high,die_area_um2,73472.6
lagoon_ddc_rec_high,excepted_endpoints,332
lagoon_ddc_rec_high,exceptions,8
lagoon_ddc_rec_high,hold_slack_ns,0.006681
lagoon_ddc_rec_high,max_delays_ns,0.889
lagoon_ddc_rec_high,period_ns,0.889
lagoon_ddc_rec_high,power_mw,90.8611
lagoon_ddc_rec_high,setup_slack_ns,0.000224
lagoon_ddc_rec_high,synth_cells,20136
lagoon_ddc_rec_high,throughput_gpixel_s,8.99888
lagoon_ddc_rec_high,timed_endpoints,26134
lagoon_ddc_rec_high,wire_length_um,322933
lagoon_ddc_rec_stall,bench_latency_cycles,14
lagoon_ddc_rec_stall,bench_latency_spread_cycles,0
lagoon_ddc_rec_stall,bench_pixels_per_cycle,8
lagoon_ddc_rec_stall,bench_stream_end_ns,12296.2
lagoon_ddc_rec_stall,bench_stream_start_ns,8179.24
lagoon_ddc_rec_stall,cell_area_um2,4268.16
lagoon_ddc_rec_stall,core_area_um2,73472.6
lagoon_ddc_rec_stall,die_area_um2,73472.6
lagoon_ddc_rec_stall,excepted_endpoints,332
lagoon_ddc_rec_stall,exceptions,8
lagoon_ddc_rec_stall,hold_slack_ns,0.006721
lagoon_ddc_rec_stall,max_delays_ns,0.889
lagoon_ddc_rec_stall,period_ns,0.889
lagoon_ddc_rec_stall,power_mw,90.8621
lagoon_ddc_rec_stall,setup_slack_ns,0.000228
lagoon_ddc_rec_stall,synth_cells,20249
lagoon_ddc_rec_stall,throughput_gpixel_s,8.99888
lagoon_ddc_rec_stall,timed_endpoints,26138
lagoon_ddc_rec_stall,wire_length_um,323608
lagoon_ddc_spares,bench_latency_cycles,14
lagoon_ddc_spares,bench_latency_spread_cycles,0
lagoon_ddc_spares,bench_pixels_per_cycle,8
lagoon_ddc_spares,bench_stream_end_ns,12272.2
lagoon_ddc_spares,bench_stream_start_ns,8155.24
lagoon_ddc_spares,cell_area_um2,4268.16
lagoon_ddc_spares,core_area_um2,73472.6
lagoon_ddc_spares,die_area_um2,73472.6
lagoon_ddc_spares,excepted_endpoints,332
lagoon_ddc_spares,exceptions,8
lagoon_ddc_spares,hold_slack_ns,0.006721
lagoon_ddc_spares,max_delays_ns,0.889
lagoon_ddc_spares,period_ns,0.889
lagoon_ddc_spares,power_mw,90.8651
lagoon_ddc_spares,setup_slack_ns,0.002406
lagoon_ddc_spares,synth_cells,20136
lagoon_ddc_spares,throughput_gpixel_s,8.99888
lagoon_ddc_spares,timed_endpoints,26134
lagoon_ddc_spares,wire_length_um,323382
