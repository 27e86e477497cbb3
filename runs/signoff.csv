name,figure,value
ipsg,bench_latency_cycles,5
ipsg,bench_lookups_per_16_cycles,15
ipsg,cell_area_um2,608207
ipsg,core_area_um2,2.27273e+06
ipsg,die_area_um2,2.33971e+06
ipsg,excepted_endpoints,328
ipsg,exceptions,12
ipsg,hold_slack_ns,0.074779
ipsg,max_delays_ns,27.14
ipsg,period_ns,7.14
ipsg,power_mw,82.7504
ipsg,setup_slack_ns,0.131354
ipsg,synth_cells,21859
ipsg,timed_endpoints,32008
ipsg,wire_length_um,2.93419e+06
ipsg_eco,bench_latency_cycles,5
ipsg_eco,bench_lookups_per_16_cycles,15
ipsg_eco,cell_area_um2,609660
ipsg_eco,core_area_um2,2.27273e+06
ipsg_eco,die_area_um2,2.33971e+06
ipsg_eco,excepted_endpoints,328
ipsg_eco,exceptions,12
ipsg_eco,hold_slack_ns,0.074672
ipsg_eco,max_delays_ns,27.14
ipsg_eco,period_ns,7.14
ipsg_eco,power_mw,82.932
ipsg_eco,setup_slack_ns,0.03978
ipsg_eco,synth_cells,21914
ipsg_eco,timed_endpoints,32074
ipsg_eco,wire_length_um,2.95951e+06
