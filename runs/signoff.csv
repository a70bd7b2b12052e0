name,figure,value
lut_lane,bench_latency_cycles,14
lut_lane,bench_mbist_cycles,2569
lut_lane,bench_pixels_per_cycle,4
lut_lane,bench_stream_end_ns,12584.9
lut_lane,bench_stream_start_ns,9694.2
lut_lane,cell_area_um2,4167.56
lut_lane,core_area_um2,29859.8
lut_lane,die_area_um2,30611
lut_lane,excepted_endpoints,0
lut_lane,exceptions,6
lut_lane,hold_slack_ns,0.012552
lut_lane,period_ns,0.941176
lut_lane,power_mw,90.7543
lut_lane,setup_slack_ns,0.023181
lut_lane,synth_cells,21032
lut_lane,timed_endpoints,50728
lut_lane,wire_length_um,247913
udine_lut,bench_latency_cycles,14
udine_lut,bench_mbist_cycles,2569
udine_lut,bench_pixels_per_cycle,4
udine_lut,bench_stream_end_ns,12584.9
udine_lut,bench_stream_start_ns,9694.2
udine_lut,cell_area_um2,640.135
udine_lut,core_area_um2,144427
udine_lut,die_area_um2,146074
udine_lut,excepted_endpoints,1336
udine_lut,exceptions,12
udine_lut,hold_slack_ns,0.01075
udine_lut,max_delays_ns,0.941176
udine_lut,period_ns,0.941176
udine_lut,power_mw,365.33
udine_lut,setup_slack_ns,0.032436
udine_lut,synth_cells,2086
udine_lut,throughput_gpixel_s,4.25
udine_lut,timed_endpoints,10452
udine_lut,wire_length_um,127289
