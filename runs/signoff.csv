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
