name,figure,value
canary_tsa,bench_aggregate_words_per_cycle,3.8213
canary_tsa,bench_cycles,27358
canary_tsa,bench_egress_idle_cycles,2144
canary_tsa,bench_random_dest_words_per_cycle,3.7263
canary_tsa,cell_area_um2,483276
canary_tsa,core_area_um2,7.42885e+06
canary_tsa,die_area_um2,7.47582e+06
canary_tsa,excepted_endpoints,2722
canary_tsa,exceptions,16
canary_tsa,hold_slack_ns,0.043376
canary_tsa,max_delays_ns,22.695
canary_tsa,period_ns,8.695
canary_tsa,power_mw,102.406
canary_tsa,setup_slack_ns,0.90676
canary_tsa,synth_cells,23022
canary_tsa,timed_endpoints,17425
canary_tsa,wire_length_um,2.52974e+06
tsa_ingress,bench_aggregate_words_per_cycle,3.8213
tsa_ingress,bench_cycles,27358
tsa_ingress,bench_egress_idle_cycles,2144
tsa_ingress,bench_random_dest_words_per_cycle,3.7263
tsa_ingress,cell_area_um2,484125
tsa_ingress,core_area_um2,1.48097e+06
tsa_ingress,die_area_um2,1.50897e+06
tsa_ingress,excepted_endpoints,0
tsa_ingress,exceptions,4
tsa_ingress,hold_slack_ns,0.049463
tsa_ingress,period_ns,8.695
tsa_ingress,power_mw,17.9008
tsa_ingress,setup_slack_ns,0.389671
tsa_ingress,synth_cells,16763
tsa_ingress,timed_endpoints,20304
tsa_ingress,wire_length_um,1.8163e+06
