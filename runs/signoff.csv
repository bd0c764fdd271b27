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
