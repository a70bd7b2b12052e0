name,figure,value
lut_lane,bench_latency_cycles,14
lut_lane,bench_mbist_cycles,2569
lut_lane,bench_pixels_per_cycle,4
lut_lane,bench_stream_end_ns,12584.9
lut_lane,bench_stream_start_ns,9694.2
lut_lane,cell_area_um2,4177.88
lut_lane,core_area_um2,29859.8
lut_lane,die_area_um2,30611
lut_lane,excepted_endpoints,0
lut_lane,exceptions,6
lut_lane,hold_slack_ns,0.008293
lut_lane,period_ns,0.941176
lut_lane,power_mw,116.561
lut_lane,setup_slack_ns,0.024616
lut_lane,synth_cells,21263
lut_lane,timed_endpoints,50664
lut_lane,wire_length_um,246574
