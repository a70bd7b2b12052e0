name,figure,value
lut_lane,bench_latency_cycles,14
lut_lane,bench_mbist_cycles,2569
lut_lane,bench_pixels_per_cycle,4
lut_lane,bench_stream_end_ns,12584.9
lut_lane,bench_stream_start_ns,9694.2
lut_lane,cell_area_um2,4292.5
lut_lane,core_area_um2,29859.8
lut_lane,die_area_um2,30611
lut_lane,excepted_endpoints,0
lut_lane,exceptions,6
lut_lane,hold_slack_ns,0.011512
lut_lane,period_ns,0.941176
lut_lane,power_mw,91.6232
lut_lane,setup_slack_ns,0.08624
lut_lane,synth_cells,22006
lut_lane,timed_endpoints,50728
lut_lane,wire_length_um,254925
lut_lane_1200,bench_latency_cycles,14
lut_lane_1200,bench_mbist_cycles,2569
lut_lane_1200,bench_pixels_per_cycle,4
lut_lane_1200,bench_stream_end_ns,11966.9
lut_lane_1200,bench_stream_start_ns,9407.9
lut_lane_1200,cell_area_um2,4292.5
lut_lane_1200,core_area_um2,29859.8
lut_lane_1200,die_area_um2,30611
lut_lane_1200,excepted_endpoints,0
lut_lane_1200,exceptions,6
lut_lane_1200,hold_slack_ns,0.011512
lut_lane_1200,period_ns,0.833333
lut_lane_1200,power_mw,95.3121
lut_lane_1200,setup_slack_ns,0.022642
lut_lane_1200,synth_cells,22006
lut_lane_1200,timed_endpoints,50728
lut_lane_1200,wire_length_um,254925
udine_lut,bench_latency_cycles,14
udine_lut,bench_mbist_cycles,2569
udine_lut,bench_pixels_per_cycle,4
udine_lut,bench_stream_end_ns,12584.9
udine_lut,bench_stream_start_ns,9694.2
udine_lut,cell_area_um2,729.802
udine_lut,core_area_um2,144427
udine_lut,die_area_um2,146074
udine_lut,excepted_endpoints,1256
udine_lut,exceptions,12
udine_lut,hold_slack_ns,0.009356
udine_lut,max_delays_ns,0.941176
udine_lut,period_ns,0.941176
udine_lut,power_mw,369.042
udine_lut,setup_slack_ns,0.006501
udine_lut,synth_cells,2413
udine_lut,throughput_gpixel_s,4.25
udine_lut,timed_endpoints,11044
udine_lut,wire_length_um,129455
udine_lut_1200,bench_latency_cycles,14
udine_lut_1200,bench_mbist_cycles,2569
udine_lut_1200,bench_pixels_per_cycle,4
udine_lut_1200,bench_stream_end_ns,11966.9
udine_lut_1200,bench_stream_start_ns,9407.9
udine_lut_1200,cell_area_um2,729.802
udine_lut_1200,core_area_um2,144427
udine_lut_1200,die_area_um2,146074
udine_lut_1200,excepted_endpoints,1256
udine_lut_1200,exceptions,12
udine_lut_1200,hold_slack_ns,0.009356
udine_lut_1200,max_delays_ns,0.941176
udine_lut_1200,period_ns,0.833333
udine_lut_1200,power_mw,384.12
udine_lut_1200,setup_slack_ns,0.038854
udine_lut_1200,synth_cells,2413
udine_lut_1200,throughput_gpixel_s,4.8
udine_lut_1200,timed_endpoints,11044
udine_lut_1200,wire_length_um,129455
udine_lut_eco1,bench_latency_cycles,14
udine_lut_eco1,bench_mbist_cycles,2569
udine_lut_eco1,bench_pixels_per_cycle,4
udine_lut_eco1,bench_stream_end_ns,12584.9
udine_lut_eco1,bench_stream_start_ns,9694.2
udine_lut_eco1,cell_area_um2,717.788
udine_lut_eco1,core_area_um2,144427
udine_lut_eco1,die_area_um2,146074
udine_lut_eco1,excepted_endpoints,1296
udine_lut_eco1,exceptions,12
udine_lut_eco1,hold_slack_ns,0.00934
udine_lut_eco1,max_delays_ns,0.941176
udine_lut_eco1,period_ns,0.941176
udine_lut_eco1,power_mw,368.115
udine_lut_eco1,setup_slack_ns,0.03169
udine_lut_eco1,synth_cells,2423
udine_lut_eco1,throughput_gpixel_s,4.25
udine_lut_eco1,timed_endpoints,11044
udine_lut_eco1,wire_length_um,130877
udine_lut_eco1_1200,bench_latency_cycles,14
udine_lut_eco1_1200,bench_mbist_cycles,2569
udine_lut_eco1_1200,bench_pixels_per_cycle,4
udine_lut_eco1_1200,bench_stream_end_ns,11966.9
udine_lut_eco1_1200,bench_stream_start_ns,9407.9
udine_lut_eco1_1200,cell_area_um2,717.788
udine_lut_eco1_1200,core_area_um2,144427
udine_lut_eco1_1200,die_area_um2,146074
udine_lut_eco1_1200,excepted_endpoints,1296
udine_lut_eco1_1200,exceptions,12
udine_lut_eco1_1200,hold_slack_ns,0.00934
udine_lut_eco1_1200,max_delays_ns,0.941176
udine_lut_eco1_1200,period_ns,0.833333
udine_lut_eco1_1200,power_mw,383.08
udine_lut_eco1_1200,setup_slack_ns,0.02684
udine_lut_eco1_1200,synth_cells,2423
udine_lut_eco1_1200,throughput_gpixel_s,4.8
udine_lut_eco1_1200,timed_endpoints,11044
udine_lut_eco1_1200,wire_length_um,130877
udine_lut_eco2,bench_latency_cycles,14
udine_lut_eco2,bench_mbist_cycles,2569
udine_lut_eco2,bench_pixels_per_cycle,4
udine_lut_eco2,bench_stream_end_ns,12584.9
udine_lut_eco2,bench_stream_start_ns,9694.2
udine_lut_eco2,cell_area_um2,729.802
udine_lut_eco2,core_area_um2,144427
udine_lut_eco2,die_area_um2,146074
udine_lut_eco2,excepted_endpoints,1260
udine_lut_eco2,exceptions,12
udine_lut_eco2,hold_slack_ns,0.009437
udine_lut_eco2,max_delays_ns,0.941176
udine_lut_eco2,period_ns,0.941176
udine_lut_eco2,power_mw,369.043
udine_lut_eco2,setup_slack_ns,0.004916
udine_lut_eco2,synth_cells,2430
udine_lut_eco2,throughput_gpixel_s,4.25
udine_lut_eco2,timed_endpoints,11072
udine_lut_eco2,wire_length_um,129929
udine_lut_eco2_1200,bench_latency_cycles,14
udine_lut_eco2_1200,bench_mbist_cycles,2569
udine_lut_eco2_1200,bench_pixels_per_cycle,4
udine_lut_eco2_1200,bench_stream_end_ns,11966.9
udine_lut_eco2_1200,bench_stream_start_ns,9407.9
udine_lut_eco2_1200,cell_area_um2,729.802
udine_lut_eco2_1200,core_area_um2,144427
udine_lut_eco2_1200,die_area_um2,146074
udine_lut_eco2_1200,excepted_endpoints,1260
udine_lut_eco2_1200,exceptions,12
udine_lut_eco2_1200,hold_slack_ns,0.009437
udine_lut_eco2_1200,max_delays_ns,0.941176
udine_lut_eco2_1200,period_ns,0.833333
udine_lut_eco2_1200,power_mw,384.12
udine_lut_eco2_1200,setup_slack_ns,0.037269
udine_lut_eco2_1200,synth_cells,2430
udine_lut_eco2_1200,throughput_gpixel_s,4.8
udine_lut_eco2_1200,timed_endpoints,11072
udine_lut_eco2_1200,wire_length_um,129929
