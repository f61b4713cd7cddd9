name,figure,value
tl1,bench_hit_bytes_per_cycle,64
tl1,bench_hit_latency_cycles,7
tl1,bench_stream_end_ns,3316.8
tl1,bench_stream_start_ns,640.6
tl1,cell_area_um2,10086.6
tl1,core_area_um2,38329.7
tl1,die_area_um2,40086.3
tl1,excepted_endpoints,10
tl1,exceptions,10
tl1,hold_slack_ns,0.006777
tl1,max_delays_ns,2.667
tl1,period_ns,0.889
tl1,power_mw,134.089
tl1,setup_slack_ns,0.016641
tl1,synth_cells,51718
tl1,timed_endpoints,47000
tl1,wire_length_um,776014
tl1_1250,bench_hit_bytes_per_cycle,64
tl1_1250,bench_hit_latency_cycles,7
tl1_1250,bench_stream_end_ns,2981.4
tl1_1250,bench_stream_start_ns,575.8
tl1_1250,cell_area_um2,10332.6
tl1_1250,core_area_um2,38329.7
tl1_1250,die_area_um2,40086.3
tl1_1250,excepted_endpoints,10
tl1_1250,exceptions,10
tl1_1250,hold_slack_ns,0.010419
tl1_1250,max_delays_ns,2.4
tl1_1250,period_ns,0.8
tl1_1250,power_mw,144.19
tl1_1250,setup_slack_ns,-0.053224
tl1_1250,synth_cells,51743
tl1_1250,timed_endpoints,46998
tl1_1250,wire_length_um,900761
tl1_eco1,bench_hit_bytes_per_cycle,64
tl1_eco1,bench_hit_latency_cycles,7
tl1_eco1,bench_stream_end_ns,3316.8
tl1_eco1,bench_stream_start_ns,640.6
tl1_eco1,cell_area_um2,9780.12
tl1_eco1,core_area_um2,38329.7
tl1_eco1,die_area_um2,40086.3
tl1_eco1,excepted_endpoints,10
tl1_eco1,exceptions,10
tl1_eco1,hold_slack_ns,0.007947
tl1_eco1,max_delays_ns,2.667
tl1_eco1,period_ns,0.889
tl1_eco1,power_mw,159.375
tl1_eco1,setup_slack_ns,0.005358
tl1_eco1,synth_cells,49958
tl1_eco1,timed_endpoints,45598
tl1_eco1,wire_length_um,789354
