name,figure,value
ipsg,bench_latency_cycles,5
ipsg,bench_lookups_per_16_cycles,15
ipsg,cell_area_um2,618785
ipsg,core_area_um2,2.27273e+06
ipsg,die_area_um2,2.33971e+06
ipsg,excepted_endpoints,328
ipsg,exceptions,12
ipsg,hold_slack_ns,0.038259
ipsg,max_delays_ns,27.14
ipsg,period_ns,7.14
ipsg,power_mw,82.8162
ipsg,setup_slack_ns,0.622753
ipsg,synth_cells,21859
ipsg,timed_endpoints,32008
ipsg,wire_length_um,2.95451e+06
ipsg_eco,bench_latency_cycles,5
ipsg_eco,bench_lookups_per_16_cycles,15
ipsg_eco,cell_area_um2,620238
ipsg_eco,core_area_um2,2.27273e+06
ipsg_eco,die_area_um2,2.33971e+06
ipsg_eco,excepted_endpoints,328
ipsg_eco,exceptions,12
ipsg_eco,hold_slack_ns,0.038229
ipsg_eco,max_delays_ns,27.14
ipsg_eco,period_ns,7.14
ipsg_eco,power_mw,82.9906
ipsg_eco,setup_slack_ns,0.575757
ipsg_eco,synth_cells,21914
ipsg_eco,timed_endpoints,32074
ipsg_eco,wire_length_um,2.97882e+06
