name,figure,value
burwell_vd-base,bench_latency_cycles,206
burwell_vd-base,bench_throughput_mbps,880
burwell_vd-base,cell_area_um2,526600
burwell_vd-base,core_area_um2,4.2896e+06
burwell_vd-base,die_area_um2,4.33478e+06
burwell_vd-base,excepted_endpoints,3714
burwell_vd-base,exceptions,16
burwell_vd-base,hold_slack_ns,0.11419
burwell_vd-base,max_delays_ns,62.5
burwell_vd-base,period_ns,12.5
burwell_vd-base,power_mw,212.205
burwell_vd-base,setup_slack_ns,0.159978
burwell_vd-base,synth_cells,47820
burwell_vd-base,timed_endpoints,27097
burwell_vd-base,wire_length_um,3.79397e+06
burwell_vd-eco1,bench_latency_cycles,206
burwell_vd-eco1,bench_throughput_mbps,880
burwell_vd-eco1,cell_area_um2,526863
burwell_vd-eco1,core_area_um2,4.2896e+06
burwell_vd-eco1,die_area_um2,4.33478e+06
burwell_vd-eco1,excepted_endpoints,3728
burwell_vd-eco1,exceptions,16
burwell_vd-eco1,hold_slack_ns,0.114191
burwell_vd-eco1,max_delays_ns,62.5
burwell_vd-eco1,period_ns,12.5
burwell_vd-eco1,power_mw,212.723
burwell_vd-eco1,setup_slack_ns,0.113023
burwell_vd-eco1,synth_cells,48542
burwell_vd-eco1,timed_endpoints,27139
burwell_vd-eco1,wire_length_um,3.8343e+06
burwell_vd-eco2,bench_latency_cycles,206
burwell_vd-eco2,bench_throughput_mbps,880
burwell_vd-eco2,cell_area_um2,527094
burwell_vd-eco2,core_area_um2,4.2896e+06
burwell_vd-eco2,die_area_um2,4.33478e+06
burwell_vd-eco2,excepted_endpoints,3754
burwell_vd-eco2,exceptions,16
burwell_vd-eco2,hold_slack_ns,0.114191
burwell_vd-eco2,max_delays_ns,62.5
burwell_vd-eco2,period_ns,12.5
burwell_vd-eco2,power_mw,212.758
burwell_vd-eco2,setup_slack_ns,0.112176
burwell_vd-eco2,synth_cells,48309
burwell_vd-eco2,timed_endpoints,27158
burwell_vd-eco2,wire_length_um,3.85661e+06
burwell_vd-eco3,bench_latency_cycles,206
burwell_vd-eco3,bench_throughput_mbps,880
burwell_vd-eco3,cell_area_um2,527123
burwell_vd-eco3,core_area_um2,4.2896e+06
burwell_vd-eco3,die_area_um2,4.33478e+06
burwell_vd-eco3,excepted_endpoints,3774
burwell_vd-eco3,exceptions,16
burwell_vd-eco3,hold_slack_ns,0.113952
burwell_vd-eco3,max_delays_ns,62.5
burwell_vd-eco3,period_ns,12.5
burwell_vd-eco3,power_mw,212.766
burwell_vd-eco3,setup_slack_ns,0.10905
burwell_vd-eco3,synth_cells,48992
burwell_vd-eco3,timed_endpoints,27188
burwell_vd-eco3,wire_length_um,3.86068e+06
burwell_vd_90,bench_latency_cycles,209
burwell_vd_90,bench_throughput_mbps,990
burwell_vd_90,cell_area_um2,770684
burwell_vd_90,core_area_um2,4.98423e+06
burwell_vd_90,die_area_um2,5.03293e+06
burwell_vd_90,excepted_endpoints,3862
burwell_vd_90,exceptions,16
burwell_vd_90,hold_slack_ns,0.094356
burwell_vd_90,max_delays_ns,61.111
burwell_vd_90,period_ns,11.111
burwell_vd_90,power_mw,298.879
burwell_vd_90,setup_slack_ns,0.28992
burwell_vd_90,synth_cells,71199
burwell_vd_90,timed_endpoints,39117
burwell_vd_90,wire_length_um,6.45331e+06
