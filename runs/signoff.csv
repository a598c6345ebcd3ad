name,figure,value
kokopu_pfp,bench_cycles,22505
kokopu_pfp,bench_lanes,8
kokopu_pfp,bench_mixed_lines_per_cycle,1
kokopu_pfp,bench_power_from_ns,328.1
kokopu_pfp,bench_power_to_ns,17196.6
kokopu_pfp,bench_read_gbps,72.01
kokopu_pfp,bench_read_latency_cycles,7
kokopu_pfp,bench_stream_read_bound,0.32
kokopu_pfp,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp,bench_write_gbps,72.01
kokopu_pfp,bench_write_latency_cycles,3
kokopu_pfp,cell_area_um2,10369.7
kokopu_pfp,core_area_um2,27567.2
kokopu_pfp,die_area_um2,28456.4
kokopu_pfp,excepted_endpoints,1412
kokopu_pfp,exceptions,13
kokopu_pfp,hold_slack_ns,0.008228
kokopu_pfp,max_delays_ns,13.3888
kokopu_pfp,period_ns,0.8888
kokopu_pfp,power_mw,188.062
kokopu_pfp,read_gbps_per_lane,9.00125
kokopu_pfp,setup_slack_ns,0.029152
kokopu_pfp,synth_cells,39994
kokopu_pfp,timed_endpoints,75508
kokopu_pfp,wire_length_um,565068
kokopu_pfp,write_gbps_per_lane,9.00125
kokopu_pfp_1200,bench_cycles,22505
kokopu_pfp_1200,bench_lanes,8
kokopu_pfp_1200,bench_mixed_lines_per_cycle,1
kokopu_pfp_1200,bench_power_from_ns,308.2
kokopu_pfp_1200,bench_power_to_ns,16150.8
kokopu_pfp_1200,bench_read_gbps,76.8
kokopu_pfp_1200,bench_read_latency_cycles,7
kokopu_pfp_1200,bench_stream_read_bound,0.32
kokopu_pfp_1200,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp_1200,bench_write_gbps,76.8
kokopu_pfp_1200,bench_write_latency_cycles,3
kokopu_pfp_1200,cell_area_um2,10395.6
kokopu_pfp_1200,core_area_um2,27567.2
kokopu_pfp_1200,die_area_um2,28456.4
kokopu_pfp_1200,excepted_endpoints,1544
kokopu_pfp_1200,exceptions,13
kokopu_pfp_1200,hold_slack_ns,0.008552
kokopu_pfp_1200,max_delays_ns,13.3333
kokopu_pfp_1200,period_ns,0.8333
kokopu_pfp_1200,power_mw,191.784
kokopu_pfp_1200,read_gbps_per_lane,9.6
kokopu_pfp_1200,setup_slack_ns,0.007072
kokopu_pfp_1200,synth_cells,39661
kokopu_pfp_1200,timed_endpoints,75800
kokopu_pfp_1200,wire_length_um,591833
kokopu_pfp_1200,write_gbps_per_lane,9.6
kokopu_pfp_1200_cache1024,bench_cycles,22505
kokopu_pfp_1200_cache1024,bench_idle_reset_from_ns,175406
kokopu_pfp_1200_cache1024,bench_idle_reset_to_ns,177073
kokopu_pfp_1200_cache1024,bench_idle_traffic_from_ns,177986
kokopu_pfp_1200_cache1024,bench_idle_traffic_to_ns,179654
kokopu_pfp_1200_cache1024,bench_lanes,8
kokopu_pfp_1200_cache1024,bench_md_entries,1024
kokopu_pfp_1200_cache1024,bench_md_fills_warm,0
kokopu_pfp_1200_cache1024,bench_mixed_lines_per_cycle,1
kokopu_pfp_1200_cache1024,bench_power_from_ns,308.2
kokopu_pfp_1200_cache1024,bench_power_to_ns,16150.8
kokopu_pfp_1200_cache1024,bench_read_gbps,76.8
kokopu_pfp_1200_cache1024,bench_read_latency_cycles,7
kokopu_pfp_1200_cache1024,bench_stream_read_bound,0.32
kokopu_pfp_1200_cache1024,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp_1200_cache1024,bench_write_gbps,76.8
kokopu_pfp_1200_cache1024,bench_write_latency_cycles,3
kokopu_pfp_1200_cache1024,cell_area_um2,10481.9
kokopu_pfp_1200_cache1024,core_area_um2,31931.6
kokopu_pfp_1200_cache1024,die_area_um2,32884.8
kokopu_pfp_1200_cache1024,excepted_endpoints,1544
kokopu_pfp_1200_cache1024,exceptions,13
kokopu_pfp_1200_cache1024,hold_slack_ns,0.008506
kokopu_pfp_1200_cache1024,max_delays_ns,13.3333
kokopu_pfp_1200_cache1024,period_ns,0.8333
kokopu_pfp_1200_cache1024,power_mw,138.443
kokopu_pfp_1200_cache1024,read_gbps_per_lane,9.6
kokopu_pfp_1200_cache1024,setup_slack_ns,0.02183
kokopu_pfp_1200_cache1024,synth_cells,39816
kokopu_pfp_1200_cache1024,timed_endpoints,77456
kokopu_pfp_1200_cache1024,wire_length_um,632166
kokopu_pfp_1200_cache1024,write_gbps_per_lane,9.6
kokopu_pfp_1200_cache1024_write_phase,bench_cycles,22505
kokopu_pfp_1200_cache1024_write_phase,bench_idle_reset_from_ns,175406
kokopu_pfp_1200_cache1024_write_phase,bench_idle_reset_to_ns,177073
kokopu_pfp_1200_cache1024_write_phase,bench_idle_traffic_from_ns,177986
kokopu_pfp_1200_cache1024_write_phase,bench_idle_traffic_to_ns,179654
kokopu_pfp_1200_cache1024_write_phase,bench_lanes,8
kokopu_pfp_1200_cache1024_write_phase,bench_md_entries,1024
kokopu_pfp_1200_cache1024_write_phase,bench_md_fills_warm,0
kokopu_pfp_1200_cache1024_write_phase,bench_mixed_lines_per_cycle,1
kokopu_pfp_1200_cache1024_write_phase,bench_power_from_ns,308.2
kokopu_pfp_1200_cache1024_write_phase,bench_power_to_ns,16150.8
kokopu_pfp_1200_cache1024_write_phase,bench_read_gbps,76.8
kokopu_pfp_1200_cache1024_write_phase,bench_read_latency_cycles,7
kokopu_pfp_1200_cache1024_write_phase,bench_stream_read_bound,0.32
kokopu_pfp_1200_cache1024_write_phase,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp_1200_cache1024_write_phase,bench_write_gbps,76.8
kokopu_pfp_1200_cache1024_write_phase,bench_write_latency_cycles,3
kokopu_pfp_1200_cache1024_write_phase,cell_area_um2,10481.9
kokopu_pfp_1200_cache1024_write_phase,core_area_um2,31931.6
kokopu_pfp_1200_cache1024_write_phase,die_area_um2,32884.8
kokopu_pfp_1200_cache1024_write_phase,excepted_endpoints,1544
kokopu_pfp_1200_cache1024_write_phase,exceptions,13
kokopu_pfp_1200_cache1024_write_phase,hold_slack_ns,0.008506
kokopu_pfp_1200_cache1024_write_phase,max_delays_ns,13.3333
kokopu_pfp_1200_cache1024_write_phase,period_ns,0.8333
kokopu_pfp_1200_cache1024_write_phase,power_mw,183.073
kokopu_pfp_1200_cache1024_write_phase,read_gbps_per_lane,9.6
kokopu_pfp_1200_cache1024_write_phase,setup_slack_ns,0.02183
kokopu_pfp_1200_cache1024_write_phase,synth_cells,39816
kokopu_pfp_1200_cache1024_write_phase,timed_endpoints,77456
kokopu_pfp_1200_cache1024_write_phase,wire_length_um,632166
kokopu_pfp_1200_cache1024_write_phase,write_gbps_per_lane,9.6
kokopu_pfp_1200_cg,bench_cycles,22505
kokopu_pfp_1200_cg,bench_idle_reset_from_ns,175406
kokopu_pfp_1200_cg,bench_idle_reset_to_ns,177073
kokopu_pfp_1200_cg,bench_idle_traffic_from_ns,177986
kokopu_pfp_1200_cg,bench_idle_traffic_to_ns,179654
kokopu_pfp_1200_cg,bench_lanes,8
kokopu_pfp_1200_cg,bench_mixed_lines_per_cycle,1
kokopu_pfp_1200_cg,bench_power_from_ns,308.2
kokopu_pfp_1200_cg,bench_power_to_ns,16150.8
kokopu_pfp_1200_cg,bench_read_gbps,76.8
kokopu_pfp_1200_cg,bench_read_latency_cycles,7
kokopu_pfp_1200_cg,bench_stream_read_bound,0.32
kokopu_pfp_1200_cg,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp_1200_cg,bench_write_gbps,76.8
kokopu_pfp_1200_cg,bench_write_latency_cycles,3
kokopu_pfp_1200_cg,cell_area_um2,10345.2
kokopu_pfp_1200_cg,core_area_um2,27567.2
kokopu_pfp_1200_cg,die_area_um2,28456.4
kokopu_pfp_1200_cg,excepted_endpoints,1544
kokopu_pfp_1200_cg,exceptions,13
kokopu_pfp_1200_cg,hold_slack_ns,0.008646
kokopu_pfp_1200_cg,max_delays_ns,13.3333
kokopu_pfp_1200_cg,period_ns,0.8333
kokopu_pfp_1200_cg,power_mw,122.048
kokopu_pfp_1200_cg,read_gbps_per_lane,9.6
kokopu_pfp_1200_cg,setup_slack_ns,0.021055
kokopu_pfp_1200_cg,synth_cells,39805
kokopu_pfp_1200_cg,timed_endpoints,75868
kokopu_pfp_1200_cg,wire_length_um,584574
kokopu_pfp_1200_cg,write_gbps_per_lane,9.6
kokopu_pfp_1200_compact,bench_cycles,22505
kokopu_pfp_1200_compact,bench_idle_reset_from_ns,175406
kokopu_pfp_1200_compact,bench_idle_reset_to_ns,177073
kokopu_pfp_1200_compact,bench_idle_traffic_from_ns,177986
kokopu_pfp_1200_compact,bench_idle_traffic_to_ns,179654
kokopu_pfp_1200_compact,bench_lanes,8
kokopu_pfp_1200_compact,bench_mixed_lines_per_cycle,1
kokopu_pfp_1200_compact,bench_power_from_ns,308.2
kokopu_pfp_1200_compact,bench_power_to_ns,16150.8
kokopu_pfp_1200_compact,bench_read_gbps,76.8
kokopu_pfp_1200_compact,bench_read_latency_cycles,7
kokopu_pfp_1200_compact,bench_stream_read_bound,0.32
kokopu_pfp_1200_compact,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp_1200_compact,bench_write_gbps,76.8
kokopu_pfp_1200_compact,bench_write_latency_cycles,3
kokopu_pfp_1200_compact,cell_area_um2,10306.2
kokopu_pfp_1200_compact,core_area_um2,21163.2
kokopu_pfp_1200_compact,die_area_um2,21947
kokopu_pfp_1200_compact,excepted_endpoints,1544
kokopu_pfp_1200_compact,exceptions,13
kokopu_pfp_1200_compact,hold_slack_ns,0.006838
kokopu_pfp_1200_compact,max_delays_ns,13.3333
kokopu_pfp_1200_compact,period_ns,0.8333
kokopu_pfp_1200_compact,power_mw,122.31
kokopu_pfp_1200_compact,read_gbps_per_lane,9.6
kokopu_pfp_1200_compact,setup_slack_ns,0.017837
kokopu_pfp_1200_compact,synth_cells,39805
kokopu_pfp_1200_compact,timed_endpoints,75868
kokopu_pfp_1200_compact,wire_length_um,540176
kokopu_pfp_1200_compact,write_gbps_per_lane,9.6
kokopu_pfp_1200_compact_write_phase,bench_cycles,22505
kokopu_pfp_1200_compact_write_phase,bench_idle_reset_from_ns,175406
kokopu_pfp_1200_compact_write_phase,bench_idle_reset_to_ns,177073
kokopu_pfp_1200_compact_write_phase,bench_idle_traffic_from_ns,177986
kokopu_pfp_1200_compact_write_phase,bench_idle_traffic_to_ns,179654
kokopu_pfp_1200_compact_write_phase,bench_lanes,8
kokopu_pfp_1200_compact_write_phase,bench_mixed_lines_per_cycle,1
kokopu_pfp_1200_compact_write_phase,bench_power_from_ns,308.2
kokopu_pfp_1200_compact_write_phase,bench_power_to_ns,16150.8
kokopu_pfp_1200_compact_write_phase,bench_read_gbps,76.8
kokopu_pfp_1200_compact_write_phase,bench_read_latency_cycles,7
kokopu_pfp_1200_compact_write_phase,bench_stream_read_bound,0.32
kokopu_pfp_1200_compact_write_phase,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp_1200_compact_write_phase,bench_write_gbps,76.8
kokopu_pfp_1200_compact_write_phase,bench_write_latency_cycles,3
kokopu_pfp_1200_compact_write_phase,cell_area_um2,10306.2
kokopu_pfp_1200_compact_write_phase,core_area_um2,21163.2
kokopu_pfp_1200_compact_write_phase,die_area_um2,21947
kokopu_pfp_1200_compact_write_phase,excepted_endpoints,1544
kokopu_pfp_1200_compact_write_phase,exceptions,13
kokopu_pfp_1200_compact_write_phase,hold_slack_ns,0.006838
kokopu_pfp_1200_compact_write_phase,max_delays_ns,13.3333
kokopu_pfp_1200_compact_write_phase,period_ns,0.8333
kokopu_pfp_1200_compact_write_phase,power_mw,166.847
kokopu_pfp_1200_compact_write_phase,read_gbps_per_lane,9.6
kokopu_pfp_1200_compact_write_phase,setup_slack_ns,0.017837
kokopu_pfp_1200_compact_write_phase,synth_cells,39805
kokopu_pfp_1200_compact_write_phase,timed_endpoints,75868
kokopu_pfp_1200_compact_write_phase,wire_length_um,540176
kokopu_pfp_1200_compact_write_phase,write_gbps_per_lane,9.6
kokopu_pfp_1200_eco,bench_cycles,22505
kokopu_pfp_1200_eco,bench_lanes,8
kokopu_pfp_1200_eco,bench_mixed_lines_per_cycle,1
kokopu_pfp_1200_eco,bench_power_from_ns,308.2
kokopu_pfp_1200_eco,bench_power_to_ns,16150.8
kokopu_pfp_1200_eco,bench_read_gbps,76.8
kokopu_pfp_1200_eco,bench_read_latency_cycles,7
kokopu_pfp_1200_eco,bench_stream_read_bound,0.32
kokopu_pfp_1200_eco,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp_1200_eco,bench_write_gbps,76.8
kokopu_pfp_1200_eco,bench_write_latency_cycles,3
kokopu_pfp_1200_eco,cell_area_um2,10395.6
kokopu_pfp_1200_eco,core_area_um2,27567.2
kokopu_pfp_1200_eco,die_area_um2,28456.4
kokopu_pfp_1200_eco,excepted_endpoints,1544
kokopu_pfp_1200_eco,exceptions,13
kokopu_pfp_1200_eco,hold_slack_ns,0.008552
kokopu_pfp_1200_eco,max_delays_ns,13.3333
kokopu_pfp_1200_eco,period_ns,0.8333
kokopu_pfp_1200_eco,power_mw,191.784
kokopu_pfp_1200_eco,read_gbps_per_lane,9.6
kokopu_pfp_1200_eco,setup_slack_ns,0.009518
kokopu_pfp_1200_eco,synth_cells,39979
kokopu_pfp_1200_eco,timed_endpoints,75800
kokopu_pfp_1200_eco,wire_length_um,592015
kokopu_pfp_1200_eco,write_gbps_per_lane,9.6
kokopu_pfp_2_3,bench_cycles,22505
kokopu_pfp_2_3,bench_idle_reset_from_ns,210637
kokopu_pfp_2_3,bench_idle_reset_to_ns,212304
kokopu_pfp_2_3,bench_idle_traffic_from_ns,213217
kokopu_pfp_2_3,bench_idle_traffic_to_ns,214885
kokopu_pfp_2_3,bench_lanes,8
kokopu_pfp_2_3,bench_mixed_lines_per_cycle,1
kokopu_pfp_2_3,bench_power_from_ns,308.2
kokopu_pfp_2_3,bench_power_to_ns,16150.8
kokopu_pfp_2_3,bench_read_gbps,76.8
kokopu_pfp_2_3,bench_read_latency_cycles,7
kokopu_pfp_2_3,bench_stream_read_bound,0.32
kokopu_pfp_2_3,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp_2_3,bench_write_gbps,76.8
kokopu_pfp_2_3,bench_write_latency_cycles,3
kokopu_pfp_2_3,cell_area_um2,10501.1
kokopu_pfp_2_3,core_area_um2,27567.2
kokopu_pfp_2_3,die_area_um2,28456.4
kokopu_pfp_2_3,excepted_endpoints,1544
kokopu_pfp_2_3,exceptions,13
kokopu_pfp_2_3,hold_slack_ns,0.008039
kokopu_pfp_2_3,max_delays_ns,13.3333
kokopu_pfp_2_3,period_ns,0.8333
kokopu_pfp_2_3,power_mw,122.957
kokopu_pfp_2_3,read_gbps_per_lane,9.6
kokopu_pfp_2_3,setup_slack_ns,0.010765
kokopu_pfp_2_3,synth_cells,40366
kokopu_pfp_2_3,timed_endpoints,75940
kokopu_pfp_2_3,wire_length_um,586245
kokopu_pfp_2_3,write_gbps_per_lane,9.6
kokopu_pfp_3_1,bench_cycles,22505
kokopu_pfp_3_1,bench_idle_reset_from_ns,210637
kokopu_pfp_3_1,bench_idle_reset_to_ns,212304
kokopu_pfp_3_1,bench_idle_traffic_from_ns,213217
kokopu_pfp_3_1,bench_idle_traffic_to_ns,214885
kokopu_pfp_3_1,bench_lanes,8
kokopu_pfp_3_1,bench_mixed_lines_per_cycle,1
kokopu_pfp_3_1,bench_power_from_ns,308.2
kokopu_pfp_3_1,bench_power_to_ns,16150.8
kokopu_pfp_3_1,bench_read_gbps,76.8
kokopu_pfp_3_1,bench_read_latency_cycles,7
kokopu_pfp_3_1,bench_stream_read_bound,0.32
kokopu_pfp_3_1,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp_3_1,bench_write_gbps,76.8
kokopu_pfp_3_1,bench_write_latency_cycles,3
kokopu_pfp_3_1,cell_area_um2,10317.5
kokopu_pfp_3_1,core_area_um2,21163.2
kokopu_pfp_3_1,die_area_um2,21947
kokopu_pfp_3_1,excepted_endpoints,1544
kokopu_pfp_3_1,exceptions,13
kokopu_pfp_3_1,hold_slack_ns,0.005791
kokopu_pfp_3_1,max_delays_ns,13.3333
kokopu_pfp_3_1,period_ns,0.8333
kokopu_pfp_3_1,power_mw,122.472
kokopu_pfp_3_1,read_gbps_per_lane,9.6
kokopu_pfp_3_1,setup_slack_ns,0.009244
kokopu_pfp_3_1,synth_cells,40366
kokopu_pfp_3_1,timed_endpoints,75940
kokopu_pfp_3_1,wire_length_um,555101
kokopu_pfp_3_1,write_gbps_per_lane,9.6
kokopu_pfp_3_1_write_phase,bench_cycles,22505
kokopu_pfp_3_1_write_phase,bench_idle_reset_from_ns,210637
kokopu_pfp_3_1_write_phase,bench_idle_reset_to_ns,212304
kokopu_pfp_3_1_write_phase,bench_idle_traffic_from_ns,213217
kokopu_pfp_3_1_write_phase,bench_idle_traffic_to_ns,214885
kokopu_pfp_3_1_write_phase,bench_lanes,8
kokopu_pfp_3_1_write_phase,bench_mixed_lines_per_cycle,1
kokopu_pfp_3_1_write_phase,bench_power_from_ns,308.2
kokopu_pfp_3_1_write_phase,bench_power_to_ns,16150.8
kokopu_pfp_3_1_write_phase,bench_read_gbps,76.8
kokopu_pfp_3_1_write_phase,bench_read_latency_cycles,7
kokopu_pfp_3_1_write_phase,bench_stream_read_bound,0.32
kokopu_pfp_3_1_write_phase,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp_3_1_write_phase,bench_write_gbps,76.8
kokopu_pfp_3_1_write_phase,bench_write_latency_cycles,3
kokopu_pfp_3_1_write_phase,cell_area_um2,10317.5
kokopu_pfp_3_1_write_phase,core_area_um2,21163.2
kokopu_pfp_3_1_write_phase,die_area_um2,21947
kokopu_pfp_3_1_write_phase,excepted_endpoints,1544
kokopu_pfp_3_1_write_phase,exceptions,13
kokopu_pfp_3_1_write_phase,hold_slack_ns,0.005791
kokopu_pfp_3_1_write_phase,max_delays_ns,13.3333
kokopu_pfp_3_1_write_phase,period_ns,0.8333
kokopu_pfp_3_1_write_phase,power_mw,167.165
kokopu_pfp_3_1_write_phase,read_gbps_per_lane,9.6
kokopu_pfp_3_1_write_phase,setup_slack_ns,0.009244
kokopu_pfp_3_1_write_phase,synth_cells,40366
kokopu_pfp_3_1_write_phase,timed_endpoints,75940
kokopu_pfp_3_1_write_phase,wire_length_um,555101
kokopu_pfp_3_1_write_phase,write_gbps_per_lane,9.6
kokopu_pfp_4_1,bench_cycles,22505
kokopu_pfp_4_1,bench_idle_reset_from_ns,210637
kokopu_pfp_4_1,bench_idle_reset_to_ns,212304
kokopu_pfp_4_1,bench_idle_traffic_from_ns,213217
kokopu_pfp_4_1,bench_idle_traffic_to_ns,214885
kokopu_pfp_4_1,bench_lanes,8
kokopu_pfp_4_1,bench_md_entries,1024
kokopu_pfp_4_1,bench_md_fills_warm,0
kokopu_pfp_4_1,bench_mixed_lines_per_cycle,1
kokopu_pfp_4_1,bench_power_from_ns,308.2
kokopu_pfp_4_1,bench_power_to_ns,16150.8
kokopu_pfp_4_1,bench_read_gbps,76.8
kokopu_pfp_4_1,bench_read_latency_cycles,7
kokopu_pfp_4_1,bench_stream_read_bound,0.32
kokopu_pfp_4_1,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp_4_1,bench_write_gbps,76.8
kokopu_pfp_4_1,bench_write_latency_cycles,3
kokopu_pfp_4_1,cell_area_um2,10611.8
kokopu_pfp_4_1,core_area_um2,31931.6
kokopu_pfp_4_1,die_area_um2,32884.8
kokopu_pfp_4_1,excepted_endpoints,1544
kokopu_pfp_4_1,exceptions,13
kokopu_pfp_4_1,hold_slack_ns,0.00778
kokopu_pfp_4_1,max_delays_ns,13.3333
kokopu_pfp_4_1,period_ns,0.8333
kokopu_pfp_4_1,power_mw,138.488
kokopu_pfp_4_1,read_gbps_per_lane,9.6
kokopu_pfp_4_1,setup_slack_ns,0.017445
kokopu_pfp_4_1,synth_cells,40162
kokopu_pfp_4_1,timed_endpoints,77528
kokopu_pfp_4_1,wire_length_um,631695
kokopu_pfp_4_1,write_gbps_per_lane,9.6
kokopu_pfp_4_1_write_phase,bench_cycles,22505
kokopu_pfp_4_1_write_phase,bench_idle_reset_from_ns,210637
kokopu_pfp_4_1_write_phase,bench_idle_reset_to_ns,212304
kokopu_pfp_4_1_write_phase,bench_idle_traffic_from_ns,213217
kokopu_pfp_4_1_write_phase,bench_idle_traffic_to_ns,214885
kokopu_pfp_4_1_write_phase,bench_lanes,8
kokopu_pfp_4_1_write_phase,bench_md_entries,1024
kokopu_pfp_4_1_write_phase,bench_md_fills_warm,0
kokopu_pfp_4_1_write_phase,bench_mixed_lines_per_cycle,1
kokopu_pfp_4_1_write_phase,bench_power_from_ns,308.2
kokopu_pfp_4_1_write_phase,bench_power_to_ns,16150.8
kokopu_pfp_4_1_write_phase,bench_read_gbps,76.8
kokopu_pfp_4_1_write_phase,bench_read_latency_cycles,7
kokopu_pfp_4_1_write_phase,bench_stream_read_bound,0.32
kokopu_pfp_4_1_write_phase,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp_4_1_write_phase,bench_write_gbps,76.8
kokopu_pfp_4_1_write_phase,bench_write_latency_cycles,3
kokopu_pfp_4_1_write_phase,cell_area_um2,10611.8
kokopu_pfp_4_1_write_phase,core_area_um2,31931.6
kokopu_pfp_4_1_write_phase,die_area_um2,32884.8
kokopu_pfp_4_1_write_phase,excepted_endpoints,1544
kokopu_pfp_4_1_write_phase,exceptions,13
kokopu_pfp_4_1_write_phase,hold_slack_ns,0.00778
kokopu_pfp_4_1_write_phase,max_delays_ns,13.3333
kokopu_pfp_4_1_write_phase,period_ns,0.8333
kokopu_pfp_4_1_write_phase,power_mw,183.164
kokopu_pfp_4_1_write_phase,read_gbps_per_lane,9.6
kokopu_pfp_4_1_write_phase,setup_slack_ns,0.017445
kokopu_pfp_4_1_write_phase,synth_cells,40162
kokopu_pfp_4_1_write_phase,timed_endpoints,77528
kokopu_pfp_4_1_write_phase,wire_length_um,631695
kokopu_pfp_4_1_write_phase,write_gbps_per_lane,9.6
kokopu_pfp_eco,bench_cycles,22505
kokopu_pfp_eco,bench_lanes,8
kokopu_pfp_eco,bench_mixed_lines_per_cycle,1
kokopu_pfp_eco,bench_power_from_ns,328.1
kokopu_pfp_eco,bench_power_to_ns,17196.6
kokopu_pfp_eco,bench_read_gbps,72.01
kokopu_pfp_eco,bench_read_latency_cycles,7
kokopu_pfp_eco,bench_stream_read_bound,0.32
kokopu_pfp_eco,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp_eco,bench_write_gbps,72.01
kokopu_pfp_eco,bench_write_latency_cycles,3
kokopu_pfp_eco,cell_area_um2,10369.7
kokopu_pfp_eco,core_area_um2,27567.2
kokopu_pfp_eco,die_area_um2,28456.4
kokopu_pfp_eco,excepted_endpoints,1412
kokopu_pfp_eco,exceptions,13
kokopu_pfp_eco,hold_slack_ns,0.007957
kokopu_pfp_eco,max_delays_ns,13.3888
kokopu_pfp_eco,period_ns,0.8888
kokopu_pfp_eco,power_mw,188.074
kokopu_pfp_eco,read_gbps_per_lane,9.00125
kokopu_pfp_eco,setup_slack_ns,0.029271
kokopu_pfp_eco,synth_cells,39994
kokopu_pfp_eco,timed_endpoints,75508
kokopu_pfp_eco,wire_length_um,565068
kokopu_pfp_eco,write_gbps_per_lane,9.00125
kokopu_pfp_eco2,bench_cycles,22505
kokopu_pfp_eco2,bench_lanes,8
kokopu_pfp_eco2,bench_mixed_lines_per_cycle,1
kokopu_pfp_eco2,bench_power_from_ns,328.1
kokopu_pfp_eco2,bench_power_to_ns,17196.6
kokopu_pfp_eco2,bench_read_gbps,72.01
kokopu_pfp_eco2,bench_read_latency_cycles,7
kokopu_pfp_eco2,bench_stream_read_bound,0.32
kokopu_pfp_eco2,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp_eco2,bench_write_gbps,72.01
kokopu_pfp_eco2,bench_write_latency_cycles,3
kokopu_pfp_eco2,cell_area_um2,10369.7
kokopu_pfp_eco2,core_area_um2,27567.2
kokopu_pfp_eco2,die_area_um2,28456.4
kokopu_pfp_eco2,excepted_endpoints,1412
kokopu_pfp_eco2,exceptions,13
kokopu_pfp_eco2,hold_slack_ns,0.007959
kokopu_pfp_eco2,max_delays_ns,13.3888
kokopu_pfp_eco2,period_ns,0.8888
kokopu_pfp_eco2,power_mw,183.621
kokopu_pfp_eco2,read_gbps_per_lane,9.00125
kokopu_pfp_eco2,setup_slack_ns,0.027879
kokopu_pfp_eco2,synth_cells,39994
kokopu_pfp_eco2,timed_endpoints,75508
kokopu_pfp_eco2,wire_length_um,565068
kokopu_pfp_eco2,write_gbps_per_lane,9.00125
kokopu_pfp_eco3,bench_cycles,22505
kokopu_pfp_eco3,bench_lanes,8
kokopu_pfp_eco3,bench_mixed_lines_per_cycle,1
kokopu_pfp_eco3,bench_power_from_ns,328.1
kokopu_pfp_eco3,bench_power_to_ns,17196.6
kokopu_pfp_eco3,bench_read_gbps,72.01
kokopu_pfp_eco3,bench_read_latency_cycles,7
kokopu_pfp_eco3,bench_stream_read_bound,0.32
kokopu_pfp_eco3,bench_stream_read_lines_per_cycle,0.333
kokopu_pfp_eco3,bench_write_gbps,72.01
kokopu_pfp_eco3,bench_write_latency_cycles,3
kokopu_pfp_eco3,cell_area_um2,10439.1
kokopu_pfp_eco3,core_area_um2,27567.2
kokopu_pfp_eco3,die_area_um2,28456.4
kokopu_pfp_eco3,excepted_endpoints,1544
kokopu_pfp_eco3,exceptions,13
kokopu_pfp_eco3,hold_slack_ns,0.00672
kokopu_pfp_eco3,max_delays_ns,13.3888
kokopu_pfp_eco3,period_ns,0.8888
kokopu_pfp_eco3,power_mw,183.72
kokopu_pfp_eco3,read_gbps_per_lane,9.00125
kokopu_pfp_eco3,setup_slack_ns,0.024605
kokopu_pfp_eco3,synth_cells,40333
kokopu_pfp_eco3,timed_endpoints,75800
kokopu_pfp_eco3,wire_length_um,586628
kokopu_pfp_eco3,write_gbps_per_lane,9.00125
