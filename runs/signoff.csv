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
