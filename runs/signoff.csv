name,figure,value
canary_tsa,bench_aggregate_words_per_cycle,3.8334
canary_tsa,bench_cycles,27298
canary_tsa,bench_egress_idle_cycles,1999
canary_tsa,bench_random_dest_words_per_cycle,3.6502
canary_tsa,cell_area_um2,486012
canary_tsa,core_area_um2,7.42885e+06
canary_tsa,die_area_um2,7.47582e+06
canary_tsa,excepted_endpoints,2738
canary_tsa,exceptions,16
canary_tsa,hold_slack_ns,0.029019
canary_tsa,max_delays_ns,22.695
canary_tsa,period_ns,8.695
canary_tsa,power_mw,103.777
canary_tsa,setup_slack_ns,0.343619
canary_tsa,synth_cells,23107
canary_tsa,timed_endpoints,17463
canary_tsa,wire_length_um,2.58834e+06
tsa_ingress,bench_aggregate_words_per_cycle,3.8334
tsa_ingress,bench_cycles,27298
tsa_ingress,bench_egress_idle_cycles,1999
tsa_ingress,bench_random_dest_words_per_cycle,3.6502
tsa_ingress,cell_area_um2,507096
tsa_ingress,core_area_um2,1.48097e+06
tsa_ingress,die_area_um2,1.50897e+06
tsa_ingress,excepted_endpoints,0
tsa_ingress,exceptions,4
tsa_ingress,hold_slack_ns,0.048486
tsa_ingress,period_ns,8.695
tsa_ingress,power_mw,18.1978
tsa_ingress,setup_slack_ns,0.379129
tsa_ingress,synth_cells,18144
tsa_ingress,timed_endpoints,20908
tsa_ingress,wire_length_um,1.84917e+06
